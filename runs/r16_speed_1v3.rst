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
