Palmela-OFE integration notes
=============================

``palmela_ofe`` is delivered to the die's top level as one hard block, a flat
ASAP7 layout of about 82,000 placed cells and ten SRAM macros, timed at
1.125 GHz on ``core_clk`` and 200 MHz on ``fab_clk`` at SS 0.63 V 100 C. This
document gives what the top needs to place, power, clock, reset, time and test
the block. What the ports do is in the interface document (Palmela-OFE
interface), and the design itself in the specification (Palmela-OFE
specification).

Figures are marked with the run they come from. Run 5 is the last layout that
went through the whole sign-off. The views of the section "Timing views" were
built on that layout and will be built again on the final one.

Outline and keep-out
--------------------

The block is a rectangle of 288.576 x 192.240 um (55,476 um2) with its origin at
the lower-left corner. Its abstract (``palmela_ofe.lef``) is a LEF macro of
class BLOCK with signal pins at the edges, supply pins on M9 and obstructions
on M1 to M9. The obstructions cover about 85 to 97% of M1 to M6, 70% of M7 and
the supply straps on M8 and M9 (run 5). The gaps between them lie between the
block's own wires and are no routing channels, so the top routes no signal
across the block.

The block keeps a rectangle from (101.520, 101.520) to (187.056, 179.280), 85.5
x 77.8 um, free of cells and of metal on every layer, for through-silicon vias
(Palmela-OFE specification, Floorplan). It is a placement blockage and a routing
blockage on M1 to M9 in the layout. A ring of M8 and M9 supply straps runs
around it just outside, and a 13 um channel separates it from the north edge.
The top must keep its own cells, wires and bumps out of this rectangle.

Pins
----

Signal pins lie on three edges, with the feature stream on the west edge, the
flow stream and status on the east edge, and clocks, resets, gyro and scan on
the south edge. East and west pins are M6 rectangles of 0.069 x 0.032 um, and
south pins are M5 rectangles of 0.024 x 0.084 um, each touching the die edge.
No pin lies on the north edge. Positions are the pin centres in the DEF of
run 5, along the edge (y for east and west, x for south).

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
     - 168.924
   * - ``clk_fab``
     - in
     - 1
     - south
     - M5
     - 30.108
   * - ``rst_core_n``
     - in
     - 1
     - south
     - M5
     - 39.900
   * - ``rst_fab_n``
     - in
     - 1
     - south
     - M5
     - 38.652
   * - ``feat_valid``
     - in
     - 1
     - west
     - M6
     - 102.608
   * - ``feat_ready``
     - out
     - 1
     - west
     - M6
     - 102.352
   * - ``feat_data``
     - in
     - 128
     - west
     - M6
     - 42.448 to 143.440
   * - ``feat_hdr``
     - in
     - 16
     - west
     - M6
     - 141.008 to 147.792
   * - ``flow_valid``
     - out
     - 1
     - east
     - M6
     - 52.560
   * - ``flow_ready``
     - in
     - 1
     - east
     - M6
     - 52.432
   * - ``flow_data``
     - out
     - 32
     - east
     - M6
     - 40.912 to 53.072
   * - ``flow_level``
     - out
     - 2
     - east
     - M6
     - 50.896 to 51.536
   * - ``flow_sof``
     - out
     - 1
     - east
     - M6
     - 50.640
   * - ``flow_eol``
     - out
     - 1
     - east
     - M6
     - 49.104
   * - ``status_err``
     - out
     - 4
     - east
     - M6
     - 144.208 to 145.104
   * - ``gyro_valid``
     - in
     - 1
     - south
     - M5
     - 37.212
   * - ``gyro_data``
     - in
     - 48
     - south
     - M5
     - 23.772 to 36.444
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - 5.052
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - 179.676
   * - ``scan_in``
     - in
     - 16
     - south
     - M5
     - bits 0 to 3 and 10 to 15 at 5.148 to 6.012, bits 4 to 9 at 282.588 to
       283.452
   * - ``scan_out``
     - out
     - 16
     - south
     - M5
     - 239.004 to 241.500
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
of run 5.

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
under the keep-out, and is the densest part of the block. The largest drop of
run 5 was found at the clock buffers just north of the keep-out.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid runs from
followpin rails on M1 and M2 through straps on M5 to M9, and the SRAMs' M4
supply pins are tapped by the M5 straps above them.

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
straps at x = 3.08 + 10 k um. Those that meet the keep-out stop at its ring.

The top feeds the block through bump pads placed directly on these straps, and
there is no supply ring at the block's edge. The pads are 16 um squares on a
40 um grid, ``VDD`` pads centred at (20 + 40 i, 20 + 40 j) um and ``VSS`` pads
at (40 + 40 i, 40 + 40 j) um, so that the two rails interleave 20 um apart in
each direction. Pads that would overlap the keep-out are left out, which gives
26 ``VDD`` and 24 ``VSS`` pads. A ``VDD`` pad covers one ``VDD`` strap and a
``VSS`` pad two ``VSS`` straps. The top's bump map must put a pad of the right
net at each of these places, since the drop below was computed with exactly
these feed points.

.. list-table::
   :header-rows: 1

   * - Figure (run 5 sign-off)
     - VDD
     - VSS
   * - Static drop, % of 0.7 V
     - 1.78
     - 1.29
   * - Static drop, mV
     - 12.5
     - 9.0
   * - Limit
     - 2%
     - 2%

The drop was computed at the power of the functional workload at TT, 109.9 mW,
in which each SRAM carries a fixed 3 mW (256x256) or 1.5 mW (256x128) on top of
its Liberty power. It covers the block's own grid from the pads down. The drop
in the bumps and the package is the top's, and comes on top of these figures.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mean arrival at the registers, SS / TT / FF (run 5 sign-off)
   * - ``core_clk``
     - ``clk_core``
     - 0.8889 ns (1.125 GHz)
     - 365 / 274 / 222 ps
   * - ``fab_clk``
     - ``clk_fab``
     - 5.0 ns (200 MHz)
     - 62 / 45 / 37 ps

The two clocks are asynchronous to each other, and the block contains every
crossing between them. Each clock has its own tree from its port. The Liberty
models give the spread of the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin (on the run 5 layout, 289 to 390 ps
for ``clk_core`` at SS for a zero slew at the port). The top should balance its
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
mean clock arrival at the block's own port registers, not from the clock pin.
For example, the feature source may use 400 ps of the 888.9 ps period at
``feat_*``. With the block's registers clocked at 365 ps (SS, run 5), data
launched by an edge at ``clk_core`` must reach the pins no later than
365 + 400 = 765 ps after that edge, and no earlier than 365 ps after it. Every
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
each sample into the core, so the top times them on ``fab_clk`` alone. The clock uncertainty of the
constraints is 27 ps for setup and 8 ps for hold, on both clocks and in both
modes, and the derate is 5% early and late (10% on the SRAMs).

Scan
----

Scan is full. Every flop but the four synchronizer flops of the two reset
synchronizers is a scan flop, stitched into 16 chains. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The lengths below were traced from the
netlist of run 5.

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
   * - ``palmela_ofe_SS.lib``, ``palmela_ofe_FF.lib``
     - timing models of the functional mode at SS and FF
   * - ``reports/timing_MODE_CORNER.rpt``
     - setup and hold summaries and the ten worst paths, for func and shift at
       SS, TT and FF
   * - ``reports/liberty_SS.txt``, ``liberty_FF.txt``
     - the models' port arcs against flat timing

The parasitics are extracted from the routed DEF with the kit's rules and via
resistances, by the same extractor as sign-off. The kit has one set of rules,
so the three SPEF files hold the same values. The corners differ in their
Liberty libraries (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C), and the
worst case is SS for setup and FF for hold.

The models are written one corner a session, from a copy of the functional
constraints without ``set_driving_cell``. Otherwise the clock port's driver
would be counted into every arc. A model therefore expects the top's own
drivers and loads at its pins. It carries no clock uncertainty. Its setup and
hold checks at the inputs include the block's 5% derate, because the top
cannot derate a check. Its clock-to-output arcs carry none, so the top must
apply its own derate to the model's delay arcs, as it does to any cell. The
model leaves out the exceptions that end inside the block, among them the
bounds of the reset pins into their synchronizers, so its reset arcs are
tighter than the block needs. The top should treat the reset pins as
asynchronous.

On the layout of run 5 the views gave these worst slacks (ps), beside those of
the run 5 sign-off.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Hold, views
     - Setup, sign-off
     - Hold, sign-off
   * - func SS
     - +21.1
     - +19.0
     - +23.2
     - +19.1
   * - func TT
     - +137.7
     - +9.7
     - +159.8
     - +9.8
   * - func FF
     - +183.3
     - +3.2
     - +196.4
     - +3.3
   * - shift SS
     - +335.3
     - +19.0
     - +335.3
     - -44.4
   * - shift TT
     - +369.6
     - +9.7
     - +369.6
     - -39.4
   * - shift FF
     - +387.9
     - +3.2
     - +387.9
     - -38.5

The shift hold misses of the sign-off are the core reset pin into its own
synchronizer, which the constraints have excluded from hold since that run.
At TT and FF the worst setup path is the output ``status_err[3]``, whose slack
the views put 13 to 22 ps below sign-off's. At SS an OpenROAD session on the
same parasitics gives the same clock-to-output delay to 0.3 ps, so the gap lies
on the capture side, which counts from the reference register of the port
budget. It has not been resolved, and until it is the views' figure is the
one to budget with.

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

No timed path from an input port or to an output port passes through an SRAM
(checked in functional mode at SS on run 5), so the SRAM view reaches the top
only through the block's internal timing and its clock latencies.

What the top must check
-----------------------

The block's sign-off covers the block alone. The top must check:

- that the bump map puts a pad of the right net on every feed point of the
  section "Power", and the drop of the bumps and the package on top of the
  block's 1.78%,
- its routing and spacing to the block's edge pins, and that nothing enters
  the keep-out,
- the clock arrival at ``clk_core`` and ``clk_fab`` against the port budgets,
  with the block's latency from the models, and hold on every port path at FF
  with its own drivers and wires,
- that its own derate is applied to the models' delay arcs, and that its
  drivers and loads stay inside the models' tables (input slews up to about
  318 ps, output loads up to 92 fF),
- the reset sequence, with clocks running, and that ``test_mode`` and
  ``scan_en`` are low in functional operation,
- the scan chains from the tester through the top's scan pins, with the
  inversions above, and capture mode, which the block has not timed,
- flat timing of the top with the block's netlist and SPEF at every corner,
  once the final views are out. The models were checked against flat timing
  only at their own ports.
