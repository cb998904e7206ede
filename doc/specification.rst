Palmela-OFE specification
=========================

Palmela-OFE computes optical flow for the three feature pyramids of a stacked
image sensor. For every pixel of every level it correlates the current feature
with an 8 x 8 window of previous-frame features, picks the best match, refines
it to half a pixel and sends one 32-bit flow word. It is one flat ASAP7 block,
``palmela_ofe``, closed at 1.125 GHz (0.8889 ns) at SS 0.63 V 100 C, with ten
SRAM macros. What the ports do, the stream rules and the registers are in the
interface document (Palmela-OFE interface). This document gives the result
rules, the architecture and the physical plan.

Result rules
------------

A pixel (x, y) of a current row of level L has 64 candidates k = 8 dy + dx,
with dx and dy from 0 to 7. With the window centre (cx, cy) of the pixel, the
candidate reads the previous-frame feature at column x + cx + dx - 4 of window
row y + cy + dy - 4. Columns outside 0 to W - 1 read as zero features, and rows
as the interface document's processing rule 5 says.

- **Cost.** The exact signed dot product of the eight INT8 channels of the
  current and the candidate feature, 19 bits. A zero feature gives cost 0.
- **Best.** The candidate with the highest cost. On equal cost the smaller
  ``|dx - 4| + |dy - 4|`` wins, and then the lower k.
- **Step in x.** With c the best cost and a and b the costs at dx - 1 and
  dx + 1 in the best's window row: -1 if ``3a - b - 2c > 0``, +1 if
  ``3b - a - 2c > 0``, else 0. It is 0 when dx is 0 or 7.
- **Step in y.** The same rule with a and b the costs at dy - 1 and dy + 1 in
  the best's column. It is 0 when dy is 0 or 7.
- **Flow.** In half pixels, ``x = 2 (cx + dx - 4) + step_x`` and
  ``y = 2 (cy + dy - 4) + step_y``. The word is x[9:0], y[5:0] and
  ``peak = best >>> 3`` (16 bits).
- **Centres.** At L2 the gyro prediction of the interface document. Below L2,
  pixels 2j and 2j+1 share the centre taken from the coarser level's flow word
  j, clamped to cx in [-128, 127] and cy in [-1, 2]. A coarse flow in half
  pixels is a whole-pixel offset at the finer level, so no scaling is needed.

The two step conditions never hold together, since c is the highest cost of
the window and ``3a - b - 2c > 0`` and ``3b - a - 2c > 0`` add up to
``a + b > 2c``. The cy clamp keeps every window row between y - 5 and y + 5,
so 11 rows of a level are needed at once and the ring keeps 12.

Ranges: the cost lies in [-130048, 131072] (eight products of at most
128 x 128), x in [-265, 261] and y in [-11, 11].

Architecture
------------

The block has a front end in the stream order of the input (ingest, gyro
capture, centre predictor) and an engine that processes one current row at a
time (ring control, sequencer, segment register, lanes, tracker, flow buffer,
packer).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Role
   * - feature ingest
     - ``ofe_ingest``
     - ``u_ingest``
     - stream input, header decode, configuration and status registers, SRAM
       writes
   * - centre predictor
     - ``ofe_center``
     - ``u_center``
     - gyro rates of the core, L2 centre of a row
   * - gyro capture
     - ``ofe_gyro_capture``
     - ``u_gyro``
     - fabric-domain sample register and toggle
   * - ring control
     - ``ofe_ring``
     - ``u_ring``
     - slot tags, row match, ring read addresses, write arbitration
   * - segment register
     - ``ofe_segment``
     - ``u_segment``
     - two 12-pixel previous-row segments, lane taps
   * - correlation lane
     - ``ofe_lane``
     - ``u_lane[i]``
     - eight signed 8 x 8 products and an adder tree
   * - best-match tracker
     - ``ofe_tracker``
     - ``u_tracker``
     - running best, neighbour costs, half-pixel steps
   * - level sequencer
     - ``ofe_sequencer``
     - ``u_sequencer``
     - row order, passes, pixel pairs, stall
   * - flow buffer
     - ``ofe_flow_buffer``
     - ``u_flow_buffer``
     - coarser flows of the last L2 and L1 rows
   * - flow packer
     - ``ofe_packer``
     - ``u_packer``
     - flow word, output FIFO, stream output

The wrappers ``ofe_sram_256x256``, ``ofe_sram_256x128``, ``ofe_clock_gate``
(ICG cell), ``ofe_sync`` (two-flop synchronizer) and ``ofe_reset_sync`` hold
every macro, clock gate and synchronizer. ``ofe_csel_adder`` is the
carry-select adder and ``ofe_sum_compare`` tests A + B = K without a carry
chain, both after "A Fast Fault Detection Circuit for Low-power Adders with
Timing Error Tolerance", sections 4.1 and 5.1. Their timing-speculation scheme
is not used, so every path meets static timing.

Work per pixel
~~~~~~~~~~~~~~

The block has eight lanes (``LANES`` = 8), one per dx. Pass q of a row covers
window row dy = q, so a pixel takes eight passes. A pass sweeps the row from
x = 0 to W - 1 at one pixel a cycle, and the partial result of each pixel
waits in a cost macro between passes. An unstalled row takes exactly 8 W
cycles. A frame of all three levels, 64,512 pixels, takes 516,096 cycles,
458.8 us at 1.125 GHz, 88.1% of the 520.8 us frame time of the 1,920 fps mode.
Six or seven lanes would need 11 or 10 cycles a pixel (121% and 110% of the
engine), and nine lanes still need eight passes, so eight is the count.

Pixels go in pairs (2j, 2j+1), which share one window centre at L1 and L0. The
ring and the current row are read once a pair, in the first cycle of the pair
(phase A). The second cycle (phase B) leaves the ring free for ingest writes.

The step in y needs the cost right above and right below the best in its own
column. The one below comes from the next pass's lanes. The one above belongs
to a row that an earlier pass has already finished, so a ninth product unit
recomputes it: pass q reads window rows q - 1 and q together (two adjacent
rows, one from each parity group, which uses all six ring macros), and the
ninth unit takes the row q - 1 feature at the column of pass q's best.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Content
   * - ``fakeram7_256x256``
     - 6
     - ``u_ring_mem[0..5]``
     - previous-frame ring, 12 rows of each level, 4 pixels a word
   * - ``fakeram_256x128``
     - 2
     - ``u_row_mem[0..1]``
     - current row, two buffers, 2 pixels (one beat) a word
   * - ``fakeram_256x128``
     - 2
     - ``u_cost_mem[0..1]``
     - per-pixel state between passes, one word a pixel

The ring macros form two parity groups (even and odd rows) of three column
banks (word index mod 3). Pixels c to c + 8, which a pair needs, always span
three consecutive words, one in each bank. Each level has six slots in each
parity group, and row r lives in slot (r >> 1) mod 6 of parity group r mod 2.

.. list-table::
   :header-rows: 1

   * - Level
     - Words a row
     - Words a bank
     - Six slots
     - First address
   * - L0
     - 64
     - 22
     - 132
     - 0
   * - L1
     - 32
     - 11
     - 66
     - 132
   * - L2
     - 16
     - 6
     - 36
     - 198

That is 234 of 256 words in each ring macro. Word w of a row in slot s of
level L lies in bank w mod 3 at address first(L) + s x (words a bank) + w / 3.

A cost macro word holds one pixel's state: the best cost and candidate, the x
step, the cost above the best, the y step or a flag that the cost below is
still due. Pass q reads one macro and writes the other. The state of the last
pixels of a pass is written while the next pass already reads that macro, so
those pixels pass through a bypass register instead.

The kit's fakeram models OR each write into the old word and start unknown, so
they can never overwrite a word. We use our own simulation model of both
macros under the wrappers and name it for sign-off (``rtl/models/``). It has
the LEF's pins, overwrites, gives the old word on a write and drives the output
unknown after a cycle without a read. That behaviour is an assumption about
the macro. Timing figures that rest on the macros' typical-only Liberty are
estimates.

Stall
~~~~~

The stall is raised when the output FIFO is nearly full, or when no row is
waiting and the pipeline has drained (24 cycles after the last pixel issued,
so that the last row's words reach the FIFO).
It is computed from registered state, registered once (``stall_q``), and holds
every pipeline register in the next cycle, mostly through the enables of the
pipeline clock gates. Nothing acts on a late stall. Each SRAM read path has a
skid register behind its capture register, which takes the word read in the
cycle that ``stall_q`` rose and is drained first on release. Chip enables are
gated by ``stall_q``, and nothing relies on a macro holding its output.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The front end and the engine meet at the row buffers, the ring and the status
flags. All signals are on ``clk_core`` and active high, and every output below
comes from a register unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``row_we``, ``row_buffer``, ``row_addr``, ``row_wdata``
     - ingest
     - 1, 1, 7, 128
     - write beat ``row_addr`` of the row buffer being filled
   * - ``row_push``
     - ingest
     - 1
     - a current row has ended; buffers are pushed 0, 1, 0, 1 after reset
   * - ``row_level``, ``row_frame``, ``row_number``, ``row_beats``
     - ingest
     - 2, 1, 8, 8
     - the pushed row, and how many beats it got (1 to W / 2)
   * - ``row_rows``, ``row_cx``, ``row_cy``, ``row_sof``
     - ingest
     - 6, 8, 2, 1
     - frame height N, L2 centre, first row of a frame; cx is signed and cy
       (-1 to 2) is sent as its two low bits, so 10 means +2
   * - ``row_done``
     - engine
     - 1
     - the oldest pushed buffer is free again
   * - ``ring_wr_req``, ``ring_wr_macro``, ``ring_wr_addr``, ``ring_wr_data``
     - ingest
     - 1, 3, 8, 256
     - write request to ring macro 0 to 5 (parity group x 3 + bank), held until
       acknowledged
   * - ``ring_wr_ack``
     - ring
     - 1
     - the write takes place at this edge (an AND of ``ring_wr_req`` and a
       registered grant)
   * - ``slot_level``, ``slot_frame``, ``slot_row``
     - ingest
     - 2, 1, 8
     - previous row that ingest wants to open, held stable
   * - ``slot_ok``
     - ring
     - 1
     - registered from the query of the cycle before: no waiting or running
       current row needs the slot's row or would see the new row; a row
       pushed in the cycle before the query is counted, so ingest never acts
       on an answer older than its own last push
   * - ``frame_start``
     - ingest
     - 1
     - a frame start is carried out; the ring drops every tag whose frame bit
       the new frame takes over
   * - ``frame_ok``
     - ring
     - 1
     - registered: no waiting or running current row carries the frame bit
       that the next frame will take
   * - ``slot_open``
     - ingest
     - 1
     - tag slot ``slot_row`` mod 12 with the query, no beats yet
   * - ``slot_close``, ``slot_beats``
     - ingest
     - 1, 8
     - the open previous row ended with this many beats
   * - ``missing_row``
     - engine
     - 1
     - a window row inside the frame was not in the ring

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``core_clk``
     - ``clk_core``
     - 0.8889 ns (1.125 GHz)
     - everything but the gyro capture
   * - ``fab_clk``
     - ``clk_fab``
     - 5.0 ns (200 MHz)
     - gyro sample register and toggle

The two clocks are asynchronous. Gyro data crosses by a toggle, which a two-flop
``ofe_sync`` brings into the core, and a 48-bit sample register that stays
unchanged for four fabric cycles after each toggle. The core loads the sample
one synchronized toggle later, well inside those four cycles (20 ns against at
most 4 core cycles, 3.6 ns), so the scheme needs no acknowledge. The fabric
reset is synchronized into the core by its own ``ofe_sync``. It reaches the
core within 3 core cycles, while a toggle change caused by that reset needs at
least two fabric cycles (10 ns) to get there, so the core always knows about
the reset first.

Each reset is synchronized on both edges by two plain flops in its own domain
(``ofe_reset_sync``), so every register in the block, the synchronizers
included, is an ordinary flop and can be scanned. The synchronizer first
closes the ports (``feat_ready`` and ``flow_valid`` low, gyro samples
ignored) and one cycle later resets the logic. On release the logic leaves
reset first and the ports open one cycle later. The minimum lengths in the
interface document cover the two synchronizer flops, the port cycle and the
logic cycle with margin. With ``test_mode`` high both reset outputs follow the
pin, so a tester controls them.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk 1.125 GHz, fab_clk 200 MHz
   * - shift
     - 1
     - 1
     - both clocks 100 MHz

Scan is full. Flops are swapped to the kit's scan flops after the floorplan and
stitched by location after a first placement into 16 chains, 15 on the core
clock and one on the fabric clock, each within one domain and none ending on a
synchronizer's first stage. The ASAP7 scan flop has no asynchronous reset and
only an inverted output, so every register resets synchronously. Clock gates
are ICG cells behind ``ofe_clock_gate``, with the test enable on
``test_mode``.

Timing plan
-----------

The core period is 888.9 ps. After 27 ps of uncertainty and a 5% late derate
on cells and wires, about 820 ps remain for clock to output, logic and setup.
The macros have only a typical Liberty view and are derated by 10% (a 218 ps
read becomes 240 ps). The lane path is cut into tap select, products, adder
tree levels and the compare, each its own stage. The current feature is
copied into one register per lane, since it drives all 64 multipliers. Flops
and clock buffers are LVT, SLVT cells stay under 28% of the cell count, and
hold is met at FF. The SRAM clock pins hang on the register tree with a
planned early arrival of about 40 ps against the flops that feed them, within
the 80 ps skew limit, to cut hold buffers on the 2,148 macro inputs.

Hold is repaired to the 8 ps hold uncertainty alone, with no margin on top.
The repairs before routing mend only the ends that miss, and pad none that
meet narrowly, because the padding allows for crosstalk, which sign-off does
not time. They use the kit's delay cells (HB1xp67 to HB4xp67), which are barred
from every other repair. The last stage of the layout repairs slew,
capacitance, setup and hold on parasitics extracted from the routed wires with
the kit's rules, and routes its changes incrementally. Its extraction is the
layout tool's own, which on the run-8 layout read hold at FF 4.1 ps better
than sign-off's extraction on the same paths (+0.1 ps against -4.0 ps, on
shift-register paths of the segment register). That stage therefore repairs
hold to 5 ps above the uncertainty, which covers the measured gap and no
more.

The stall is the one signal that reaches nearly every register. It is computed
from registers, registered once, and drives the enables of about a hundred
clock gates rather than thousands of flops, so it meets setup with no
multicycle or false-path exception.

Port budgets count from the mean clock arrival at the port registers: 400 ps
for the feature stream (the CNN's output registers sit at the west edge),
445 ps for the flow stream and status (the output formatter is across the
die) and 2.0 ns for the gyro inputs on the fabric clock.

Floorplan
---------

The outline is 3:2, wider than tall, and follows from 54% utilization over the
area that macros, their 2 um halos and the keep-out leave. The first synthesis
gave 9,824 um2 of cells, and scan flops add about 18% (measured on a
placement), so the cells need 9,824 x 1.18 / 0.54 = 21,467 um2. The ten macros
with halos take 26,961 um2. The keep-out is 12% of the outline, so the outline
is (21,467 + 26,961) / 0.88 = 55,033 um2, which on the row grid gives
288.576 x 192.240 um (3.001 : 2).

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um, lower left to upper right)
     - Orientation and pins
   * - TSV keep-out
     - (101.52, 105.84) to (187.06, 183.60), 85.5 x 77.8, 12.0% of the outline
     - placement and routing blockage on M1 to M9; its south edge in line with
       the north macros', 8.6 um channel to the north edge
   * - ``u_ring_mem[0]``, ``u_ring_mem[1]`` (even rows)
     - north-west corner, facing each other across a 16 um pin channel
     - MY (pins east), R0 (pins west)
   * - ``u_ring_mem[3]``, ``u_ring_mem[4]`` (odd rows)
     - north-east corner, the same way
     - MY, R0
   * - ``u_ring_mem[2]``, ``u_ring_mem[5]``
     - south row, on either side of the correlation core under the keep-out
     - MY (pins east, toward the core), R0 (pins west)
   * - ``u_row_mem[0]``, ``u_row_mem[1]``
     - south-west, on either side of ingest
     - MY, R0 (pins toward ingest)
   * - ``u_cost_mem[0]``, ``u_cost_mem[1]``
     - south-east, on either side of the tracker
     - MY, R0 (pins toward the tracker)

The correlation core sits south-centre under the keep-out, between the third
ring macro of each parity group, so no ring macro is cut off from it by the
keep-out. Every fakeram pin is on one vertical edge on M4, so each macro is
turned to face the logic that uses it. Two macro rows of 84 um and the channel
between them fill the 192 um height. Feature pins are on the west edge, flow
and status on the east edge, and gyro, clocks, resets and scan on the south
edge. Signals route on M2 to M7 (M1 holds the cell pins), and cross the macros
on M5 to M7, since the macros block M1 to M4. M8 and M9 carry power only.

The keep-out leaves three narrow channels: one to the north edge and two
between its south corners and the ring macros below them. Global placement
filled these with logic in the first layouts, and global routing then
overflowed there by up to 1,700 tracks, since every net between the north
macro pairs and the core has to pass one of them. Soft placement blockages now
keep cells out of all three, and out of a 3 um strip in front of each macro's
pin edge, while repair may still place buffers there. The keep-out's south
edge is in line with the south edge of the north macros, so the channel
between the two macro rows keeps its full height of 19.7 um (15.7 um between
halos) under the keep-out too.

Power grid
~~~~~~~~~~

The grid runs from the M1 rails through M5, M6 and M7 straps to M8 and M9
straps, with a strap ring around the keep-out and macro grids that reach the
SRAM supply pins. The top level feeds each rail through 16 um bump pads on a
40 um pitch, the two rails offset by 20 um and none over the keep-out, and
sign-off is given those pad footprints as sources (``scripts/power_sources.py``
writes them from the same settings). The static drop must stay within 2% of the
supply on each rail, with the macros counted at 3 mW (256x256) and 1.5 mW
(256x128).

RTL freeze
----------

The RTL was frozen once the first routed layouts had been through the whole
sign-off. Its last change before the freeze is the packer's reset of the flow
sideband bits (commit 182a768), which the four-state simulation called for.
A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and goes through the plan review table.
