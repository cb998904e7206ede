Palmela-OFE integration notes
=============================

``palmela_ofe`` is delivered to the die's top level as one hard block, a flat
ASAP7 layout of 79,850 placed cells (run 9, tap cells counted, filler and
decap cells left out) and ten SRAM macros, timed at 1.125 GHz on ``core_clk``
and 200 MHz on ``fab_clk`` at SS 0.63 V 100 C. This document gives what the
top needs to place, power, clock, reset, time and test the block. What the
ports do is in the interface document (Palmela-OFE interface), and the design
itself in the specification (Palmela-OFE specification).

Figures are marked with the run they come from. Run 9 is the final layout,
built from a clean checkout of the repository with the flow that repairs hold
with the kit's delay cells and repairs once more after routing. It went
through the whole sign-off, which passed every check but the record of
figures. That record still held run 5's figures when it ran, and cell area,
power, wire length, hold slack and the exception count have changed since. The
views of the section "Timing views" were built on run 9 as well.

Outline and keep-out
--------------------

The block is a rectangle of 288.576 x 192.240 um (55,476 um2) with its origin at
the lower-left corner. Its abstract (``palmela_ofe.lef``) is a LEF macro of
class BLOCK with signal pins at the edges, supply pins on M9 and obstructions
on M1 to M9. It also has obstructions on the threshold-voltage implant layers,
which routing ignores. On run 9 the obstructions cover 86 to 97% of M1 to M6,
65% of M7 and the supply straps on M8 and M9 (38 and 40%). The gaps between
them lie between the block's own wires and are no routing channels, so the
top routes no signal across the block.

The block keeps a rectangle from (101.520, 105.840) to (187.056, 183.600), 85.5
x 77.8 um, free of cells and of metal on every layer, for through-silicon vias
(Palmela-OFE specification, Floorplan). It is a placement blockage and a routing
blockage on M1 to M9 in the layout (run 9). Its south edge is in line with the
south edge of the north macros, and an 8.6 um channel separates it from the
north edge. A ring of M8 and M9 supply straps runs around it just outside.
The top must keep its own cells, wires and bumps out of this rectangle.

Pins
----

Signal pins lie on three edges, with the feature stream on the west edge, the
flow stream and status on the east edge, and clocks, resets, gyro and scan on
the south edge. East and west pins are M6 rectangles of 0.069 x 0.032 um, and
south pins are M5 rectangles of 0.024 x 0.084 um, each touching the die edge.
No pin lies on the north edge. Positions are the pin centres in the DEF of
run 9, along the edge (y for east and west, x for south). The pins are placed
anew in every layout, and every pin has moved since run 5.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Side
     - Layer
     - Position (um)
   * - ``clk_core``
     - in
     - 1
     - south
     - M5
     - 192.924
   * - ``clk_fab``
     - in
     - 1
     - south
     - M5
     - 33.660
   * - ``rst_core_n``
     - in
     - 1
     - south
     - M5
     - 44.892
   * - ``rst_fab_n``
     - in
     - 1
     - south
     - M5
     - 43.740
   * - ``feat_valid``
     - in
     - 1
     - west
     - M6
     - 93.392
   * - ``feat_ready``
     - out
     - 1
     - west
     - M6
     - 91.856
   * - ``feat_data``
     - in
     - 128
     - west
     - M6
     - 38.608 to 96.848
   * - ``feat_hdr``
     - in
     - 16
     - west
     - M6
     - 90.960 to 95.824
   * - ``flow_valid``
     - out
     - 1
     - east
     - M6
     - 21.584
   * - ``flow_ready``
     - in
     - 1
     - east
     - M6
     - 21.200
   * - ``flow_data``
     - out
     - 32
     - east
     - M6
     - 5.840 to 21.456
   * - ``flow_level``
     - out
     - 2
     - east
     - M6
     - 19.664 to 20.304
   * - ``flow_sof``
     - out
     - 1
     - east
     - M6
     - 19.536
   * - ``flow_eol``
     - out
     - 1
     - east
     - M6
     - 20.176
   * - ``status_err``
     - out
     - 4
     - east
     - M6
     - 91.472 to 92.624
   * - ``gyro_valid``
     - in
     - 1
     - south
     - M5
     - 42.492
   * - ``gyro_data``
     - in
     - 48
     - south
     - M5
     - 25.692 to 41.724
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 5.148
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - 155.868
   * - ``scan_in``
     - in
     - 16
     - south
     - M5
     - bits 0 to 2 and 10 to 15 at 5.244 to 6.012, bits 3 to 9 at 282.588 to
       283.452
   * - ``scan_out``
     - out
     - 16
     - south
     - M5
     - 242.940 to 247.356
   * - ``VDD``, ``VSS``
     - supply
     -
     - top
     - M9
     - straps over the whole block, see "Power"

The bits of a bus are not in index order along the edge. The LEF gives each
bit's place, and the top's pin placer should read it from there rather than
from this table.

Macros
------

The ten SRAMs are placed and fixed in two rows of 84 um, against the north and
south core edges. Each fakeram has all its pins on one vertical edge, so each
is turned to face the logic that uses it. They block M1 to M4 above them, and
the block's own signals cross them on M5 to M7. Coordinates are from the DEF
of run 9, and are the same as in run 5.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower left (um)
     - Upper right (um)
     - Orientation
   * - ``u_ring_mem[0].u_macro``
     - ``fakeram7_256x256``
     - (1.296, 105.840)
     - (34.546, 189.840)
     - MY
   * - ``u_ring_mem[1].u_macro``
     - ``fakeram7_256x256``
     - (50.544, 105.840)
     - (83.794, 189.840)
     - R0
   * - ``u_ring_mem[3].u_macro``
     - ``fakeram7_256x256``
     - (204.768, 105.840)
     - (238.018, 189.840)
     - MY
   * - ``u_ring_mem[4].u_macro``
     - ``fakeram7_256x256``
     - (254.016, 105.840)
     - (287.266, 189.840)
     - R0
   * - ``u_ring_mem[2].u_macro``
     - ``fakeram7_256x256``
     - (87.102, 2.160)
     - (120.352, 86.160)
     - MY
   * - ``u_ring_mem[5].u_macro``
     - ``fakeram7_256x256``
     - (168.210, 2.160)
     - (201.460, 86.160)
     - R0
   * - ``u_row_mem[0].u_macro``
     - ``fakeram_256x128``
     - (1.296, 2.160)
     - (18.016, 86.160)
     - MY
   * - ``u_row_mem[1].u_macro``
     - ``fakeram_256x128``
     - (66.366, 2.160)
     - (83.086, 86.160)
     - R0
   * - ``u_cost_mem[0].u_macro``
     - ``fakeram_256x128``
     - (205.470, 2.160)
     - (222.190, 86.160)
     - MY
   * - ``u_cost_mem[1].u_macro``
     - ``fakeram_256x128``
     - (247.482, 2.160)
     - (264.202, 86.160)
     - R0

The correlation core sits between ``u_ring_mem[2]`` and ``u_ring_mem[5]``,
under the keep-out, and is the densest part of the block. The largest supply
drop of run 9 is at a clock buffer in the channel north of the keep-out (see
"Power").

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid (run 9) runs
from followpin rails on M1 and M2 through straps on M5 to M9, and the SRAMs'
M4 supply pins are tapped by the M5 straps above them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width (um)
     - Pitch (um)
   * - M1, M2
     - 0.018 (rails)
     - 0.270 (row height)
   * - M5
     - 0.120
     - 2.16
   * - M6
     - 0.288
     - 4.32
   * - M7
     - 0.544
     - 8.64
   * - M8
     - 1.6
     - 10.8
   * - M9
     - 1.6
     - 10.0

The M9 straps are the block's supply pins. They run north to south over the
whole height, 28 ``VDD`` straps centred at x = 8.08 + 10 k um and 29 ``VSS``
straps at x = 3.08 + 10 k um. The ten of each net that would meet the
keep-out's ring (x = 98.08 to 188.08 um for ``VDD``, 103.08 to 193.08 um for
``VSS``) stop south of the keep-out, at or just below its ring, and none runs
in the channel north of the keep-out.

The top feeds the block through bump pads placed directly on these straps, and
there is no supply ring at the block's edge. The pads are 16 um squares on a
40 um grid, ``VDD`` pads centred at (20 + 40 i, 20 + 40 j) um and ``VSS`` pads
at (40 + 40 i, 40 + 40 j) um, so that the two rails interleave 20 um apart in
each direction. Pads that would overlap the keep-out are left out, which gives
26 ``VDD`` and 24 ``VSS`` pads. A ``VDD`` pad covers one ``VDD`` strap and a
``VSS`` pad two ``VSS`` straps, except the two ``VSS`` pads at (200, 120) and
(200, 160) um, east of the keep-out, whose western strap stops at the ring, so
that each feeds one strap. The top's bump map must put a pad of the right net
at each of these places, since the drop below was computed with exactly these
feed points (78 on ``VDD`` and 138 on ``VSS``, three along each strap under a
pad).

.. list-table::
   :header-rows: 1

   * - Figure (run 9 sign-off)
     - VDD
     - VSS
   * - Static drop, % of 0.7 V
     - 1.05
     - 0.79
   * - Static drop, mV
     - 7.4
     - 5.5
   * - Place of the largest drop (um)
     - (141.5, 185.0), a clock buffer north of the keep-out
     - (244.8, 58.9), between the two cost macros
   * - Limit
     - 2%
     - 2%

The drop was computed at the power of the functional workload at TT, 100.2 mW
on run 9, in which each SRAM carries a fixed 3 mW (256x256) or 1.5 mW
(256x128) on top of its Liberty power. It covers the block's own grid from the
pads down. The drop in the bumps and the package is the top's, and comes on
top of these figures.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mean arrival at the registers, SS / TT / FF (run 9 sign-off)
   * - ``core_clk``
     - ``clk_core``
     - 0.8889 ns (1.125 GHz)
     - 349 / 265 / 218 ps
   * - ``fab_clk``
     - ``clk_fab``
     - 5.0 ns (200 MHz)
     - 64 / 47 / 38 ps

The two clocks are asynchronous to each other, and the block contains every
crossing between them. Each clock has its own tree from its port. The Liberty
models give the spread of the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin (on run 9, 269 to 360 ps for
``clk_core`` at SS for a zero slew at the port). The top should balance its
own registers that talk to the block to the mean arrival in the table, because
the port budgets below count from it. In scan shift both clocks run at 100 MHz.

Both resets are active low and asynchronous at the pins. Each is synchronized
by two flops in its own domain, and every register of the block resets
synchronously, so a reset only takes effect while its clock runs. No register
has an asynchronous reset, and the block's state is unknown from power-up until
both resets have been applied with the clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Minimum low time
   * - ``rst_core_n``
     - ``clk_core``
     - 8 cycles (7.1 ns)
   * - ``rst_fab_n``
     - ``clk_fab``
     - 6 cycles (30 ns)

At power-up the top must apply them in this order:

1. Hold ``test_mode`` and ``scan_en`` low.
2. Start both clocks and let them settle, with both resets low.
3. Keep both resets low for at least the minimum time above, counted in cycles
   of running clocks. Edges seen before the clocks settled do not count.
4. Release ``rst_core_n`` first, then ``rst_fab_n``. The release order matters
   only for the first gyro sample. A sample whose toggle reaches the core
   while the core is still in reset is dropped, and the core then works with
   zero rates until the next sample. Releasing the fabric last avoids that.
5. Offer the first feature beat once ``feat_ready`` is high, at most 8
   ``clk_core`` cycles after the release, and the first gyro sample no earlier
   than 3 ``clk_fab`` cycles after ``rst_fab_n`` rises.

Later, either reset may be applied on its own, with its own minimum time. With
``test_mode`` high the reset pins drive the registers' resets directly, which
the tester uses and functional operation must never do.

Port budgets
------------

The block was closed against the external delays below. Each counts from the
mean clock arrival at the block's registers, not from the clock pin. The
constraints take it at a reference register whose arrival, midway between
early and late, is nearest that mean. For example, the feature source may use
400 ps of the 888.9 ps period at ``feat_*``. With the block's registers
clocked at 349 ps on average (SS, run 9), data launched by an edge at
``clk_core`` must reach the pins no later than 349 + 400 = 749 ps after that
edge, and no earlier than 349 ps after it. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF in
the constraints, so the top should present a driver no weaker and a load no
heavier.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Side
     - Input delay, max / min
     - Output delay, max / min
   * - ``feat_valid``, ``feat_data``, ``feat_hdr``
     - ``core_clk``
     - west
     - 400 / 0 ps
     -
   * - ``feat_ready``
     - ``core_clk``
     - west
     -
     - 400 / 0 ps
   * - ``flow_ready``
     - ``core_clk``
     - east
     - 445 / 0 ps
     -
   * - ``flow_valid``, ``flow_data``, ``flow_level``, ``flow_sof``,
       ``flow_eol``, ``status_err``
     - ``core_clk``
     - east
     -
     - 445 / 0 ps
   * - ``gyro_valid``, ``gyro_data``
     - ``fab_clk``
     - south
     - 2.0 ns / 0
     -
   * - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
       (functional mode)
     - ``core_clk``
     - south
     - 400 / 0 ps
     - 400 / 0 ps
   * - ``scan_in[15]``, ``scan_out[15]`` (functional mode)
     - ``fab_clk``
     - south
     - 2.0 ns / 0
     - 2.0 ns / 0
   * - every signal port (scan shift)
     - its domain's clock
     - all
     - 2.0 ns / 0
     - 2.0 ns / 0

The resets have no budget. In functional mode each reset pin is bounded to
one period of its domain (889 ps and 5 ns) to every register, and to half a
period into its synchronizers (444 ps and 2.5 ns). The fabric reset also feeds
a synchronizer in the core domain, bounded to 444 ps. No reset path has a hold
check. ``scan_en`` and ``test_mode`` are held at 0 in functional mode and at 1
in scan shift, and are not timed as data in either mode.

The gyro inputs are captured in the fabric domain, and the block itself carries
each sample into the core, so the top times them on ``fab_clk`` alone. The
clock uncertainty of the constraints is 27 ps for setup and 8 ps for hold, on
both clocks and in both modes, and the derate is 5% early and late (10% on the
SRAMs).

Scan
----

Scan is full. Every flop but the four synchronizer flops of the two reset
synchronizers is a scan flop, stitched into 16 chains. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The lengths below were traced from the
netlist of run 9, and are the same as in run 5.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inverting
   * - 0, 1, 3, 5, 6, 8, 10, 11, 13
     - ``core_clk``
     - 1,148
     - no
   * - 2, 4, 7, 9, 12, 14
     - ``core_clk``
     - 1,149
     - yes
   * - 15
     - ``fab_clk``
     - 54
     - no

That is 17,280 scan flops in all. The ASAP7 scan flop has only an inverted
output, so a chain with an odd number of inversions hands out the complement
of what was shifted in. The tester must expect that on the six chains marked
above. The longest chain needs 1,149 shift cycles, 11.5 us at 100 MHz.

``scan_en`` selects the scan input of every flop while it is high. ``test_mode``
opens every clock gate through the gates' test enable and makes both reset
pins drive the resets directly, so the tester controls them. Both are held high
for the whole of scan shift, and both must be tied or driven low in functional
operation. The scan ports are plain signal ports in functional mode, where they
carry nothing but are still timed (see "Port budgets"), so the top may share
them with functional pins of the die.

Only scan shift has been timed, at 100 MHz. Capture, at speed or slow, is not
constrained by the block and has not been timed.

Timing views
------------

``make views`` writes the views from the finished layout into
``build/pnr/views/``. ``VIEW_LAYOUT`` names another layout folder, and
``VIEW_DIR`` another output folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``palmela_ofe.gds``
     - layout, with the standard cells and SRAMs merged in
   * - ``palmela_ofe.lef``
     - abstract with the outline, pins, supply straps and obstructions
   * - ``palmela_ofe.v``
     - final netlist, without supply connections
   * - ``palmela_ofe_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics, one file for each sign-off corner
   * - ``palmela_ofe_func.sdc``, ``palmela_ofe_shift.sdc``
     - constraints of each mode as written after the clock tree, with
       propagated clocks and the port budgets' reference pins
   * - ``palmela_ofe_func_model_SS.sdc``, ``_FF``
     - the functional constraints from which each model was written
   * - ``palmela_ofe_SS.lib``, ``palmela_ofe_FF.lib``
     - timing models of the functional mode at SS and FF
   * - ``reports/timing_MODE_CORNER.rpt``
     - setup and hold summaries, the ten worst paths and the ten worst paths
       between registers, for func and shift at SS, TT and FF
   * - ``reports/liberty_SS.txt``, ``liberty_FF.txt``
     - the models' port arcs against flat timing

The parasitics are extracted from the routed DEF with the kit's rules and via
resistances, by the same extractor as sign-off. On run 9 the SPEF is the same
as sign-off's apart from its date line (147.1 pF of wire capacitance). The kit
has one set of rules, so the three SPEF files hold the same values. The
corners differ in their Liberty libraries (SS 0.63 V 100 C, TT 0.7 V 25 C, FF
0.77 V 0 C), and the worst case is SS for setup and FF for hold.

The models are written one corner a session, from a copy of the functional
constraints without ``set_driving_cell``. Otherwise the clock port's driver
would be counted into every arc. With one corner loaded, each model holds
its own corner's delays: on run 9, ``feat_ready``'s rising clock-to-output is
464.5 ps in the SS model and 286.5 ps in the FF model, and ``flow_valid``'s
555.5 and 325.9 ps. With both corners in one session the fast model would take
the slow clock-to-output and hide hold misses at the top. A model therefore
expects the top's own drivers and loads at its pins. It carries no clock uncertainty. Its setup and
hold checks at the inputs include the block's 5% derate, because the top
cannot derate a check. Its clock-to-output arcs carry none, so the top must
apply its own derate to the model's delay arcs, as it does to any cell. The
model leaves out the exceptions that end inside the block, among them the
bounds of the reset pins into their synchronizers, so its reset arcs are
tighter than the block needs. The top should treat the reset pins as
asynchronous.

On run 9 the views gave these worst slacks (ps), beside those of the run 9
sign-off. No endpoint fails in either.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Hold, views
     - Setup, sign-off
     - Hold, sign-off
   * - func SS
     - +2.5
     - +12.0
     - +8.4
     - +12.1
   * - func TT
     - +142.3
     - +8.1
     - +142.5
     - +8.2
   * - func FF
     - +214.6
     - +1.2
     - +214.9
     - +1.4
   * - shift SS
     - +332.4
     - +12.0
     - +332.4
     - +12.1
   * - shift TT
     - +367.8
     - +8.1
     - +367.8
     - +8.2
   * - shift FF
     - +386.5
     - +1.2
     - +386.5
     - +1.4

The two agree within 0.3 ps everywhere but functional setup at SS. There both
put the worst path on the input ``feat_valid`` to
``u_ingest.input_data_q[62]``, and the views give it 5.9 ps less. The gap lies
in the reference register of the port budgets. At SS the views' session took
``u_tracker.g_bypass[3].entry_q[40]`` and sign-off took
``u_tracker.token_line_q[123]``. Both sit within 0.1 ps of the mean, but the
first has the wider spread between early and late arrival (319.7 to 378.9 ps
against 325.2 to 373.5 ps, in an OpenROAD session on the same SPEF). The input
budget therefore starts 5.3 ps later, which accounts for most of the gap.
Either register is a fair reference for the mean, and the lower figure, the
views', is the one to budget with.

Estimates that rest on the SRAM view
------------------------------------

The fakeram macros have a single Liberty view, characterized at a typical
corner (0.7 V, 25 C), and that view is used at SS, TT and FF alike. It is
derated by 10% early and late, against 5% on the cells. Every figure below
therefore rests on an estimate of the SRAMs rather than on a view of their
corner:

- the SRAM read paths, with a read of 218 ps (240 ps derated) whatever the load
  and the clock slew, and the setup of the SRAM inputs,
- hold at the SRAM inputs at FF, where the view asks for 50 ps at every corner,
- the SRAMs' own period and pulse-width checks,
- the load that the SRAM clock pins put on the tree, and so the clock
  latencies and the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the
  models,
- the SRAMs' power, and so the static drop.

No timed path runs from an input port to an SRAM or from an SRAM to an output
port (checked for setup and hold in functional mode at SS on run 9), so the
SRAM view reaches the top only through the block's internal timing and its
clock latencies.

What the top must check
-----------------------

The block's sign-off covers the block alone. The top must check:

- that the bump map puts a pad of the right net on every feed point of the
  section "Power", and the drop of the bumps and the package on top of the
  block's 1.05% (run 9),
- its routing and spacing to the block's edge pins, and that nothing enters
  the keep-out,
- the clock arrival at ``clk_core`` and ``clk_fab`` against the port budgets,
  with the block's latency from the models, and hold on every port path at FF
  with its own drivers and wires,
- that its own derate is applied to the models' delay arcs, and that its
  drivers and loads stay inside the models' tables (input slews up to about
  318 ps, output loads up to 92 fF, in the run 9 models),
- the reset sequence, with clocks running, and that ``test_mode`` and
  ``scan_en`` are low in functional operation,
- the scan chains from the tester through the top's scan pins, with the
  inversions above, and capture mode, which the block has not timed,
- flat timing of the top with the block's netlist and SPEF of run 9 at every
  corner. The models were checked against flat timing only at eight of their
  ports.

Release 1.2
-----------

Release 1.2 has the function, ports, pins, outline, keep-out, macro places,
power grid and port budgets of releases 1.0 and 1.1. It clocks each SRAM
through a clock gate enabled by the macro's chip enable, and the rarely
loaded registers of the flow buffer, ingest and packer through gates of
their own. The layout was built anew, so the top must take the timing views
again from the 1.2 layout (``make views`` writes them to
``build/gating/pnr/views``). Figures in this section come from the release
run of 1.2 (run 17 in ``runs/runs.rst``).

Power
~~~~~

Power at the functional workload at TT is 74.3 mW, against 100.2 mW in
releases 1.0 and 1.1. The SRAM estimates of 3 mW and 1.5 mW a macro, 24 mW
in all, are still counted whatever the macro does. The static drop is given
in the run record. The power grid is unchanged.

SRAM clocks
~~~~~~~~~~~

Each macro's clock pin is driven by a BUFx12f placed beside the pin, behind
the macro's clock gate (``u_ring_mem[k].u_clock_gate.u_icg`` and likewise
for the row and cost macros). The gates hang on the register tree, and the
macro pins arrive ahead of the mean arrival at the flops, as in 1.0. The
arrivals below come from the routed layout's extracted wires.

.. list-table::
   :header-rows: 1

   * - Macro
     - SS (ps against the flop mean of 350.7)
     - TT (of 261.1)
     - FF (of 211.4)
     - Slew SS / TT / FF (ps)
   * - ``u_ring_mem[0]``
     - -35.6
     - -28.5
     - -24.5
     - 28.2 / 20.7 / 16.9
   * - ``u_ring_mem[1]``
     - -38.5
     - -30.2
     - -25.5
     - 28.6 / 21.2 / 17.5
   * - ``u_ring_mem[2]``
     - -35.7
     - -30.4
     - -26.9
     - 29.9 / 22.5 / 18.8
   * - ``u_ring_mem[3]``
     - -38.2
     - -30.1
     - -25.5
     - 28.5 / 21.0 / 17.2
   * - ``u_ring_mem[4]``
     - -33.1
     - -28.1
     - -25.7
     - 27.8 / 20.3 / 16.5
   * - ``u_ring_mem[5]``
     - -33.0
     - -24.3
     - -19.1
     - 29.0 / 21.5 / 17.8
   * - ``u_row_mem[0]``
     - -22.3
     - -23.9
     - -25.1
     - 27.7 / 20.1 / 16.2
   * - ``u_row_mem[1]``
     - -49.7
     - -38.3
     - -31.7
     - 27.5 / 20.0 / 16.1
   * - ``u_cost_mem[0]``
     - -32.2
     - -26.6
     - -23.4
     - 27.9 / 20.3 / 16.4
   * - ``u_cost_mem[1]``
     - -38.5
     - -28.9
     - -23.3
     - 27.4 / 19.9 / 16.1

The skew over flops and macro pins together is 75.8 ps at SS and 51.4 ps at
FF, against the specification's 80 ps. None of this changes what the top
sees at the clock port.

Test mode
~~~~~~~~~

``test_mode`` high opens every clock gate, the SRAM gates included, so every
macro is clocked in every cycle of scan shift and capture, whatever its chip
enable, as in 1.0 and 1.1. In functional mode a macro sees a clock edge only
in cycles with its chip enable high, and its output then holds the last word
read between accesses.

The registers behind the new gates load in every capture cycle while
``test_mode`` is high, where in 1.1 they loaded only under their enable. The
enable logic of the new gates (the entry compares of the flow buffer, the
queue and FIFO compares, the SRAM chip enables at the gates) therefore
reaches no scan flop and is not observed by scan test. Its faults are not
covered, and the top's test plan should count them out.

The 17,281 scan flops sit on 16 chains again, traced on the 1.2 netlist. The
core chains are ordered anew on the new tree, so their lengths and polarity
differ from 1.0's:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inverting
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``core_clk``
     - 1,148
     - no
   * - 2, 4, 6, 8, 10, 12, 14
     - ``core_clk``
     - 1,149
     - yes
   * - 15
     - ``fab_clk``
     - 54
     - no

Release 1.3
-----------

Release 1.3 is release 1.2 at 1,200 MHz: the same function, ports, pins,
outline, keep-out, macro places and power grid, with the core clock at
833.3 ps. The layout was built anew, so the top must take the timing views
again from the 1.3 layout (``make views`` writes them to
``build/speed/pnr/views``, with the SDC of each mode at the new period).
Figures in this section come from run 19 in ``runs/runs.rst``.

Clock and port timing
~~~~~~~~~~~~~~~~~~~~~

``clk_core`` runs at 833.3 ps with the uncertainties of 1.2 (27 ps setup, 8 ps
hold) and 5% OCV. ``clk_fab`` and the scan shift clock are unchanged. The port
budgets stay absolute and count from the mean clock arrival at the port
registers, so the block keeps 55.6 ps less of each core port path than in
1.2. Worst slack by port group at SS, on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Worst slack at SS
   * - ``feat_valid``, ``feat_data``, ``feat_hdr`` (in)
     - 400 ps
     - +42.4 ps (``feat_valid`` to ``u_ingest.input_data_q[14]``)
   * - ``flow_ready`` (in)
     - 445 ps
     - +46.8 ps (to ``u_packer.count_q[3]``)
   * - ``feat_ready`` (out)
     - 400 ps
     - +172.0 ps
   * - flow stream and ``status_err`` (out)
     - 445 ps
     - +73.5 ps (``status_err[3]``)
   * - ``gyro_valid``, ``gyro_data`` (in, fabric clock)
     - 2.0 ns
     - over 400 ps

The crossing bounds in functional mode are half a core period (416.7 ps) into
the first stage of each core-domain synchronizer and one core period
(833.3 ps) on the gyro data wires, and the top must keep the gyro sample
register's outputs and the reset pins within them as before.

Clock tree
~~~~~~~~~~

Each SRAM is clocked through its own gate as in 1.2. The layout also holds
26 copies of register clock gates (named after the gate, with ``_east`` or
``_west`` added), each clocking the flops of its gate that lie on that side
of the keep-out. They take the same clock, enable and test enable as the
gate they copy, so scan and functional behaviour are unchanged. The macro
pins arrive 12.0 to 42.0 ps ahead of the flop mean at SS (11.8 to 28.2 ps at
FF), with slews up to 29.4 ps, and the skew over all clock pins is 62.1 ps at
SS and 40.2 ps at FF.

Power
~~~~~

Power at the functional workload at TT, with the core clock at 830 ps, is
78.2 mW by sign-off, which counts each macro at its estimate of 3 mW or
1.5 mW given at 1.125 GHz (24.0 mW for the ten). At 830 ps those estimates
are 3.21 and 1.61 mW, 25.7 mW for the ten, so the block draws about 79.9 mW,
under the 80 mW of the specification. The static drop that sign-off reports
counts the macros at 24.0 mW and is 0.81% (5.64 mV) on the worse rail. With
every macro current scaled to 830 ps the drop at any point grows by at most
7.1%, since it is linear in the currents, so it stays at or under 0.86%.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells: the same function, ports, pins,
outline, placement, clock tree and timing, with 79 groups of 22 spare cells
in sites that 1.3 filled. Take the views again from the 1.4 layout
(``make spare-views`` writes them to ``build/spare/pnr/views``); its timing
differs from 1.3's by a fraction of a picosecond. The groups, their mix and
their places are given in the specification of the 1.4 copy (Spare cells).

Spare inventory
~~~~~~~~~~~~~~~

``spare/inventory.tsv`` lists every spare and tie cell with its cell, origin,
orientation and tie net. ``scripts/spare_inventory.py`` writes it from the
final DEF, and ``make signoff`` writes it again and compares. A group is
``spare_gCC_RR``, from the grid column and row of its centre, so the group
nearest a register can be found from the inventory alone.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix of the function is made on the 1.4 routed database and changes wires
and vias only, so every cell keeps its place and the base layers stay those
of 1.4. Such a change proceeds as follows:

1. Pick the spares in the groups nearest the logic that changes. The 2:1
   selection is the ``AO22x1`` with the group's ``INVx1`` on the select, and
   ``HB1xp67`` or ``HB3xp67`` mend hold on a path that the change shortens.
2. Clear ``dont_touch`` on each spare that is used, and on the tie nets that
   its pins leave (the database refuses a connection to a ``dont_touch``
   cell), then take the used inputs off the tie net and connect inputs and
   outputs to the functional nets. Unused inputs stay tied.
3. Route as the release 1.1 ECO did: ``global_route -start_incremental``,
   the edits, ``odb::dbWire_destroy`` on every net whose pins changed,
   ``global_route -end_incremental`` and ``detailed_route``. The fill stays.
4. Sign off with a configuration that freezes ``base_layers``, ``placement``
   and the abstract against the 1.4 final DEF.

The spare flop (``SDFHx1``) has only an inverted output, and its clock, data,
scan-in and scan-enable pins are tied low. A change that uses it connects its
clock to the leaf net of the right clock gate nearest to it and times that
leaf again, since hold at FF has about 1 ps in 1.3 and 1.4. Left out of the scan
chains, it is not tested by scan, which the change must list. Putting it into
a chain changes that chain's length and order in the tester's patterns.

Test
~~~~

The spares are in no scan chain and their outputs drive nothing, so scan test
neither covers nor needs them. Their inputs are constant, so they draw
leakage alone, about 2.2 uW at TT for all groups.

Release 1.4.1
-------------

Release 1.4.1 has the ports, pins, outline, placement, clock tree, timing
and views of release 1.4, and one change of function: the roll term of the
L2 window centre pivots on ``floor(ROWS / 2)`` in place of row 24. Take the
views again from the 1.4.1 layout (``make metal-views`` writes them to
``build/metal/pnr/views``); their arcs equal 1.4's within a fraction of a
picosecond.

Cropped frames
~~~~~~~~~~~~~~

With ``ROWS`` = 48 nothing changes. With a crop, each L2 centre moves
against 1.4 by ``rz * GAIN_ROLL * (24 - floor(ROWS / 2)) / 4096`` pixels in x
before the clamp, so a system that compensated the old pivot in software
must drop that compensation. For example, at ``ROWS`` = 32, ``GAIN_ROLL`` =
1024 and ``rz`` = 8, the centre moves 16 pixels. The pivot is taken from the
frame register at the row's first beat, so a ``ROWS`` write applies from the
next frame beat on, as the gains do. With ``ROWS`` = 1 the only L2 row is
row 0 and the pivot is row 0, so the roll term is zero.

Spares after 1.4.1
~~~~~~~~~~~~~~~~~~

``metal/inventory.tsv`` is 1.4's inventory with the use of each spare: free,
or used with the signal it gives and its output net. It is written from the
final DEF and ``build/metal/pnr/patch.json`` by ``make metal-spare-inventory``
and compared by ``make check-metal-spare-inventory``. 20 spares are used, in
``spare_g01_01`` (13), ``spare_g01_02`` (3), ``spare_g01_00`` (3) and
``spare_g00_00`` (1); 1,560 are free. ``spare_g01_01`` has no free spare left
on its tie-high net, so a further fix near ``u_ingest.center_row_q`` takes
its NAND, NOR, AOI and OAI cells from ``spare_g02_01`` or ``spare_g01_02``.

The next metal fix can follow this one:

1. Resynthesize the patched RTL with the release's settings and run
   ``scripts/metal_patch.py`` with a plan of its own: it finds the changed
   register inputs, the pins where the old logic must be cut, checks each
   spare's function and each rewired gate, and compares the patched netlist
   with the new one at every register input.
2. Run the metal stage (``flow/metal/1_metal.tcl``) on the newest final
   database with the new patch; it refuses a cell that moves and a new path
   below its setup budget at SS.
3. Sign off with ``[frozen]`` against the newest final DEF, ``base_layers``
   kept and the unchanged layers listed, and run ``make metal-mask-check``
   against the GDS before.

The spare check (``make metal-check-spares``) takes the patch report and
holds every unused spare to 1.4's ties.
