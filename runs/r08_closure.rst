Runs 6 to 8: congestion, hold cells, slew and utilization
=========================================================

Run 5 left four classes open: 137 slew misses on long nets of repair buffers,
9,545 hold cells, 58.6% utilization on the final layout (59.4% with the tap
cells counted, as the floorplan check now does) and 2,415 tracks of
global-route overflow. Runs 6 and 7 were stopped at global routing, and five
trials (A to D) ran from the floorplan to global routing only. Run 8 went to
GDS and through the whole sign-off.

Slew
----

On the run-5 layout the worst pin, ``rebuffer8930/A`` (0.62 ns), sat on a
316 um net from an inverter at (92, 132) to one at (188, 132). Both cells stood
against the keep-out, on either side of it, so the net ran round it at three
times the distance that placement had priced. The other misses were of the
same kind, and placement keeps putting logic against the keep-out's west and
east edges, because its wire model takes the straight line through it.

Run 6 tried estimates from the kit's extraction rules in every stage. With no
routes to learn from, placement still used the flat values, and global routing
then read setup 741 ps worse than the tree stage had, with thousands of nets
timed without parasitics. The change was taken back. Run 8 adds a repair stage
after detailed routing, which extracts the routed wires, repairs slew,
capacitance and fanout, then setup and hold, and routes each round's changes.
On run 8 it started from 54 pins at or over a limit, -34.9 ps of setup and
-6.9 ps of hold, and ended with none, +1.2 ps and +0.1 ps after two rounds.
Sign-off then found no slew, capacitance or fanout miss (worst slew 0.316 ns
against 0.32).

Hold cells
----------

Three causes stacked. The cell bar ``*xp*`` also barred the kit's delay cells,
so repair stacked two or three ``BUFx2`` or ``BUFx4`` where one ``HB2xp67``
does. The flow aimed 10 ps above the 8 ps uncertainty. And the layout tool
padded every end that met hold narrowly, for crosstalk, which sign-off does not
time: in run 7 that alone added 3,539 cells at global routing for 3,471 ends
that already met. The delay cells are now free for hold repair only, the
margin is gone before routing, and nothing is padded.

The ends short of hold before each repair of run 8, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - At global routing
     - After routing (5 ps margin)
   * - scan shift (``SI``)
     - 224 ends, 1.68 ns in all
     - 90, 0.84 ns
     - 123
   * - SRAM inputs
     - 73, 0.45 ns
     - 3, 0.02 ns
     - 84
   * - input ports
     - 145, 4.83 ns
     - 145, 1.99 ns
     - 0
   * - between registers
     - 785, 3.59 ns
     - 52, 0.17 ns
     - 383

The input ports have a minimum delay of 0 against a clock that follows the
tree, so each needs about the capture flop's hold time plus the uncertainty.
Scan paths join neighbours on one clock leaf since the chains were reordered,
so only the chain's steps between leaves remain. Most of the register paths
are the shift registers of the segment register (``above12_q`` to
``above14_q`` and their kin), flop to flop with no logic between.

The final layout of run 8 holds 2,165 hold cells (176 um2) against 9,545
(785 um2) in run 5, counted by ``scripts/hold_cells.py`` from the start and end
of each delayed path: 1,535 delay register data pins alone, 391 scan inputs,
193 SRAM inputs and 46 a mix of these, and 18 of them start at an input port.
1,955 of them are delay cells.

Sign-off of run 8 missed hold at FF on 68 ends by up to 4.0 ps, all on the
segment shift registers, where the post-route stage had seen +0.1 ps. The
layout tool's extraction reads these paths 4.1 ps better than sign-off's. The
post-route stage now aims 5 ps above the uncertainty (the specification,
Timing plan). A trial on run 8's routed database with that margin gave +1.2 ps
at FF and +5.3 ps of setup at SS in sign-off's extraction.

Congestion
----------

In run 5, 1,700 of the 2,415 tracks of overflow lay in the 12 um channel north
of the keep-out, where placement had put logic and the top of the clock tree,
and most of the rest in the two gaps between the keep-out's south corners and
the ring macros below them. Each change below was judged at global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
   * - 5
     - none
     - 2,415
   * - 6
     - estimates from extraction rules (taken back)
     - 2,681
   * - 7
     - soft placement blockages over the north channel and the two south gaps
     - 465
   * - A
     - and the keep-out 4.32 um north, its south edge in line with the north
       macros
     - 55
   * - B
     - as A, 2.16 um north
     - 112
   * - C1
     - as A, global routing redone in full after repair
     - 97
   * - C2, 8
     - as A, and a 3 um strip in front of each macro's pin edge
     - 30
   * - D
     - as 8, and blockages over the side channels of the keep-out
     - 190

The 30 tracks left in run 8 are single tracks at gcell edges on the pin columns
of ``u_ring_mem[5]``, ``u_ring_mem[2]`` and ``u_ring_mem[3]`` and at the
keep-out's south corners, each with free tracks in the unadjusted capacity.
Detailed routing was started with them and ended with no violation. Three
attempts (channel blockages, the keep-out moved, pin strips) took the overflow
from 2,415 to 30 tracks; trial D, which also kept cells out of the keep-out's
side channels, crowded the rest of the core and rose to 190. Detailed routing
took 15.5 minutes, most of it on a few nets from one side of the keep-out to
the other. The maps are ``congestion_r05.png`` and ``congestion_r08.png``.

Utilization
-----------

The floorplan check counts logic, flops, taps, the clock tree, hold and
repair cells, and leaves out filler and decap cells. On the final layout of
run 8 it measured 56.1% of the 21,863 um2 of free area (12,276 um2 of cells):
11,023 um2 of logic and flops, 173 of taps, 312 of clock tree, 176 of hold
cells and 591 of repair and port buffers.

Setup
-----

Sign-off of run 8 put the worst setup path at SS on the feature input,
``feat_valid`` to ``u_ingest.input_data_q[62]``, at +5.6 ps: the 400 ps input
budget leaves the enable of the 128-bit input register about 450 ps to fan out
to its 128 flops. Between registers, the ten worst paths of the final layout
(run 9, with the 5 ps post-route margin, timed on sign-off's extraction by the
views' reports) are:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_lane[0].current_q[33]``
     - ``u_lane[0].product_q[78]``
     - +24.7
   * - ``u_tracker.left14_q[0]``
     - ``u_tracker.step_x15_q[0]``
     - +31.9
   * - ``u_tracker.state13_q[27]``
     - ``u_tracker.step_y14_q[0]``
     - +32.0
   * - ``u_lane[0].current_q[17]``
     - ``u_lane[0].product_q[46]``
     - +32.1
   * - ``u_lane[0].current_q[41]``
     - ``u_lane[0].product_q[94]``
     - +34.5
   * - ``u_lane[0].current_q[2]``
     - ``u_lane[0].product_q[14]``
     - +35.2
   * - ``u_lane[1].current_q[1]``
     - ``u_lane[1].product_q[14]``
     - +35.4
   * - ``u_lane[7].current_q[1]``
     - ``u_lane[7].product_q[14]``
     - +36.3
   * - ``u_lane[7].current_q[11]``
     - ``u_lane[7].product_q[30]``
     - +36.3
   * - ``u_lane[2].current_q[9]``
     - ``u_lane[2].product_q[30]``
     - +36.7

Eight are the INT8 multiplies of a lane, from the lane's copy of the current
feature to its product register: one signed 8 x 8 product in a cycle, limited by
the multiplier's depth. The two tracker paths are the half-pixel step
decisions, which compare a cost with its neighbours' and select in one cycle.

Sign-off
--------

Run 8's sign-off (layout of commit 36c7c3e) failed on two items.

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row palmela_ofe:electrical: remove the row
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003969 ns (at least 0), u_segment.above12_q[122]$_DFF_P_/QN to
              u_segment.above14_q[122]$_DFF_P_/D; 68 of 36629 endpoints miss, by 0.08408 ns in all

The first is the pending list, which still held run 5's slew row. The second
is the hold miss above, mended by the post-route margin. The shift-mode hold
miss of run 5 at the core reset synchronizer is gone.
