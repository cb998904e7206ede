Runs 21 and 22: release 1.4, spare cells on release 1.3
=======================================================

Release 1.4 adds the spare-cell groups of the specification of the 1.4 copy
(Spare cells) to release 1.3's routed database after its post-route repair,
with every 1.3 cell locked, then runs 1.3's fill and finish. This record
gives the first attempt, which the spare check failed, the fix, the layout
that was signed off (run 21, the record run) and the release run (run 22).

First attempt: 64 groups
------------------------

The first plan placed groups for a reach of 20 um from the planned centre,
which gave 64 groups (1,408 cells), and the stage legalised them with the
detailed placer alone. Routing was clean, and sign-off on that layout passed
every check but ``frozen``, which failed on our own entry:

.. code-block:: text

    FAIL  frozen       6 of 7 items passed, 406 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
            note: clock_tree: frozen.except allows 64 changes
    SIGNOFF FAIL palmela_ofe_spare (not signed off): 28 passed; failed: frozen

Sign-off counts no change of fill, so ``FILLER_*`` left the ``except`` list.
The spare check failed on two items:

.. code-block:: text

    FAIL  blockages   88 spare cells of 16 groups in soft placement blockages,
                      most in the macros' pin-edge strips (spare_g05_04: 12)
    FAIL  reach       4 registers outside the blockages 20.06 to 21.17 um
                      from the centre of a group's cells, reach 20 um

The detailed placer reads no soft blockage, so cells of groups planned 1 um
from a pin-edge strip were legalised into it. The plan measured the reach to
the planned centre, and the legalised cells spread up to 5.6 um round it. The
stage now holds every soft blockage and every macro halo as a hard blockage
while the spares are legalised, and the plan places groups for a reach of
18 um, 2 um inside the check's. That gave 79 groups, and every item of the
spare check passed.

The 1.4 layout (run 21)
-----------------------

``scripts/spare_plan.py`` put 79 group centres on a 14 by 10 grid at 20.6 by
19.2 um. Eight grid points lie in the free standard-cell area and stay; the
other 71 groups are grid points moved off macros, halos, strips and the
channels to the nearest free point. The stage added 1,738 cells (1,580 spares
and 158 tie cells, 2.508 um2 a group, 198.1 um2 in all, 1.7% of 1.3's
11,835 um2 of standard cells), legalised with no 1.3 cell moved, and routed the 158 tie
nets; the router changed the wires of 199 of 1.3's nets round the groups
(``scripts/rerouted_nets.py``) and ended with no violation. Sign-off's frozen
check gives the same figures.

.. code-block:: text

    spare plan: 79 groups on a 14 x 10 grid (71 moved off it), 87 of 17285 registers beyond 18.0 um
    spare: 79 groups, 1738 cells
    spare: 23 blockages held hard while the spares are legalised
    spare: farthest cell 5.58 um from its group's centre (spare_g08_04_sdff_1)
    nets: 73873 in the start, 74031 now, 158 new, 0 removed, 199 of the start rerouted
    spare check: 14 of 14 checks passed: PASS

Cells of each type, in all 79 groups (``make check-spares``), with the
farthest register from the nearest cell of that type:

.. code-block:: text

    type   cell                 each  total  farthest register (um)
    inv1   INVx1_ASAP7_75t_L       1     79   52.00
    inv3   INVx3_ASAP7_75t_L       1     79   52.87
    buf2   BUFx2_ASAP7_75t_L       1     79   50.49
    buf4   BUFx4_ASAP7_75t_L       1     79   51.52
    nand2  NAND2x1_ASAP7_75t_L     2    158   49.17
    nor2   NOR2x1_ASAP7_75t_L      1     79   52.14
    and2   AND2x2_ASAP7_75t_L      1     79   49.71
    or2    OR2x2_ASAP7_75t_L       1     79   52.89
    aoi21  AOI21x1_ASAP7_75t_L     1     79   49.60
    oai21  OAI21x1_ASAP7_75t_L     1     79   52.08
    aoi22  AOI22x1_ASAP7_75t_L     1     79   52.57
    oai22  OAI22x1_ASAP7_75t_L     1     79   49.49
    xor2   XOR2x2_ASAP7_75t_L      1     79   50.22
    xnor2  XNOR2x2_ASAP7_75t_L     1     79   48.92
    fa     FAx1_ASAP7_75t_L        1     79   50.95
    ao22   AO22x1_ASAP7_75t_L      1     79   50.87
    hb1    HB1xp67_ASAP7_75t_L     1     79   51.00
    hb3    HB3xp67_ASAP7_75t_L     1     79   50.19
    sdff   SDFHx1_ASAP7_75t_L      1     79   51.19
    tiehi  TIEHIx1_ASAP7_75t_L     1     79   51.19
    tielo  TIELOx1_ASAP7_75t_L     1     79   51.84
    group  centre of its cells     -     79   50.79

The farthest registers sit in the channels. The 17,200 registers outside the
placement blockages are at most 19.49 um from a group's centre
(``u_segment.g_ring[2].u_capture.capture_q[55]``); the 85 inside them, in
the channels and pin-edge strips, at most 50.79 um.

Timing on sign-off's parasitics, by mode and corner, from the record run
(sign-off ``slack``) and, for the worst path at each corner in each mode, the
views' reports (``make spare-views``, one corner a session on the same
extraction):

.. code-block:: text

                              release 1.3 (run 20)   release 1.4 (run 21)
    setup, SS, func           +10.35 ps              +10.35 ps
    setup, TT, func           +139.2 ps              +138.4 ps
    setup, FF, func           +190.1 ps              +189.9 ps
    setup, SS, shift          +2,884.5 ps            +2,884.5 ps
    hold, SS, func and shift  +6.57 ps               +6.71 ps
    hold, TT, func and shift  +5.87 ps               +5.87 ps
    hold, FF, func and shift  +1.02 ps               +1.03 ps

Other figures, 1.3 against 1.4:

.. code-block:: text

                                   release 1.3       release 1.4
    placed cells (sign-off)        68,653            70,391
    cell area (sign-off, um2)      11,835.1          12,033.2
    utilization (own check)        54.9%             55.8% (12,207 of 21,863 um2)
    SLVT share                     13.5%             13.2% of 70,391
    power at TT, workload, 830 ps  78.222 mW         78.228 mW
      leakage                      1.4389 mW         1.4408 mW
      switching                    16.0939 mW        16.0982 mW
      clock                        10.6397 mW        10.6414 mW
    wire length                    885,600 um        887,011 um
    vias                           802,578           809,530
    skew, SS / FF (own check)      62.1 / 40.2 ps    62.1 / 40.2 ps
    static drop, worse rail        0.81%             0.81%
    stall path, SS                 +275.4 / +105.7   +275.3 / +105.7 ps
    frozen: cells added, removed, moved, resized; nets rerouted
                                   -                 1,738, 0, 0, 0; 357

Power rose by 6.4 uW: 1.9 uW of leakage (the plan's estimate from the
Liberty was 2.2 uW), the rest on the wires that the router changed. The
spare flops' clock pins are tied, so the clock tree draws what it drew.

Global routing overflow
~~~~~~~~~~~~~~~~~~~~~~~

Global routing reports overflow only when it routes, so both routed
databases before fill were routed afresh with stage 6's settings
(``make spare-congestion``, wires and guides cleared first):

.. code-block:: text

    1v3 global route overflow: 434 tracks in 385 gcell edges, 378 in the window x 160 to 200 um, y 60 to 120 um
    1v4 global route overflow: 468 tracks in 398 gcell edges, 413 in the window x 160 to 200 um, y 60 to 120 um

The 355 tracks of 1.3's stage 6 came from the route that its repairs and
detailed routing then followed, so these figures are compared with each
other only. Most of the 34 more tracks lie in the channel above
``u_ring_mem[5]`` (the 10 um squares round x 170 to 190 um, y 80 to 100 um
went from 205 to 245 tracks), between the groups ``spare_g08_04`` at its west end
and ``spare_g09_04`` and ``spare_g09_05`` at its east end; elsewhere small
gains and losses cancel. Detailed routing of 1.4 ended with no violation, and
no group lies in the channel. A metal-only change there has fewer tracks to
spare than elsewhere.

The layout was built twice from the same commit's files, once in a scratch
folder and once in the build folder, and gave the same final DEF
(c9acce6c...) and netlist (576e3f91...) both times.

The own checks on the run-21 layout (``make spare-own-checks``) all passed:
the spare check (14 of 14 items), the inventory comparison, skew (62.1 ps at
SS, 40.2 ps at FF), the SLVT share (13.2%), the floorplan and utilization
(55.8%, 50 items), the scan trace (16 chains, the 79 spare flops on none),
scan shift on the final netlist (16 chains), the four-state run, the SRAM
clock report at SS, TT and FF, the stall path report (+275.3 ps in, +105.7 ps
out at SS), the workload on the final netlist at 830 ps (8.000 cycles a pixel
at each level, BENCH PASS) and the proofs of mutant 22. The first scan shift
run failed, since the chain tracer took the 79 tied spare flops for flops
left off the chains; it now lists flops with the spare prefix and fails if
one of them is on a chain.

The views of the 1.4 layout (``make spare-views``) passed the Liberty check
with 32 of 32 arcs within 2% of flat timing at SS and FF. Their timing
reports, one corner a session on the same extraction as sign-off's, give
setup +10.37 ps at SS and hold +1.09 ps at FF in both modes, as for 1.3.

The release run (run 22)
------------------------

``signoff run signoff/palmela_ofe_spare.toml --release`` ran on the layout
of d2f6ad7 with the record of 2740efb (the commits after it change the own
checks and documents, not the configuration, sources or layout) and gave:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  slack        36 of 36 items passed, 893 s
    PASS  drc          3 of 3 items passed, 2851 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS palmela_ofe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record run's (setup +10.349 ps, hold +1.025 ps, power
78.228 mW). The final DEF (c9acce6c...) and netlist (576e3f91...) join
``signoff/released.sha256``.

DRC windows of the release run's default draw (``scripts/drc_windows.py``),
0 violations in 116 of the 580 windows; each digit counts the runs that
checked the window, row 19 at the top:

.. code-block:: text

  19 ........1...............1....
  18 ....1....1.........11.....1..
  17 ....1...1..........1.........
  16 ....1....1.........11...1....
  15 .1......11.........1.........
  14 .........1.........1....1....
  13 ....1....1.........1.........
  12 ....1..............1.........
  11 ........1..........11..11....
  10 111.11......11.11..111...111.
   9 .1...111111....1...11.1..11..
   8 .....1.......111...........11
   7 ............11.11..........1.
   6 ...111......1.1.1.....11...1.
   5 .1..11........1.1......1.....
   4 ...111.....1..1.1..........11
   3 ..11..........11.......1.....
   2 ..11.........1..1......1....1
   1 ...111.......11..............
   0 ..11.1..........1......1...1.

The draw is the same seed's as for 1.3, and 464 windows of the 1.4 layout
were not checked. No further seeds were drawn.


CI and make signoff
-------------------

CI (``.ci/run``) on clean clones with an empty HOME: a68eed6, 15 passed and
0 failed in 14 minutes 38 seconds; 98ae5f4, 15 passed and 0 failed in
15 minutes 51 seconds, both beside the clean ``make signoff`` below.

``make signoff THREADS=8 SIGNOFF_JOBS=1`` ran on a clean clone of 2b6167b
(the target for four releases) with an empty HOME from 15:28, beside the
1.4 runs of this record:

.. code-block:: text

    layouts of 1.0 to 1.3, released check  15:28 to 15:56  8 of 8 files equal their released sha256
    release 1.0   15:56 to 16:50  SIGNOFF PASS (29 passed), 8 of 8 own steps, peak 15.7 GiB
    release 1.1   16:50 to 17:39  SIGNOFF PASS (30 passed), 7 of 7 own steps, peak 19.3 GiB
    release 1.2   17:39 to 18:56  SIGNOFF PASS (30 passed), 11 of 11 own steps, peak 17.4 GiB
    release 1.3   from 18:56      17 checks passed, none failed, when the run was stopped at 19:24 to land

One step at a time kept the run clear of the out-of-memory killer beside the
1.4 runs, but makes it about four hours long. The five-release target has
not run as a whole; its 1.4 step is the release run and the own checks
above.
