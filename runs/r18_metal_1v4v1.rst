Runs 23 to 26: release 1.4.1, a metal-only fix on release 1.4
==============================================================

Release 1.4.1 takes the roll term's pivot row from the frame ``ROWS``
register, ``y - floor(ROWS / 2)`` in place of ``y - 24`` (the specification
of the 1.4.1 copy, Release 1.4.1). The change is made on release 1.4's final
database with 20 of its spare cells, new wires and vias: every cell of 1.4,
fill included, stays where it was. This record gives the patch, the stage and
its timing, the sign-off runs (run 23 records the layout's figures, run 24
the bench's, run 25 is the release run, runs 26 and 27 the whole ``make
signoff`` on clean clones, run 28 ``make signoff-all``), the masks that changed and the own checks.

The patch
---------

``scripts/metal_patch.py`` compares 1.4's final netlist with the patched RTL
resynthesized at 833.3 ps. Only the 22 load inputs of
``u_center.multiplier_one_q`` change. In their cone, the row register
``u_ingest.center_row_q`` enters the rest of the logic at nine pins of six
gates, through its flops' QN nets and four inverters, and through one AO332
that gives ``y >= 24`` to an OR2 beside the row flops:

.. code-block:: text

    metal_patch: 22 register inputs change: u_center.multiplier_one_q
    metal_patch: 9 pins of 6 gates take the row's own cone
    metal_patch: _077915_ (OA332x1_ASAP7_75t_L): B1 _015852_ -> ~d0
    metal_patch: _077918_ (OA332x1_ASAP7_75t_L): B1 _015854_ -> ~d2
    metal_patch: _077921_ (OA332x1_ASAP7_75t_L): B1 _021111_ -> ~d3
    metal_patch: _077925_ (OA331x1_ASAP7_75t_L): A2 _015856_ -> ~d4, A3 _021111_ -> ~d4, B2 _015855_ -> ~d4, B3 _021112_ -> ~d4
    metal_patch: _077928_ (OR2x2_ASAP7_75t_L): B _021483_ -> ~d5
    metal_patch: _088869_ (AO332x1_ASAP7_75t_L): C1 _022740_ -> d1
    metal_patch: every register, macro and port input equals the new netlist's in simulation (4096 random words), and the 22 changed ones by z3
    metal_patch: gates left without a load: _063711_

Here ``d = (y - floor(ROWS / 2)) mod 64``. The old gates read the row as
``y - 24``; each rewired gate is checked over every ``y``, every ``ROWS``
and every value of its other inputs against the old gate fed with
``y + 24 - floor(ROWS / 2)``. Four pins of the OA331 that took ``y3`` and
``y4`` in both senses all take ``~d4``, which gives the gate's function
without an XOR of ``d3`` and ``d4``. The AO332 that gave ``y >= 24`` is left
in place with its inputs as they were and drives nothing.

The subtractor is a borrow chain on the spares of ``metal/plan.json``: NOR2,
NAND2, AND2, OR2 and an AO22 give the generate and propagate terms of each
bit, AOI21, OAI21, AOI22 and OAI22 cells, alternately inverting, give the
borrows ``b1`` to ``b5``, and FAx1, XOR2 and XNOR2 cells give the sums. The
row flops sit in group ``spare_g01_01`` and the multiplier in ``g01_00``, so
the chain and the two northern sums are in ``g01_01``, the ``ROWS`` terms of
bits 3 and 4 in ``g01_02`` next to the frame registers, and the sums of bits
1 to 3 in ``g01_00`` and ``g00_00`` beside their gates:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - Free after
   * - ``spare_g01_01`` (30.8, 28.9 um)
     - 13: NOR2, 2 NAND2, AND2, OR2, AO22, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, FAx1
     - 7 (the tie-high group's spares are all used)
   * - ``spare_g01_02``
     - 3: AND2, OR2, NOR2
     - 17
   * - ``spare_g01_00`` (31.0, 9.6 um)
     - 3: FAx1, XOR2, XNOR2
     - 17
   * - ``spare_g00_00`` (24.2, 9.6 um)
     - 1: FAx1
     - 19

That is 20 of the 1,580 spares; ``metal/inventory.tsv`` marks each used one
with its role and output net.

The script was seen to fail on four bad inputs, each with exit 1: a plan
whose first borrow takes ``h0`` in place of ``~h0`` (``spare_g01_01_nor2_1
gives not b1 (2048 of 4096 cases differ)``), a plan that offers no ``~d4``
(no choice on ``_077925_``), an old pivot of 23 (no choice on ``_077915_``),
and a new netlist synthesized from an RTL that rounds ``ROWS / 2`` up
(``22 register inputs differ from the new netlist in simulation``). With 1.4's
own RTL as the new netlist it stops on ``the new netlist changes nothing``.

The stage
---------

``flow/metal/1_metal.tcl`` loads 1.4's ``8_finish.odb``, lifts
``dont_touch`` from each used spare and the tie nets it leaves for the edit
and puts it back, makes the 20 output nets, reconnects 80 pins, removes the
wires of the 27 touched nets that had any, and routes incrementally on M2 to
M7. The router began with 5 violations and ended with none after two passes;
no cell moved or changed, and the finish keeps 1.4's fill.

.. code-block:: text

    metal: 47 nets touched, 27 of them had wires
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    metal path through spare_g01_01_xnor2_1/Y: setup slack 151.5 ps at SS
    metal: worst new path 151.5 ps of setup at SS, budget 50.0 ps
    nets: 74031 in the start, 74051 now, 20 new, 0 removed, 28 of the start rerouted

The worst new path runs from ``u_ingest.frame_rows_q[2]`` through its
inverter, the AND2 of ``g1`` and the four borrow cells to the XNOR2 of
``~d5``, then through 1.4's OR2 and load logic into
``u_center.multiplier_one_q[20]``. The QN of the frame register now drives
eight loads (158 ps of slew at SS), which is most of what the layout tool's
timer and sign-off's parasitics put between this path and the others.

The stage was run twice and gave the same final DEF (8815891e...), netlist
(936e9e67...) and GDS (b322f1b9...) both times.

One try was stopped: with M6 as the top routing layer, to keep V6 and M7 as
they were, the router took every net of the routed database again (33,080
violations in its first pass), so the stage keeps the signal layers of 1.4.

Timing and power on sign-off's parasitics
-----------------------------------------

``make metal-paths`` times each output of the new logic with the SPEF of
sign-off's run:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.4 (run 22)
     - 1.4.1, stage (layout tool)
     - 1.4.1, sign-off parasitics (run 23)
   * - new logic, setup at SS
     - (row - 24 path: about 273 ps of logic)
     - +151.5 ps
     - +165.9 ps
   * - new logic, hold at FF
     -
     -
     - +62.9 ps
   * - ``u_segment.cur10_q[84]``, hold at FF
     - +1.03 ps
     -
     - +1.1 ps (sign-off: +1.025)

Sign-off's figures, 1.4.1's release run (run 25, equal to run 23) against
1.4's record run (run 21), worst slack by mode and corner in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.4 SS / TT / FF
     - 1.4.1 SS / TT / FF
   * - setup, func
     - +10.349 / +138.438 / +189.946
     - +10.349 / +138.663 / +190.021
   * - setup, shift
     - +2884.5 / +2916.8 / +2933.7
     - +2884.5 / +2916.8 / +2933.7
   * - hold, func and shift
     - +6.711 / +5.870 / +1.025
     - +7.082 / +5.870 / +1.025

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.4.1
   * - power at TT, workload at 830 ps
     - 78.228 mW
     - 78.229 mW
   * - leakage
     - 1.4408 mW
     - 1.4408 mW
   * - wire length, vias
     - 887,011 um, 809,530
     - 887,407 um, 809,745
   * - cells added, removed, moved, resized
     - 1,738, 0, 0, 0 (against 1.3)
     - 0, 0, 0, 0 (against 1.4)
   * - nets new or rerouted
     - 357
     - 48 (20 new, 28 of 1.4)

The new nets switch once an L2 row, so power moves by wire alone.

Masks
-----

``make metal-mask-check`` XORs 1.4's and 1.4.1's GDS layer by layer:

.. code-block:: text

    mask check: changed M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, frozen none: PASS

Twelve masks changed, V1 to M7. M1 is unchanged in the GDS: the new vias on
cell pins land inside the pins' M1 shapes. V7, M8, V8 and M9 and every layer
below M1 are the same, and sign-off's ``frozen`` item gives ``base_layers``
and the layers V0, V7, M8, V8, M9, V9 and Pad with no change (the DEF's M1
via enclosures differ, so M1 is not among them). The same check run on 1.3's
GDS against 1.4's fails, as it must, on Gate, GCut, Active, LIG, LISD, V0,
SDT and the threshold-voltage layers (``make mask-check-base``).

Sign-off
--------

Run 23 (``signoff run --record --only`` the layout checks and the goals)
passed every check it ran and failed ``goals`` only on the four bench
figures, which it had not measured; run 24 (``--record --only design,bench``)
recorded them. Run 25, ``signoff run signoff/palmela_ofe_metal.toml
--release`` on the same layout with the record of 1e65da0, passed every
check in 36 minutes at ``-j 8``, with the figures of run 23:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 328 s
    PASS  frozen       14 of 14 items passed, 475 s
    PASS  slack        36 of 36 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 1566 s
    PASS  gatesim      24 of 24 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 2152 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS palmela_ofe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

DRC ran on 116 of the die's 580 windows (``scripts/drc_windows.py``), 8 of
them among the 10 windows of x 20 to 40 um, y 0 to 50 um that hold the
change (columns 2 and 3, rows 0 to 4 of the map, 10 um windows, row 0 at the
south edge):

.. code-block:: text

       4 ...111.....1..1.1..........11
       3 ..11..........11.......1.....
       2 ..11.........1..1......1....1
       1 ...111.......11..............
       0 ..11.1..........1......1...1.

The stall path report on run 25's parasitics gives +274.8 ps into
``stall_q`` and +105.7 ps out of it (1.4: +275.3, +105.7), with no exception
on it, and ``make metal-paths`` on them gives the figures of run 23.

Function
--------

The crop cases are in the configuration run (no thirteenth run): frames at
``ROWS`` 32, 37, 1, 15 and 27, a ``ROWS`` write of 1 in mid-frame that leaves
the frame's pivot alone, rejected writes of 49 and 63, one beat of a row
ended by a frame start and a row's first beat right after one. ``make
metal-crop-check`` passes that run on the 1.4.1 RTL and fails it on 1.4's on
a flow word. ``make metal-gatesim-crop`` passes it on the final netlist at
830 ps (23,931 cycles), and ``make gatesim-final`` the workload (8.000 cycles
a pixel). ``make formal-center-pivot`` proves 1.4's and 1.4.1's
``ofe_center`` equal in every output at ``ROWS`` = 48 by k-induction, covers
a difference at ``ROWS`` = 32 in 20 steps, and fails on three broken copies.
Sign-off's mutants on the 1.4.1 copy leave 14, 19 and 22, as on 1.3; its
draw put no mutant in the new pivot logic. Further draws with seeds 2 to 7
hit it once (``row[5]`` stuck at 0, caught). Seed 7 also left
``beat_value <= 48`` stuck at 1 alive in ingest's ``ROWS`` check, so the
configuration run now writes ``ROWS`` = 49 and 63 right before two frame
starts and catches it. The draws leave survivors in logic that 1.3 already
had, for which no better test has been written yet:

.. list-table::
   :header-rows: 1

   * - Seed
     - Survivors, main and control (sign-off's numbers in that draw)
   * - 2
     - 1, 11, 14, 94, 99
   * - 3
     - 14, 108
   * - 4
     - 17, 18, 21, 26, 90, 91, 102
   * - 5
     - 4, 10, 13, 17, 92, 93, 95, 103
   * - 6
     - 5, 9, 19, 26, 97, 101, 106
   * - 7
     - 5, 6, 14, 17, 29, 102 (25 of 30, below the bar of 85%)

Seeds 2 to 6 were drawn before the rejected ``ROWS`` writes were added and
were not run again.

The whole sign-off (run 26)
---------------------------

``make signoff THREADS=8`` ran on a clean clone of 4a1872c with an empty
build folder and HOME, alone on the machine, from 01:24 to 02:45. It rebuilt
the six layouts in 27 minutes, 1.4.1's byte for byte again, found the 84
released files of six releases equal, ran the own checks of 1.0 to 1.4 and
signed off 1.4.1:

.. code-block:: text

    released: 84 files of 6 releases, 0 failed, 5 design copies whose record cannot be checked here: PASS
    release 1.0, own checks only: 0 of 7 own checks failed, command left out (SIGNOFF_COMMAND=0) (signoff/palmela_ofe.toml)
    release 1.1, own checks only: 0 of 6 own checks failed, command left out (SIGNOFF_COMMAND=0) (signoff/palmela_ofe_eco.toml)
    release 1.2, own checks only: 0 of 9 own checks failed, command left out (SIGNOFF_COMMAND=0), stall-report left out with it (signoff/palmela_ofe_gating.toml)
    release 1.3, own checks only: 0 of 9 own checks failed, command left out (SIGNOFF_COMMAND=0), stall-report left out with it (signoff/palmela_ofe_speed.toml)
    release 1.4, own checks only: 0 of 11 own checks failed, command left out (SIGNOFF_COMMAND=0), stall-report left out with it (signoff/palmela_ofe_spare.toml)
    release 1.4.1, command and own checks: 0 of 15 steps failed (signoff/palmela_ofe_metal.toml)
    metal-signoff-steps: 3204 s, peak resident memory 17.72 GiB over 8 processes, 1323 s after the start; 265 samples every 5.0 s
    gating-signoff-steps: 1060 s, peak resident memory 0.92 GiB over 7 processes, 5 s after the start; 2 samples every 5.0 s
    sign-off command on 1.4.1; own checks only on 1.0 1.1 1.2 1.3 1.4
    exit 0 after 4831 s, end 02:45:06

The command gave SIGNOFF PASS (29 passed; ``lock`` is not applicable in a
clone outside the project's folder).

The whole sign-off again (run 27)
---------------------------------

``make signoff THREADS=8`` ran again on a clean clone of 1b2e85c, whose
sources differ from 4a1872c's only in the interface, specification and README
text, with an empty build folder and HOME, alone on the machine, from 12:35
to 13:36 (1 h 01 min by ``/usr/bin/time``, largest single process 11.1 GiB).
The six layouts and the released check took 21 minutes; 1.4.1's DEF
(8815891e...) and netlist (936e9e67...) came out the same as on runs 23 and
26. Its GDS did not (97276013... against b322f1b9...): the GDS header carries
the time at which the file was written (here 12:48:28), so the GDS is not
the same byte for byte from one build to the next. Run 25's GDS is no longer
on this machine, so the two were not compared layer by layer; this run's
mask check against 1.4 and sign-off's DRC pass on it.

.. code-block:: text

    released: 84 files of 6 releases, 0 failed, 5 design copies whose record cannot be checked here: PASS
    release 1.0, own checks only: 0 of 7 own checks failed, command left out (SIGNOFF_COMMAND=0) (signoff/palmela_ofe.toml)
    release 1.1, own checks only: 0 of 6 own checks failed, command left out (SIGNOFF_COMMAND=0) (signoff/palmela_ofe_eco.toml)
    release 1.2, own checks only: 0 of 9 own checks failed, command left out (SIGNOFF_COMMAND=0), stall-report left out with it (signoff/palmela_ofe_gating.toml)
    release 1.3, own checks only: 0 of 9 own checks failed, command left out (SIGNOFF_COMMAND=0), stall-report left out with it (signoff/palmela_ofe_speed.toml)
    release 1.4, own checks only: 0 of 11 own checks failed, command left out (SIGNOFF_COMMAND=0), stall-report left out with it (signoff/palmela_ofe_spare.toml)
    release 1.4.1, command and own checks: 0 of 15 steps failed (signoff/palmela_ofe_metal.toml)
    SIGNOFF PASS palmela_ofe_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    metal-signoff-steps: 2379 s, peak resident memory 16.88 GiB over 10 processes, 1227 s after the start; 246 samples every 5.0 s
    gating-signoff-steps: 756 s, peak resident memory 0.91 GiB over 7 processes, 5 s after the start; 2 samples every 5.0 s

The command's figures equal run 25's: setup +10.349 ps at SS, hold
+1.025 ps at FF, power 78.229 mW, 0 cells added, removed, moved or resized,
48 nets rerouted, 0 DRC violations.

Every release through the command (run 28)
------------------------------------------

``make signoff-all THREADS=8`` then ran in run 27's build folder, on 59a4c76
(run 27's sources with its record added), from 13:52 to 15:53 (2 h 01 min).
No layout was remade, the 84 released files were equal again, and the
command and own checks of each release ran two releases at a time:

.. code-block:: text

    release 1.0, command and own checks: 0 of 8 steps failed (signoff/palmela_ofe.toml)
    release 1.1, command and own checks: 0 of 7 steps failed (signoff/palmela_ofe_eco.toml)
    release 1.2, command and own checks: 0 of 11 steps failed (signoff/palmela_ofe_gating.toml)
    release 1.3, command and own checks: 0 of 11 steps failed (signoff/palmela_ofe_speed.toml)
    release 1.4, command and own checks: 0 of 13 steps failed (signoff/palmela_ofe_spare.toml)
    release 1.4.1, command and own checks: 0 of 15 steps failed (signoff/palmela_ofe_metal.toml)

.. list-table::
   :header-rows: 1

   * - Release
     - Verdict
     - Time
     - Peak memory
   * - 1.0
     - SIGNOFF PASS, 28 passed
     - 2,275 s
     - 18.07 GiB
   * - 1.1
     - SIGNOFF PASS, 29 passed
     - 2,214 s
     - 17.32 GiB
   * - 1.2
     - SIGNOFF PASS, 29 passed
     - 2,829 s
     - 19.01 GiB
   * - 1.3
     - SIGNOFF PASS, 29 passed
     - 2,281 s
     - 16.56 GiB
   * - 1.4
     - SIGNOFF PASS, 29 passed
     - 2,154 s
     - 18.67 GiB
   * - 1.4.1
     - SIGNOFF PASS, 29 passed
     - 2,171 s
     - 18.16 GiB

``lock`` is not applicable in a clone outside the project's folder, and
``frozen`` is not applicable to 1.0, whose configuration freezes nothing.

Own checks
----------

All pass on the 1.4.1 layout (``make metal-own-checks``): skew 62.1 ps at SS
and 40.2 ps at FF, SLVT share 13.2% of 70,391 cells, floorplan and
utilization, the scan trace and shift of 16 chains (spare flops on none),
the four-state check, SRAM clock arrivals at SS, TT and FF, the workload and
the configuration run on the final netlist, the spare check with the used
spares allowed (15 of 15), the inventory against ``metal/inventory.tsv``,
and the mask list. The views (``make metal-views``) give 32 of 32 arcs
within 2% at SS and FF.

Open
----

- Hold at FF keeps 1.0 ps at ``u_segment.cur10_q[84]``, as in 1.4; the
  rerouted nets pass it without changing it.
- The dead AO332 stays on the layout with its inputs connected, as a
  metal-only change must leave it.
- Group ``spare_g01_01`` has 7 spares left, none of them on its tie-high net.
