Runs 14 to 17: release 1.2, clock gating
========================================

Release 1.2 cuts power at the workload from 100.2 mW to 74.3 mW at TT, with
the function of release 1.1 bit for bit. The sign-off power report of 1.1
showed where the power went: the ten SRAMs charged 30.3 mW to their clock
pins, 1.345 pJ an edge on every edge of the core clock, whatever the chip
enable, and 2,053 flops of the flow buffer took 2.8 mW of clock although
they load a few times a row. So each SRAM wrapper now clocks its macro
through a clock gate enabled by the macro's own chip enable, and the flow
buffer's entries, ingest's queue and write registers and the packer's FIFO
entries get gates of their own (specification, Clock gating). The design
review of the plan is in the plan review document (cases G1 to G7).

The RTL and specification changes are patches in ``gating/`` on release
1.1's copy of the sources. The bench, model and vectors are release 1.1's.
The layout is built anew by the stages of ``flow/`` in ``build/gating``,
with two scripts of its own in ``flow/gating/``: the floorplan takes its pins
from release 1.0's floorplan, and the clock tree stage hangs the SRAM gates
on the register tree.

Runs 14 to 16: the layout
-------------------------

Synthesis of the gated RTL gave 56,611 cells and 31,367 um2 (macros
included), against 62,312 cells and 31,793 um2 for release 1.0 (the
synthesis logs of the clean rebuild of 5187b0a): the 297
clock gates (81 of them from 1.0) take 78 um2, and the enable multiplexers in
front of 3,200 flops, about 380 um2, are gone.

Run 14 was the first layout. The SRAM gates went where the plan put them, and
the register tree fed them as it fed the macro pins in 1.1, but two checks
failed. The own skew check read 84.2 ps at SS against 80: the flops alone
spread over 56.0 ps, the latest (``u_segment.before_q``) 37.5 ps after the
mean, and the earliest macro pin stood 46.7 ps ahead of the mean. The
clock tree stage aims each macro at 40 ps early, and with the late branch
that was too much. The stage now moves the target later wherever the latest
flop would put a macro at 40 ps early over the limit, keeping 6 ps of the
limit for the drift from the stage's estimate to the routed tree, and tries
12 taps for each macro instead of 5 (run 15, 51.9 ps). Sign-off's ``frozen``
check failed on 256 moved pins: the pin placer follows the netlist, so the
new RTL moved them. The floorplan stage of 1.2 now sources 1.0's and then
places every signal pin where 1.0's floorplan has it, which 1.1 kept (run 16).

.. code-block:: text

    run 14  slow: spread 84.2 ps, flops alone 56.0 ps, SRAMs -46.7 to -19.0 ps: FAIL
            FAIL  frozen  pins: 256 changes, pin_order: 244 changes
    run 15  slow: spread 51.9 ps, flops alone 41.8 ps, SRAMs -30.0 to -16.7 ps: PASS
    run 16  SRAM clock target: 347.6 ps, flops at 383.3 ps mean and 421.6 ps latest
            slow: spread 75.8 ps, flops alone 48.7 ps, SRAMs -49.7 to -22.3 ps: PASS
            PASS  frozen  4 of 4 items passed

In run 16 the stage put all ten macros within 14 ps of the target (344.5 to
358.5 ps), but after routing ``u_row_mem[1]``, fed from a tree net three levels below
the root through one repeater, stood 11 ps further ahead than the others,
which leaves the skew 4.2 ps under the limit. The ten macros have 22
repeaters between them, 0 to 3 each. Global routing ended with 96
tracks of overflow, against 30 in 1.1, all with free tracks beside them, and
detailed routing ended clean. Run 16 went through sign-off but for the mutants
and DRC checks, which were stopped to free the cores for the release run on
the same layout (its routed DEF is byte for byte that of run 17).

The picture shows the release 1.2 layout with the ten SRAM gates and their
drivers in green, beside the macros' clock pins at the top of each pin edge,
and the 206 register group gates in yellow, most of them the flow buffer's in
the lower left.

.. image:: layout_1v2.png

Before and after
----------------

Release 1.1 is run 13, release 1.2 the layout of runs 16 and 17. Timing,
power and IR drop are sign-off's, the rest the own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - power at TT, workload
     - 100.2 mW
     - 74.3 mW
   * - setup at SS, func
     - +5.7 ps
     - +31.3 ps (``flow_ready`` to ``u_packer.count_q[3]``)
   * - hold at FF
     - +1.4 ps
     - +2.8 ps (``u_ingest.row_wdata_q[42]`` to ``u_row_mem[0]``)
   * - core clock skew, SS and FF
     - 76.6 and 42.3 ps
     - 75.8 and 51.4 ps
   * - flops alone, SS
     - 49.0 ps
     - 48.7 ps
   * - SRAM pins ahead of the flop mean, SS
     - 35.0 to 54.2 ps
     - 22.3 to 49.7 ps
   * - static IR drop, VDD and VSS
     - 1.05% and 0.79%
     - 0.94% and 0.80%
   * - cells, taps included (own check)
     - 79,935
     - 74,121
   * - hold cells (own check)
     - 2,556
     - 2,933
   * - clock tree cells, gates included (own check)
     - 1,227
     - 1,476
   * - utilization of the free area
     - 56.3%
     - 54.8%
   * - SLVT share
     - 8.6% of 73,990 cells
     - 7.1% of 68,176 cells
   * - cycles a pixel, each level
     - 8.000
     - 8.000

The hold cells grew by 377, about half the 800 that the plan review
estimated for the ends behind the removed enable muxes (G3). The SRAM pins sit
closer to the flops than in 1.1, since the skew bound moved their target
later, and their slew fell from up to 46 ps to 30 ps with the driver beside
each pin. The worst setup path moved from the feature input to the flow
input, with 25 ps more slack.

.. list-table:: SRAM clock pins, 1.1 (run 13) against 1.2 (run 16): arrival against the flop mean and slew, ps
   :header-rows: 1

   * - Macro
     - SS 1.1
     - SS 1.2
     - FF 1.1
     - FF 1.2
     - slew SS 1.1
     - slew SS / TT / FF 1.2
   * - ``u_ring_mem[0]``
     - -49.9
     - -35.6
     - -23.4
     - -24.5
     - 45.3
     - 28.2 / 20.7 / 16.9
   * - ``u_ring_mem[1]``
     - -52.3
     - -38.5
     - -25.6
     - -25.5
     - 41.6
     - 28.6 / 21.2 / 17.5
   * - ``u_ring_mem[2]``
     - -35.5
     - -35.7
     - -16.3
     - -26.9
     - 46.2
     - 29.9 / 22.5 / 18.8
   * - ``u_ring_mem[3]``
     - -44.7
     - -38.2
     - -22.6
     - -25.5
     - 43.5
     - 28.5 / 21.0 / 17.2
   * - ``u_ring_mem[4]``
     - -47.3
     - -33.1
     - -24.3
     - -25.7
     - 42.4
     - 27.8 / 20.3 / 16.5
   * - ``u_ring_mem[5]``
     - -35.0
     - -33.0
     - -21.0
     - -19.1
     - 42.8
     - 29.0 / 21.5 / 17.8
   * - ``u_row_mem[0]``
     - -40.3
     - -22.3
     - -18.0
     - -25.1
     - 45.0
     - 27.7 / 20.1 / 16.2
   * - ``u_row_mem[1]``
     - -54.2
     - -49.7
     - -26.1
     - -31.7
     - 41.3
     - 27.5 / 20.0 / 16.1
   * - ``u_cost_mem[0]``
     - -43.9
     - -32.2
     - -20.6
     - -23.4
     - 39.1
     - 27.9 / 20.3 / 16.4
   * - ``u_cost_mem[1]``
     - -47.8
     - -38.5
     - -28.9
     - -23.3
     - 40.3
     - 27.4 / 19.9 / 16.1


Power
-----

``scripts/power_parts.py`` breaks sign-off's power down from the reports of
the release runs (1.1 run 13, 1.2 run 17), both at TT on the workload
(``+test=workload +seed=1``, 87.3 us):

.. code-block:: text

    power by part, mW                                          1.1       1.2
    total (power_mw)                                         100.2      74.3
    SRAM Liberty power (macro rows)                           33.3      13.8
      of it clk pins                                          30.3      12.1
    SRAM fixed estimates                                      24.0      24.0
    registers (SDF*, DFF* cells)                              19.7      15.2
      u_segment                                                5.3       4.7
      u_lane                                                   4.7       4.7
      u_flow_buffer                                            2.8       0.4
      u_tracker                                                2.1       2.1
      u_ingest                                                 1.9       0.7
      u_ring                                                   1.4       1.4
    clock network (clock_power_mw of report.json)             10.8       9.7
      of it clock gates (ICG cells)                            0.1       0.2
    combinational (combinational_power_mw)                    12.4      11.7
    leakage, within the parts above                           1.42      1.41
      of it SRAMs                                             1.29      1.29

    per macro                     ce duty   clk/core 1.1  clk/core 1.2   clk mW 1.1  clk mW 1.2
    u_ring_mem[0..5].u_macro        0.388          1.000         0.388         3.03        1.17
    u_row_mem[0].u_macro            0.217          1.000         0.217         3.03        0.66
    u_row_mem[1].u_macro            0.214          1.000         0.214         3.03        0.65
    u_cost_mem[0].u_macro           0.702          1.000         0.702         3.03        2.13
    u_cost_mem[1].u_macro           0.527          1.000         0.527         3.03        1.59

Each macro's clock now toggles exactly as often as its chip enable is high,
so the SRAM clock pins fell from 30.3 to 12.1 mW, the 18.2 mW that the
Liberty figures allowed. The registers gave 4.5 mW: the gated groups of the
flow buffer 2.4, ingest 1.2 and the packer 0.35 (0.45 to 0.10), and
``u_segment``, which has no new gate, 0.6 on the new tree. The clock
network, the new gates included, fell by 1.1 mW. The SRAM estimates of 24.0 mW
and the SRAM leakage stay as they were, so 74.3 mW is close to what gating
can reach here without fewer accesses.

DRC windows
-----------

Sign-off's DRC runs the deck on 116 of the die's 580 windows of 10 um, drawn
by the seed and the die alone (run record ``r14_drc_windows.rst``). Seeds
for the 1.2 layout were chosen by the windows that hold the SRAM gates and
their drivers. We started runs of further seeds on release 1.1's layout, which
has the same die, read their windows from the first clipped files with
``scripts/drc_windows.py``'s window finder, and stopped them. Seeds 2, 8 and
10 reach all eight of those windows between them, and the default draw three.
Each run was ``signoff run signoff/palmela_ofe_gating.toml --only drc --seed
N -j 2`` on the run-16 layout, which is byte for byte run 17's, and each took
about 1 h 55 min on a machine shared with the release runs.

.. code-block:: text

    default: drc pass, 0 violations, 116 windows, 116 of 580 covered so far
    seed2:   drc pass, 0 violations, 116 windows, 180 of 580 covered so far
    seed8:   drc pass, 0 violations, 116 windows, 224 of 580 covered so far
    seed10:  drc pass, 0 violations, 116 windows, 253 of 580 covered so far

The default draw is that of the release run (run 17). 19 of the 22 windows
that hold register group gates are checked too, with 169 of the 206 gates.
No run found a judged marker. 327 windows of the 1.2 layout have not been
checked by the deck, mostly in rows 11 to 19 and in the middle columns of the
lower half, as on 1.0 and 1.1. The router reports no violation on the whole
layout. Map (row 19 at the top, column 0 at the left; each digit counts the
runs that checked the window, a dot none):

.. code-block:: text

      19 ........23111.1.1.121...1....
      18 ....31..12.....2...32...1.1..
      17 ....21...4........131..11....
      16 ....2....4........121...1....
      15 .1111...24........13....1....
      14 ....1...21........14....3....
      13 ...11....21........31...2....
      12 ....4....2.........41..212...
      11 ...13...221.......1222..21...
      10 22231321.1..44112.11442212132
       9 14333211211.22322..13.1.11311
       8 .132221.....14141...1.1111122
       7 ..1131..1..114244......1.1.3.
       6 ..1122......22221..1..121.132
       5 .12222.......2323.....12...12
       4 .11344.....112321....1..2.222
       3 .12213......2134.......11..3.
       2 ..33111.....23122......3....2
       1 ...4131.....2233....1.121..12
       0 ..1312..1.112.1.1......11..22

Run 17: the release run
-----------------------

``make signoff THREADS=8`` ran on a clean clone of commit 9b4b00a with an
empty build folder and an empty HOME. It took 1 h 59 min (7,130 s) and exited
2. The three layouts were built in 36 minutes, 1.0's and the ECO beside
1.2's, and 1.0's routed DEF (sha256 813a0248...) and 1.1's (ce5b7057...) came
out byte for byte as released. Release 1.2's routed DEF (sha256 daf52668...)
and final netlist (f214ac2e...) were those of run 16. Then the three sign-off
steps ran side by side:

.. code-block:: text

    release 1.0: signoff-run FAIL  verdict FAIL (27 passed; drc, lvs: no file build/pnr/palmela_ofe.gds)
                 own checks: 7 of 7 passed (formal-slot-close included)
    release 1.1: signoff-run FAIL  verdict missing, exit 137, after grid
                 own checks: 6 of 6 passed
    release 1.2: signoff-run FAIL  verdict missing, exit 137
                 own checks: 10 of 10 passed (skew, SLVT, floorplan, scan trace,
                 scan shift, four-state, macro clocks, stall path, workload on the
                 final netlist, formal-gating)

Two faults of ours, neither of the design. The ``signoff`` target had lost
release 1.0's GDS from its prerequisites when it was rewritten for three
releases, so 1.0's drc and lvs found no GDS (fixed in 18b213d). The kernel's
out-of-memory killer stopped the 1.1 and 1.2 runs of the command (6.0 and
6.4 GB each), because the machine also ran the 1.2 ``--release`` run, the
three DRC seed runs, the CI check and a views run. ``make signoff`` now runs
at most ``SIGNOFF_JOBS`` of the three at a time (b928e03). On the same
checkout, ``make gds`` followed by ``make signoff-steps`` for 1.0 and ``make
eco-signoff-steps`` for 1.1 were started again. Both passed every check that
they reached (1.0: 18 checks with lvs; 1.1: 23 with lvs and frozen) and were
stopped in their DRC to free the machine for the release run of 1.2. 1.0 and
1.1 therefore have no new verdict from this run, and their layouts are those
that runs 11 and 13 signed off.

``signoff run signoff/palmela_ofe_gating.toml --release`` ran on the same
checkout beside them, 1 h 54 min at 4 threads:

.. code-block:: text

    SIGNOFF FAIL palmela_ofe_gating (not signed off): 29 passed; failed: record;
        not applicable: antenna, rebuilt, levels, faults
    ERROR record   runs/signoff.csv has no row for palmela_ofe_gating
    figures: synth_cells=56601 cell_area_um2=11818 power_mw=74.342
        setup_slack_ns=0.031255 hold_slack_ns=0.002803 wire_length_um=8.442e+05
    PASS  goals        7 of 7 items passed (power_mw 74.342, at most 80.0)
    PASS  mutants      2 of 2 items passed (90% caught, 100% in control logic;
                       survivors 14, 19, 22)
    PASS  coverage     3 of 3 items passed (lines 100%, branches 99.5%)

Every check passed but ``record``, which needs the configuration's figures in
``runs/signoff.csv`` from a run with ``--record``, as release 1.1 had. That
row was written by ``signoff run ... --record --only design,bench,size,
placement,routing,power,slack,exceptions,constrained,sdc,clocks,parasitics,
corners`` on the same checkout (24 minutes, 17 figures, the same values as
the release run's) and committed in 5187b0a.

The hand-off views of the 1.2 layout were written by the views rules with
``VIEW_LAYOUT`` on the run-16 layout (the rule that ``make views`` calls for
1.2), in 4 minutes at ``-j3``. The Liberty check passed at SS and FF, 32 of 32
arcs within 2% of flat timing.

The second release run, ``signoff run signoff/palmela_ofe_gating.toml
--release -j 12`` on the same build folder with the checkout at 5187b0a,
took 40 minutes:

.. code-block:: text

    PASS  record       19 of 19 items passed
    SIGNOFF PASS palmela_ofe_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults
    report.json: verdict PASS, release true; power_mw 74.342, setup_slack_ns 0.031255,
        hold_slack_ns 0.002803, mutants 90% (control 100%), drc_violations 0

Its figures equal those of the first release run. CI (``.ci/run``) on a clean
clone of 5187b0a gave 10 passed, 0 failed in 1,283 s, beside this run.

What failed or was left unchecked: the 1.0 and 1.1 sign-off runs of this
``make signoff`` (above), so the three-release target has not yet completed in
one run; DRC on 327 of the 580 windows of the 1.2 layout; the scan
observability of the new gates' enable logic, which no check measures.

