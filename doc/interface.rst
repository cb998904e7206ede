Palmela-OFE interface
=====================

This document gives everything that can be seen at the ports of ``palmela_ofe``
and the rules that decide each output from the inputs. The result rules for a
single pixel are in the specification (section "Result rules"); the model in
``model/`` implements both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core_clk
     - core clock, 1.125 GHz
   * - ``clk_fab``
     - in
     - 1
     - fab_clk
     - fabric clock, 200 MHz, asynchronous to the core
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``feat_valid``
     - in
     - 1
     - core_clk
     - a feature beat is offered
   * - ``feat_ready``
     - out
     - 1
     - core_clk
     - the beat is taken at this edge if ``feat_valid`` is also high
   * - ``feat_data``
     - in
     - 128
     - core_clk
     - beat payload
   * - ``feat_hdr``
     - in
     - 16
     - core_clk
     - beat header
   * - ``flow_valid``
     - out
     - 1
     - core_clk
     - a flow word is offered
   * - ``flow_ready``
     - in
     - 1
     - core_clk
     - the word is taken at this edge if ``flow_valid`` is also high
   * - ``flow_data``
     - out
     - 32
     - core_clk
     - flow word
   * - ``flow_level``
     - out
     - 2
     - core_clk
     - pyramid level of the word (0 finest)
   * - ``flow_sof``
     - out
     - 1
     - core_clk
     - first word of a frame
   * - ``flow_eol``
     - out
     - 1
     - core_clk
     - last word of a row
   * - ``status_err``
     - out
     - 4
     - core_clk
     - sticky error flags
   * - ``gyro_valid``
     - in
     - 1
     - fab_clk
     - a gyro sample is offered (no ready)
   * - ``gyro_data``
     - in
     - 48
     - fab_clk
     - rates x [15:0], y [31:16], z [47:32], signed
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode (clock gates open, resets from the pins), 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs (15 core chains, chain 15 on the fabric clock)
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs

Both streams follow the usual valid/ready rule. A transfer happens at a rising
edge of ``clk_core`` where valid and ready are both high. Once valid is raised
it must stay high, with the payload unchanged, until the transfer. Ready may
rise and fall at any time, and its timing is never part of a result.

Pyramid levels
--------------

.. list-table::
   :header-rows: 1

   * - Level code
     - Name
     - Width W (pixels)
     - Height (rows)
     - Beats a row
   * - 0
     - L0
     - 256
     - 4 N
     - 128
   * - 1
     - L1
     - 128
     - 2 N
     - 64
   * - 2
     - L2
     - 64
     - N
     - 32

N is the ``ROWS`` register (48 after reset, so 192, 96 and 48 rows). Code 3 is
not a level.

Beat header
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:14]
     - type
     - 0 current features, 1 previous features, 2 configuration write, 3 frame start
   * - [13:12]
     - level
     - level code (types 0 and 1 only)
   * - [11]
     - last
     - last beat of the row (types 0 and 1 only)
   * - [10:8]
     - zero
     - must be 0
   * - [7:0]
     - row or address
     - row number (types 0 and 1) or register address (type 2)

Beat n of a row (counting from 0) carries pixels 2n in ``feat_data[63:0]`` and
2n+1 in ``feat_data[127:64]``. Channel c of a pixel is the signed byte at bits
[8c+7:8c] of its half. A configuration write carries its value in
``feat_data[15:0]``. Fields that a type does not use are ignored.

Flow word
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:22]
     - x
     - horizontal flow in half pixels, signed
   * - [21:16]
     - y
     - vertical flow in half pixels, signed
   * - [15:0]
     - peak
     - best correlation, arithmetic shift right by 3, signed

Every current row that the block receives gives exactly W flow words, for x = 0
to W - 1, in the order in which the current rows were received. ``flow_level``
is the row's level, ``flow_eol`` is set on x = W - 1, and ``flow_sof`` is set
on x = 0 of the first current row received after a frame start.

Configuration registers
-----------------------

Configuration writes go to shadow registers. A frame start copies the shadow
registers into the frame registers, which every later beat in the stream uses.
Both sets take the reset values below after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``GAIN_X``
     - 16, signed
     - 0
     - x offset per unit of y rate
   * - 0x01
     - ``GAIN_Y``
     - 16, signed
     - 0
     - y offset per unit of x rate
   * - 0x02
     - ``GAIN_ROLL``
     - 16, signed
     - 0
     - x offset per unit of z rate and row
   * - 0x03
     - ``ROWS``
     - 6
     - 48
     - L2 rows in a frame, 1 to 48
   * - 0xFF
     - ``STATUS_CLEAR``
     - 4
     - none
     - writing a 1 clears that ``status_err`` bit at once (not shadowed)

A write to another address, or of a ``ROWS`` value outside 1 to 48, is a
malformed beat.

Gyro prediction
---------------

The centre of every window of an L2 row comes from the gyro rates (rx, ry, rz)
that the core holds when the row's first beat is taken, and from the frame
registers that apply to that beat. For L2 row y::

    sx = ry * GAIN_X + rz * GAIN_ROLL * (y - 24)
    sy = rx * GAIN_Y
    cx = clamp(sx >>> 12, -128, 127)
    cy = clamp(sy >>> 12, -1, 2)

The products are exact and ``>>>`` is an arithmetic shift (rounding toward
minus infinity).

A gyro sample is taken at a rising edge of ``clk_fab`` where ``gyro_valid`` is
high, unless a sample was taken in one of the four edges before, in which case
it is dropped. The core holds the new rates from at most 4 fabric cycles plus 4
core cycles after the edge that took the sample. A row whose first beat is
taken before that edge keeps the old rates, and one whose first beat is taken
after that time uses the new ones. Between the two, either may apply, so a
source that needs a defined result keeps the first beat of an L2 current row out
of that window.

Stream order
------------

The source sends each frame as a frame start, the previous-frame rows 0 to 4 of
each level, and then, for each L2 row k in turn, the group of current rows L2
row k, L1 row 2k, L0 rows 4k and 4k+1, L1 row 2k+1, L0 rows 4k+2 and 4k+3.
Each current row y of a level comes right after previous-frame row y + 5 of the
same level, which is left out where y + 5 is past the last row. Configuration
writes may come anywhere. The block keeps to the rules below for any order, but
results are only useful in this one.

Processing rules
----------------

The block reads the stream beat by beat, in order. What each beat does, and
therefore every flow word, depends only on the beats and gyro samples before
it, never on the timing of ready, valid or the output.

1. **Synchronisation.** After a core reset the block takes and discards every
   current or previous feature beat, and sets ``status_err[3]``, until it has
   taken a frame start. Configuration writes are carried out as usual.
2. **Malformed beats.** A beat is dropped, and sets ``status_err[0]``, if its
   zero field is not 0, if it is a feature beat of level code 3 or of a row
   number not below the level's height, or if it is a configuration write
   that the register table above does not allow. A dropped beat changes
   nothing else and does not end the open row. This holds before the first
   frame start too, and sets only ``status_err[0]``.
3. **Rows.** A feature beat whose type, level and row equal those of the open
   row continues it. Any other well-formed beat ends the open row first, and a
   feature beat then opens a new row of its own type, level and row. A row also
   ends after its beat with ``last`` set or after its W / 2-th beat. A row that
   ends with fewer than W / 2 beats reads as zero in its missing pixels and
   sets ``status_err[1]``. A row number may repeat. The repeat is a new row.
4. **Previous-frame rows.** Previous row r of a level is stored in ring slot
   r mod 12 of that level and replaces whatever the slot held before.
5. **Current rows.** Each current row is processed once it has ended, and gives
   W flow words. It sees the previous rows exactly as they stood when its own
   first beat was taken. For a window row w, the features are zero if w < 0
   or w is not below the level's height (from the frame registers that applied
   to the row). Otherwise they are the previous row w of the same level and
   frame, if slot w mod 12 holds it, and zero if it does not, in which case
   ``status_err[2]`` is set.
6. **Frame start.** A frame start ends the open row, copies the shadow
   registers into the frame registers, and starts a new frame. Previous rows
   that follow belong to the new frame, and the rows of every earlier frame
   are gone from the ring for the new frame's current rows. Current rows
   received before it are processed and sent as usual.
7. **Centres below L2.** The centre of pixels 2j and 2j+1 of an L1 or L0 row is
   taken from flow word j of the last row of the next coarser level that the
   block processed before this row: cx = clamp(x, -128, 127) and
   cy = clamp(y, -1, 2). If no such row was processed since the core reset,
   the centre is (0, 0).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Ring slot
     - a previous row for a slot whose row a waiting or running current row
       y still needs, or a previous row that such a row would see (rows
       y - 5 to y + 5 of its level and frame, until that row is done)
     - ingest first takes up to 2 further feature beats or frame starts into
       its own queue; then ``feat_ready`` is held low until that current row
       is done, so the current row keeps the view of rule 5
   * - Ring macro
     - an engine read and an ingest write in one cycle
     - the read goes first and the write waits; order is free and no result
       depends on it
   * - Row buffer
     - a new current row while both row buffers hold rows
     - ingest first takes up to 2 further feature beats or frame starts into
       its own queue; then ``feat_ready`` is held low until the engine frees
       a buffer
   * - Cost macro
     - the last pixels of one pass written while the next pass reads
     - the engine keeps those pixels in a bypass register; not visible
   * - Shadow registers
     - a configuration write and a frame start
     - taken in stream order; a write after a frame start belongs to the
       next frame
   * - Frame registers
     - rows of the old frame still waiting when a frame start is taken
     - each row keeps the registers that applied to its first beat
   * - Ring tags
     - a frame start while a current row of the frame two back still waits
       (the ring tells frames apart by one bit)
     - ingest first takes up to 2 further feature beats or frame starts into
       its own queue; then ``feat_ready`` is held low until that row is done
   * - Status flags
     - ``STATUS_CLEAR`` and a flag raised by a row still waiting
     - order is free; a flag from a row received before the clear may be set
       after it

In these three cases the beats that ingest takes into its queue keep their
stream order, and configuration writes that end no row take no room in it and
are carried out meanwhile, so no result changes.

Apart from the cases in this table, ``feat_ready`` is low only during a core
reset, while a row buffer or ring slot is not yet free as above, for 28 cycles
after the first beat of an L2 current row while its centre is computed, for one
cycle after any other beat whose header reads type 0 and level 2 (so an L2
current row enters at one beat every two cycles), and while ingest's own queue
is full. Ingest carries out one beat a cycle, and its queue fills only where a
beat takes longer: one more cycle to open a current row, 3 to open a previous
row (the slot query), one to close a row, one more to close a previous row of
an odd number of beats, 2 for a frame start (the frame query), and one wherever
a ring write waits for an engine read (Ring macro). Each such cycle keeps
``feat_ready`` low for at most one cycle. With the engine idle and a beat
offered in every cycle, an L0 or L1 current row loses 2 cycles at its start
after a full row, a previous row loses 4 after a full current row, one-beat
previous rows back to back enter at one beat every 6 cycles, and frame starts
back to back at one every 3 cycles. So a beat that the table does not hold back
is always taken, even while ``flow_ready`` stays low.

Status flags
------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - a malformed beat was dropped
   * - 1
     - a row ended with missing pixels
   * - 2
     - a window row inside the frame was not in the ring
   * - 3
     - a feature beat was discarded while waiting for a frame start

The flags are sticky. A core reset clears them, and so does ``STATUS_CLEAR``.
Ingest decodes each beat in the cycle after the one that took it, so a flag
that a beat raises, and a clear that a ``STATUS_CLEAR`` write makes, show on
``status_err`` from the second rising edge after the edge that took the beat.
A flag that one beat both raises and clears, such as a ``STATUS_CLEAR`` write
that ends a short row, ends cleared. ``status_err[2]`` rises while the row's
passes run, before its last flow word.

Resets
------

Each reset is synchronized by two flops in its own domain, so a pulse shorter
than the minimum below has no defined effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - ingest, open and waiting rows, ring tags, engine, output FIFO, flow
       buffer, registers, status, the core's gyro rates (to zero)
     - nothing; the fabric keeps its sample, and a sample whose toggle reaches
       the core during the reset is not taken
   * - ``rst_fab_n``
     - 6 ``clk_fab`` cycles
     - the fabric sample register and toggle
     - the core keeps the rates it holds, and takes no sample because of the
       reset; a sample taken less than 2 ``clk_core`` cycles before
       ``rst_fab_n`` falls may be lost, and an earlier one is taken as usual

The ports close before the logic behind them resets and open after it is out
of reset. Within 3 ``clk_core`` cycles after ``rst_core_n`` falls,
``feat_ready`` and ``flow_valid`` are low, and they stay low until
``rst_core_n`` has risen. The core logic enters reset one cycle after they
fall. A beat taken in the cycles before the ports close is lost, as are the
words in the output FIFO, and ``status_err`` may show a flag of such a beat
until the logic enters reset. Within 8 ``clk_core`` cycles after ``rst_core_n``
rises, ``feat_ready`` is high, and a beat may be offered in any cycle. While
``rst_fab_n`` is low, and for up to 3 ``clk_fab`` cycles after it rises, gyro
samples are ignored.

Throughput
----------

A row of width W takes exactly 8 W cycles of the engine: eight passes, one
pixel a cycle, with no gap between passes or rows. A current row ends when its
beat with ``last`` set or its W / 2-th beat is taken, or else when the beat
that ends it (rule 3) is taken. When the next current row ends at least 28
cycles before a row's ``flow_eol`` (and, for an L2 row, its first beat is taken
at least 56 cycles before it), and ``flow_ready`` stays high, the last words of
the two rows (``flow_eol``) are exactly 8 W cycles apart, with W the later
row's width. The exception is a row that comes after a beat that waited for the
earlier row (Ring slot or Ring tags): the beats of the later row that do not
fit into ingest's queue are taken, and the row is pushed, only once the earlier
row is done. For a one-beat row this adds 12 cycles after two frame starts and
3 more for each further frame start, or 15 to 16 cycles after a waiting
previous row; a longer row adds the time that its other beats then take to
enter. With the engine idle and ``flow_ready`` high, the last word of a
one-beat row is taken 8 W + 29 cycles after its beat (8 W + 54 at L2, whose
centre comes first). The engine stops while the output FIFO is nearly full, or
while no row is waiting.
