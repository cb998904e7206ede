Runs 18 to 20: release 1.3, the 1,200 MHz speed grade
======================================================

Release 1.3 is release 1.2's RTL closed at 833.3 ps. This record starts from
release 1.2's routed layout timed at the new period, gives the plan of fixes
by class that followed from it, and then the 1.3 layouts.

Release 1.2 at 833.3 ps
-----------------------

We timed release 1.2's final layout (the clean rebuild of 5187b0a, DEF
daf52668...) with sign-off's extracted parasitics of that layout and release
1.3's constraints, in the layout tool's timer, one corner a session
(``scripts/timing_classes.tcl``). The same run at 888.9 ps gives +32.3 ps,
against sign-off's +31.3 ps, so the two timers agree to about a picosecond.

.. code-block:: text

    release 1.2 layout                       888.9 ps      833.3 ps
    setup, SS, func, worst                   +32.3 ps      -23.3 ps
    failing setup endpoints, SS              0             79 of 37,240
    hold, FF, func, worst                    +2.8 ps       +2.8 ps
    setup, SS, shift, worst                  +331.7 ps     +2,879.5 ps
    hold, FF, shift, worst                   +2.1 ps       +2.1 ps

Endpoints at 833.3 ps within 25 ps of failing, by class of their worst path
(``scripts/timing_classes.py``, bins in ps of slack):

.. code-block:: text

    class                      < -20  -20..-10    -10..0     0..10    10..25    all  worst (ps)
    port paths                     1         0         0         0         0      1    -22.2
    register to output             0         0         0         0         2      2     16.5
    gate enables                   0         0         0         3         0      3      1.9
    lanes                          7        20        49        68        90    234    -23.3
    tracker                        0         0         1         2         1      4     -7.4
    other: u_center                0         0         0         0         2      2     24.2
    other: u_ingest                0         0         0         0         1      1     10.3
    other: u_ring                  0         0         1         1        14     16     -3.1
    all                            8        20        51        74       110    263

No path from the stall register, from an SRAM output or into an SRAM comes
within 25 ps. Of the 79 failing endpoints, 55 are the lanes' multipliers
(``current_q`` to ``product_q``, all eight lanes), 15 the first adder level
(``product_q`` to ``quad_q``), 5 the same two stages in ``u_above``, and one
each ``flow_ready`` to ``u_packer.count_q[3]`` (-22.2 ps),
``u_tracker.left14_q`` to ``step_x15_q`` (-7.4 ps),
``u_ring.p3_level_q`` to ``p4_beats_q`` (-3.1 ps) and a lane's
``candidate_q`` to ``product_q``.

The port path is as much clock as logic. The input budget counts from the
mean clock arrival at the port registers (385.9 ps), while
``u_packer.count_q[3]`` is clocked at 325.1 ps, 61 ps earlier, and two hold
buffers (44 ps) sit on ``flow_ready`` ahead of its fan-out.

Global routing of release 1.2 ends with 96 tracks of overflow (30 in 1.0 and
1.1), all horizontal, and 54 of them in the 40 um square south-east of the
keep-out's south-east corner, at the mouth between the keep-out and the pin
edge of ``u_ring_mem[5]`` (x 160 to 200 um, y 80 to 120 um). The same square
held 13 of 1.0's 30. Most of the nets through it are repair buffer chains
between the ring macros, the segment register and the lanes, and clock nets.

Plan of fixes by class
~~~~~~~~~~~~~~~~~~~~~~

Physical fixes come first, and each is judged at placement and global route.

* Lanes: synthesis at 833.3 ps, so that the multipliers and the adder tree are
  mapped for the new clock, then the timing-driven placement and repair of
  1.2, with SLVT cells (7.1% of cells in 1.2, cap 28%) on the short paths. An
  RTL change (a multiplier split across the existing stages) only if a placed
  report still shows lanes that sizing cannot close.
* Port path into the packer: the same repair, and the packer's count
  registers' clock no earlier than the flop mean if the placed report still
  shows them short. No RTL change unless that fails.
* Tracker and ring: sizing and SLVT.
* Gate enables (+1.9 ps) and register to output (+16.5 ps): watched, no
  action planned.
* Clock tree: 1.2's tree script, judged on routed arrivals, since skew is
  75.8 of 80 ps and ``u_row_mem[1]`` moved 11 ps after routing in 1.2.
* Congestion: find the cells and nets in the hotspot on the first 1.3
  placement, and thin the placement there before routing.
* Power: each upsizing and SLVT swap costs power, and the goal leaves about
  0.5 mW over the clock's own 7.1% on 1.2's 50.3 mW of cells and SRAM
  Liberty power. Power by part is measured on each routed layout.

Run 18: the first layout
------------------------

The first layout took release 1.2's scripts unchanged with release 1.3's
constraints. Synthesis at 833.3 ps gave 56,944 cells (56,611 at 888.9 ps),
with its estimate met by 7 ps. Placement repair closed setup on the
estimate, global routing ended at +5.8 ps with 310 tracks of overflow, and
the router left no violations. Sign-off's timing, electrical, clock and
power checks on it (``--only``):

.. code-block:: text

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000617 ns (at least 0), feat_valid to u_ingest.input_data_q[55]$_DFFE_PP_/D; 1 of 36853 endpoints miss
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=77.487 period_ns=0.8333 setup_slack_ns=-0.000617 hold_slack_ns=0.002998

Timing was a hair from closed and power 0.8 mW under the goal, but the own
skew check failed by twice the limit:

.. code-block:: text

    slow: spread 160.1 ps over 17239 pins (312.4 to 472.5 ps), flops alone 144.2 ps, limit 80 ps: FAIL
      latest      472.5 ps  u_segment.g_ring[4].u_capture.capture_q[130]$_DFF_P_/CLK

The late pins are the capture and skid registers of the four ring words whose
macros lie north of the channel: 405 of them 40 to 90 ps after the flop mean,
and three 130 ps after it. Placed for the faster clock, each of these groups
spread to both sides of the keep-out, which blocks every routing layer. The
tree builder balances each gated tree on straight wires, and 13 of its nets
joined buffers on the two sides; the router took them round the keep-out.
``capture_q[130]``'s leaf buffer, east of the keep-out, was fed from a buffer
at its west edge over 54 fF of wire, with 100 ps on each of the two cells.
The timer's estimate after the tree already put the flops 82 ps apart
against the builder's 25 ps; 1.2's tree had 76.5 ps there and only five
such nets.

Attempts on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each was judged on the spread of the clock arrivals at global route
(estimated from the global routes, which are pessimistic: 233 ps there for
the 160 ps of run 18's routed tree).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the tree builder's own gate copies (``-clone_clock_gates``)
     - no copy made, the same tree
   * - evening the tree out after the build, on the placement estimate
     - the estimate saw 43.7 ps of skew, and the round was undone
   * - evening it out at global route, on the routed estimate
     - 236 to 227.5 ps
   * - moving each buffer that feeds both sides, and each such gate, below
       the keep-out, then evening out
     - the latest flop went from 426 to 497 ps on the estimate, and evening
       out left 115 ps; stopped before global route
   * - drawing the far registers of the north ring words to their macro's
       side after global placement (425 moved)
     - 20,142 tracks of overflow and -395 ps at global route: their data
       then crossed the keep-out instead, 425 wires for each clock wire
   * - evening out the routed tree (run 18's ECO database)
     - the round was undone, 176 ps
   * - a copy of each register clock gate whose flops lie on both sides,
       placed among the far side's flops and clocking them
     - 26 gates copied, 1,378 flops moved to the copies: 96.4 ps at global
       route, the latest flop 38 ps after the mean, setup +15.9 ps, 355
       tracks of overflow

Run 19: the layout of release 1.3
---------------------------------

Run 19 is run 18 from the clock tree on, with the gate copies
(``flow/speed/5_cts.tcl``). Global routing ended with 355 tracks of overflow
and the router with no violation, in 16 minutes from the tree. Sign-off's
timing, electrical, clock, power and equivalence checks (``--only``, the
copied gates proved as enables):

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=78.222 period_ns=0.8333 setup_slack_ns=0.010352 hold_slack_ns=0.001022

Endpoints within 60 ps at SS, by class, on sign-off's parasitics of run 19
(the layout tool's timer gives +10.4 ps setup and +1.1 ps hold, as sign-off):

.. code-block:: text

    class                     10..25     >= 25    all  worst (ps)
    port paths                     0        56     56     42.4
    lanes                          4       101    105     10.4
    tracker                        2         2      4     19.3
    other: u_center                0         2      2     26.3
    other: u_ring                  0         2      2     43.5
    all                            6       163    169

The 20 worst setup endpoints at SS (ps of slack):

.. code-block:: text

      10.4  u_lane[0].product_q[96]/QN -> u_lane[0].quad_q[1][16]/D
      13.3  u_lane[0].product_q[0]/QN -> u_lane[0].quad_q[0][16]/D
      19.3  u_tracker.state13_q[28]/QN -> u_tracker.step_y14_q[1]/D
      21.1  u_lane[0].product_q[96]/QN -> u_lane[0].quad_q[1][17]/D
      22.1  u_tracker.state13_q[28]/QN -> u_tracker.step_y14_q[0]/D
      23.6  u_lane[2].product_q[64]/QN -> u_lane[2].quad_q[1][16]/D
      25.1  u_lane[7].product_q[16]/QN -> u_lane[7].quad_q[0][16]/D
      25.6  u_lane[3].product_q[32]/QN -> u_lane[3].quad_q[0][16]/D
      26.3  u_center.multiplier_one_q[1]/QN -> u_center.accumulator_q[13]/D
      26.6  u_above.product_q[4]/QN -> u_above.quad_q[0][16]/D
      27.7  u_lane[0].product_q[0]/QN -> u_lane[0].quad_q[0][17]/D
      29.9  u_lane[5].current_q[26]/QN -> u_lane[5].product_q[62]/D
      30.9  u_lane[5].current_q[33]/QN -> u_lane[5].product_q[78]/D
      31.7  u_lane[1].product_q[32]/QN -> u_lane[1].quad_q[0][16]/D
      32.3  u_above.product_q[64]/QN -> u_above.quad_q[1][16]/D
      32.6  u_lane[7].product_q[112]/QN -> u_lane[7].quad_q[1][16]/D
      34.4  u_tracker.right14_q[2]/QN -> u_tracker.step_x15_q[0]/D
      35.1  u_lane[5].current_q[8]/QN -> u_lane[5].product_q[30]/D
      35.4  u_lane[5].candidate_q[43]/QN -> u_lane[5].product_q[94]/D
      36.1  u_lane[4].product_q[96]/QN -> u_lane[4].quad_q[1][16]/D

Hold at FF comes closest on shift paths and on the SRAM inputs: 192 ends
within 10 ps, the worst ``u_segment.cur_q[84]`` to ``cur10_q[84]`` at
+1.1 ps (129 of the 192 in the segment register, 46 at SRAM inputs, worst
+1.8 ps).

No RTL changed: the lanes, the port path into the packer and the tracker
closed with synthesis at the new period, placement, sizing and SLVT cells
(13.5% of cells against 7.1%), and the packer path (-22.2 ps on 1.2's
layout) now has 42 ps to spare.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 at 888.9 ps
     - 1.2 at 833.3 ps
     - 1.3 (run 19)
   * - setup at SS, func / shift (ps)
     - +32.3 / +331.7
     - -23.3 / +2,879.5
     - +10.4 / +2,884.5
   * - hold at FF, func / shift (ps)
     - +2.8 / +2.1
     - +2.8 / +2.1
     - +1.1 / +1.1
   * - failing setup endpoints at SS
     - 0
     - 79
     - 0
   * - skew at SS / FF (ps, own check)
     - 75.8 / 51.4
     - the same tree
     - 62.1 / 40.2 (flops alone 35.3 / 24.2)
   * - SRAM clock pins at SS against the flop mean (ps)
     - -22.3 to -49.7
     - the same tree
     - -12.0 to -42.0, slew 27.6 to 29.4
   * - hold cells
     - 2,933
     - the same
     - 2,080
   * - clock tree cells
     - 1,476
     - the same
     - 1,519
   * - SLVT share of cells
     - 7.1% of 68,176
     - the same
     - 13.5% of 68,653
   * - synthesized cells (synthesis log)
     - 56,611
     - the same
     - 56,944
   * - utilization over the free area
     - 54.8%
     - the same
     - 54.9%
   * - global routing overflow (tracks)
     - 96
     - the same
     - 355
   * - cycles a pixel (gate-level workload)
     - 8.000
     - the bench fails its gyro run at 833 ps
     - 8.000 at each level, at 830 ps

The SRAM arrivals of run 19 at SS, TT and FF, against the flop means of
350.4, 260.1 and 209.8 ps (``make macro-clocks``):

.. code-block:: text

    macro                 SS      TT      FF    slew SS (ps)
    u_cost_mem[0]      -29.6   -24.8   -21.7    28.1
    u_cost_mem[1]      -26.0   -21.6   -18.9    27.3
    u_ring_mem[0]      -34.8   -26.8   -21.9    29.0
    u_ring_mem[1]      -35.0   -28.6   -25.1    28.3
    u_ring_mem[2]      -23.2   -20.2   -17.9    28.2
    u_ring_mem[3]      -42.0   -33.4   -28.2    29.4
    u_ring_mem[4]      -39.5   -31.6   -27.0    27.6
    u_ring_mem[5]      -21.3   -18.3   -16.1    28.4
    u_row_mem[0]       -12.0   -12.2   -11.8    29.0
    u_row_mem[1]       -28.2   -25.3   -23.5    27.6

Power
~~~~~

Sign-off's power at TT on the workload, with the core clock at 830 ps for
1.3 (``scripts/power_parts.py``). The third column scales 1.2's dynamic power
by 888.9/830; leakage stays.

.. code-block:: text

    power by part, mW                          1.2     1.2 scaled     1.3
    total (power_mw)                          74.3           77.9    78.2
    SRAM Liberty power (macro rows)           13.8           14.7    14.7
    SRAM fixed estimates                      24.0           24.0    24.0
    registers (SDF*, DFF* cells)              15.2           16.3    15.9
    clock network                              9.7           10.4    10.6
    combinational                             11.7           12.5    13.0
    leakage, within the parts above           1.41           1.41    1.44

Closure cost 0.3 mW over the clock's own share. The combinational part took
0.5 mW: 1,006 more repair and port buffers (8,730) and twice the SLVT cells,
less 853 hold cells. The clock network took 0.2 mW: the 26 gate copies and
43 more tree cells (run 18, without the copies, had 10.0 mW there and 77.5 mW
in all). The registers gave 0.4 mW back. Sign-off's 78.2 mW is under the
goal of 78.3 mW by 0.08 mW, so with the ten macros' estimates at 830 ps
(25.7 mW in place of 24.0) the block draws 79.9 mW against the 80 mW of the
specification.

Global routing overflow
~~~~~~~~~~~~~~~~~~~~~~~

The overflow lies where 1.2's did, at the mouth between the keep-out's
south-east corner and ``u_ring_mem[5]``'s pin edge, and along that edge
(``runs/congestion_1v2.png``, ``runs/congestion_1v3.png``): 168 of 355 tracks
in x 160 to 200 um, y 60 to 120 um, against 79 of 96 in 1.2 and 18 of 30 in
1.0. The nets there are the macro's read data into the segment's capture
registers of ring word 5, its write data, and repair buffer chains to the
lanes. In 1.0 16 such nets joined the macro and the segment there, in 1.2 72,
and ring word 5's capture registers sit at a median height of 35, 47 and
92 um in 1.0, 1.2 and 1.3: placed for the faster clock, they moved into the
mouth. The router resolved it in each layout with no violation, and no path
through the mouth is among the 20 worst, so we left it.

``make signoff`` of four releases
---------------------------------

``make signoff THREADS=8`` ran on a clean clone of 64f4805 (the first 1.3
commit, before the gate copies) with an empty build folder and an empty HOME,
from 06:00. It rebuilt the four layouts in 37 minutes, and the released-layout
check (``scripts/check_released.py``, against ``signoff/released.sha256``)
found the final DEF and netlist of 1.0, 1.1 and 1.2 equal to their released
sha256:

.. code-block:: text

    released 1.0 pnr/8_finish.def: 813a0248e5b2834c... (runs/r12_release.rst): PASS
    released 1.0 pnr/8_finish.v: 6ed47c5cd7a6377b... (runs/r12_release.rst): PASS
    released 1.1 eco/pnr/8_finish.def: ce5b7057fd62beb3... (runs/r13_eco_1v1.rst): PASS
    released 1.1 eco/pnr/8_finish.v: c995f536dfa338ce... (runs/r13_eco_1v1.rst): PASS
    released 1.2 gating/pnr/8_finish.def: daf52668701d2b5f... (runs/r15_gating_1v2.rst): PASS
    released 1.2 gating/pnr/8_finish.v: f214ac2e230ebcc3... (runs/r15_gating_1v2.rst): PASS
    released layouts: 6 of 6 files equal their released sha256: PASS

The check fails on a sample DEF with one changed byte and on a table value
that its run record does not give (``make released-check-test``, in CI).
Then the sign-off steps ran two at a time:

.. code-block:: text

    release 1.0  06:37 to 07:56  SIGNOFF PASS (29 passed), 8 of 8 own steps passed, peak 16.0 GiB
    release 1.1  06:37 to 07:55  SIGNOFF PASS (30 passed), 7 of 7 own steps passed, peak 19.6 GiB
    release 1.2  07:55 to 08:26  17 checks passed, then its run of the command was stopped by the
                                 out-of-memory killer (peak 21.2 GiB until then)
    release 1.3  07:56 to 08:30  the first layout's flow; stopped by hand (slack had failed, as in run 18)

The peaks are the resident memory summed over each step's processes
(``scripts/memory_peak.py``), which counts memory that processes share more
than once, so they are upper bounds. The out-of-memory kill was of our own
making: beside the two steps we ran run 19's sign-off, its record run and a
rebuild of 1.2's layout. Once 1.2's step had failed and 1.3's flow had
changed, we stopped the run at 08:30 to give the 1.3 release run the machine.
So ``make signoff`` has again not completed for all releases in one run; it
got through the layouts, the released check and the sign-off of 1.0 and 1.1.
Two steps at a time need up to about 41 GiB by these peaks, which leaves the
48 GiB machine nothing for other work.

Run 20: the release run
-----------------------

``signoff run signoff/palmela_ofe_speed.toml --release`` ran on commit
ab6443a with the run-19 layout and the record of that commit. It failed one
check, ``crossings``: 1.2's configuration listed the core reset pin's paths
into ordinary registers through the test-mode reset mux that synthesis had
merged into their reset logic (scheme ``other``, functional mode), and in
1.3's netlist the pin reaches only its synchronizer in that mode, so the entry
matched nothing:

.. code-block:: text

    FAIL  crossings    7 of 8 items passed
            fail other/rst_core_n: rst_core_n: matches no crossing that an earlier entry has not taken

We took the entry out of 1.3's configuration (5676011), ``--only crossings``
then passed 7 of 7, and we stopped the first run after its LVS to start the
second at once. The second release run, on 5676011, took 42 minutes beside
a clean ``make signoff``:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 14, survivor 19, survivor 22 (as on 1.2)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=78.222 period_ns=0.8333 setup_slack_ns=0.010352 hold_slack_ns=0.001022 ...
    SIGNOFF PASS palmela_ofe_speed: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says ``release: true``. Setup at SS, TT and FF: +10.4, +139.2 and
+190.1 ps; hold +6.6, +5.9 and +1.0 ps, the same in both modes. The static
drop is 0.81% (5.64 mV) on the worse rail with the macros at sign-off's
24.0 mW. The drop is linear in the currents, and scaling every macro's
current by 888.9/830 (3.21 and 1.61 mW a macro, 25.7 mW for the ten) raises
the drop at any node by at most that factor, so with the estimates at 830 ps
it is at most 0.86%, against the 2% limit.

The clean ``make signoff`` of 5676011 rebuilt 1.3's layout byte for byte
(routed DEF 61cf5818..., final netlist bf88661b...), so the release run's
layout is the commit's. These two values join ``signoff/released.sha256``.

DRC windows of the release run's default draw (``scripts/drc_windows.py``),
0 violations in 116 of the 580 windows; each digit counts the runs that
checked the window, row 19 at the top:

.. code-block:: text

  19 ........1...............1....
  18 ....1....1.........11.....1..
  17 ....1...1..........1.........
  16 ....1....1.........11...1....
  15 .1......1..........1.........
  14 .........1.........1....1....
  13 ....1....1.........1.........
  12 ....1..............1.........
  11 ........1..........11..11....
  10 111.11...1..11.11..111...111.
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

464 windows of the 1.3 layout were not checked by the deck, and no further
seeds were drawn.

CI (``.ci/run``) on a clean clone of ab6443a with an empty HOME: 13 passed,
0 failed, in 16 minutes 54 seconds (21 minutes on 5187b0a).

The own checks on the run-19 layout, on its own extraction where sign-off's
is not needed: skew 62.1 ps SS and 40.2 ps FF, SLVT 13.5%, floorplan and
utilization 50 of 50, scan trace 22 of 22 (every gate and copy takes its test
enable from ``test_mode``, every macro clocked from a gate), scan shift of
16 chains, four-state check, macro clocks at SS, TT and FF, the stall path
report (+275.4 ps into ``stall_q``, +105.7 ps out of it, no exception on it),
the workload on the final netlist (BENCH PASS, 98,852 cycles, 8.000 cycles a
pixel at each level, at 830 ps) and ``formal-row-level``. The views of the
1.3 layout (``make speed-views``) passed the Liberty check at SS and FF,
32 of 32 arcs.

The second ``make signoff`` of four releases
--------------------------------------------

``make signoff THREADS=8`` ran again on a clean clone of 5676011, the
release-run commit, with an empty build folder and an empty HOME, from 09:07,
beside the 1.3 release run and two CI runs. It rebuilt the four layouts by
09:44 (1.3's routed DEF and final netlist byte for byte those of run 19), and
the released check passed 6 of 6 files. The sign-off steps then ran two at a
time:

.. code-block:: text

    release 1.0  09:44 to 10:50  SIGNOFF PASS (29 passed), 8 of 8 own steps passed, peak 18.4 GiB
    release 1.1  09:44 to 10:49  SIGNOFF PASS (30 passed), 7 of 7 own steps passed, peak 18.4 GiB
    release 1.2  from 10:50      22 checks passed and none failed by 11:30 (mutants, DRC, goals
                                 and record still to run, then ten own checks with the
                                 37-minute formal-gating)
    release 1.3  from 10:50      26 checks passed and none failed by 11:30 (mutants, DRC, goals
                                 and record still to run, then ten own checks)

The session ended before 1.2 and 1.3 finished, so the four-release
``make signoff`` has still not completed in one run: by the pace above it
needs about 3 h 20 min on this machine with other work beside it. 1.2 and
1.3 each passed every check of the command in their own release runs (runs
17 and 20), and their own checks passed on the same layouts.

CI (``.ci/run``) on a clean clone of 3091882 with an empty HOME: 13 passed,
0 failed, in 22 minutes 13 seconds beside this run.
