Plan review
===========

The plan was reviewed before design work by working concrete cases through it
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards). A second
round of cases came from a later reading of the plan and the requirements.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cost macro is read every cycle. If ``stall_q`` rises while a read
       is in flight, the capture register later loads the next pixel's word
       over the held one, and every later state word of the pass meets the
       costs of the pixel before it. The row buffer and ring reads fail alike.
     - high
     - A skid register behind each SRAM capture register takes the word read
       in the cycle that ``stall_q`` rose and is drained first on release.
       Chip enables are gated by ``stall_q``.
     - bench run ``stalls`` (stalls at every offset within a pair, at pass,
       row and level boundaries), bit-exact
   * - R2
     - The kit's fakeram models OR each write into the old word and start
       unknown, so a reused ring slot or state word holds a mix of old and new
       data.
     - high
     - Our own model of both macros under the wrappers (overwrite, old word
       out on a write, output unknown after a cycle without a read), named
       for sign-off and stated as an assumption about the macro.
     - unit test of the model; every bench run uses it
   * - R3
     - A frame start that follows the last row with no gap ended the frame at
       once and dropped the rest of the last L0 rows.
     - high
     - A frame start takes effect in stream order. Rows received before it
       are processed, and ring tags carry a frame bit so the new frame's rows
       0 to 4 can enter free slots early.
     - bench run ``frames`` (back-to-back frames, frame start mid-frame)
   * - R4
     - One dropped last beat left a current row waiting forever for its
       window row, both row buffers filled and ``feat_ready`` stayed low.
     - medium
     - A row ends at its last beat, its W / 2-th beat, or the next other
       beat. Missing pixels read as zero and set ``status_err[1]``. Current
       rows never wait for window rows (see S1).
     - bench run ``faults``
   * - R5
     - With synchronous resets a port could complete a transfer on the edge
       where reset takes hold, and the beat was lost.
     - medium
     - Replaced by the fix of S2: the ports close one cycle before the logic
       resets and open after it leaves reset.
     - bench run ``core_reset``
   * - R6
     - One feed point a bump cannot hold 2% static drop over the lane region,
       whose density is about twice the outline's average.
     - high
     - 16 um bump pads on a 40 um pitch for each rail, rails offset by 20 um,
       given to sign-off as pad footprints, a strap ring around the keep-out,
       and a grid over the core sized for its density.
     - ``signoff`` check ``ir``
   * - R7
     - Two macros of the drawn south row had their pin edge against the back
       of the next macro, with no room for hold buffers.
     - medium
     - Mirrored pairs facing their logic: row buffers on either side of
       ingest, cost macros on either side of the tracker.
     - floorplan check in CI (orientation and pin-edge channel)
   * - R8
     - About 2,148 macro inputs at five hold buffers each overran the cell
       budget.
     - medium
     - SRAM clock pins hang on the register tree with a planned early
       arrival, and the remaining hold buffers are a line of the estimate.
     - cell and hold buffer counts in the run records; hold at FF in
       ``signoff``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset in mid-frame the rows that follow need window rows
       lost in the reset, wait for them forever and fill both row buffers. A
       dropped frame start blocks the same way.
     - high
     - A current row is processed as soon as it has ended, and a window row
       that is not in the ring reads as zero and sets ``status_err[2]``.
       After a core reset, feature beats are discarded until a frame start.
     - bench runs ``core_reset`` and ``faults``
   * - S2
     - An asynchronous AND of ``feat_ready`` with the reset drops ready in
       the middle of a cycle, inside the source's setup window, and the
       source counts a beat that the block discards.
     - medium
     - Both edges of each reset are synchronized. The port registers clear
       first and the logic one cycle later. The minimum reset length covers
       these cycles.
     - bench run ``core_reset``; ``feat_ready`` and ``flow_valid`` are timed
       registers in ``signoff`` timing
   * - S3
     - A configuration write after a frame start took effect in a frame that
       depended on how long the engine was held up.
     - medium
     - A frame start copies the shadow registers into frame registers in
       stream order, and each current row carries what it needs (height and
       L2 centre) with it.
     - bench run ``config``
   * - S4
     - The gyro sample used for an L2 row depended on when the engine started
       it, so back-pressure moved the window.
     - medium
     - The rates are latched when the first beat of each L2 current row is
       taken, and the centre is computed then and carried with the row.
     - bench runs ``workload`` and ``gyro`` (random stalls, changing rates)
   * - S5
     - The step in y took the maximum cost of the rows above and below,
       which on diagonal texture gave a half-pixel step for an exact match.
     - medium
     - The step in y uses the true neighbours in the best's column. The one
       below comes from the next pass, the one above from a ninth product
       unit that reads the row above in the same pass.
     - model case with the failing numbers; every bench run
   * - S6
     - A reset of one domain could create a false gyro sample or reload an
       old one, depending on the toggle's state.
     - medium
     - The fabric reset is brought into the core ahead of the toggle, and
       while either domain is in reset the core tracks the toggle without
       loading data. Rates are held after a fabric reset and zero after a
       core reset.
     - bench runs ``fab_reset`` and ``reset_sweep``
