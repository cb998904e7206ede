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

Implementation
--------------

These cases came from a review of the first signed-off layouts (runs 4 and 5)
and of the scripts that judge them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - ``make signoff`` ran the command with a leading ``-``, so a sign-off
       run that ended FAIL still let the target pass.
     - high
     - Every step runs, each one's status is kept, and the target fails
       unless the command gives PASS and every own check passes. OPEN fails
       it too.
     - the summary logic was run with a stand-in command that fails, that
       prints FAIL and that prints OPEN; each failed the target
   * - I2
     - Utilization was measured only on the placed layout in CI. The final
       layout of run 5 stood at 59.4% of the free area (taps, tree, hold and
       repair cells counted), outside the 51 to 57% band.
     - medium
     - ``make signoff`` measures the final layout too. The hold cells that
       had filled the gap were cut at their cause (I3).
     - run 8 record
   * - I3
     - Hold repair could stack only plain buffers, since the ``*xp*`` pattern
       of the cell bar also bars the kit's delay cells, and it aimed 10 ps
       above the 8 ps uncertainty with no derivation. Run 5 carried 9,545 hold
       cells, 7,529 of them on functional paths.
     - medium
     - The delay cells are freed for hold repair alone, the margin is
       removed (the post-route stage times extracted wires), and the
       padding of ends that meet narrowly, which allows for crosstalk that
       sign-off does not time, is turned off.
     - run 8 record, hold cells by class
   * - I4
     - Detailed routing was started with 2,415 tracks of global-route
       overflow, most of it in the 12 um channel north of the keep-out, where
       global placement had put logic and the top of the clock tree.
     - medium
     - Soft placement blockages over the three channels round the keep-out
       and strips in front of the macro pin edges, and the keep-out moved
       4.32 um north so the middle channel keeps its height under it.
     - congestion maps of runs 5 and 8 in ``runs/``
   * - I5
     - 137 pins missed the 0.32 ns slew limit after routing, all on long nets
       of repair buffers that run round the keep-out. The flow had no repair
       after routing.
     - medium
     - A post-route stage repairs slew, capacitance and fanout, then setup
       and hold, on extracted parasitics, and routes its changes.
     - run 8 record
   * - I6
     - The chain tracer of the floorplan check followed only buffers and
       inverters by name, and reported two chains of run 5 broken at
       ``CKINVDCx16`` cells that repair had put on them.
     - low
     - A repeater is any one-input cell, its inversion read from the
       library. The tracer was seen to fail on a cut, a swapped and an
       inverted link.
     - ``tests/cases/broken_chain``
   * - I7
     - The README showed the routed layout, wires over everything, and named
       the SLVT figure a share of cells in a confusing way.
     - low
     - The README shows the placed layout (macros, keep-out, cell density and
       pin sides) at a small size, and the routed view stays in ``runs/``.
     - README

Release 1.0
-----------

These cases came from a review of release 1.0 (run 11) before the first
change to it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A Python bytecode file of the broken-chain case generator was in the
       repository, although ``.gitignore`` names ``__pycache__``.
     - low
     - The file is removed. It had been added before the ignore rule.
     - ``git ls-files`` lists no ``__pycache__``
   * - R2
     - Mutant 108 (the reset value of ``u_ingest.slot_close_q`` inverted)
       survives sign-off's release draw, and the claim that no input sequence
       shows it at a port rested on reasoning alone.
     - medium
     - A formal miter of two rings, the second with the mutant's close,
       proves all 24 ring outputs equal in every cycle from any start, by
       k-induction with two invariants (z3) and by PDR (ABC). The design is
       unchanged. Out-of-range tag selects (level 3) are modelled as reading
       0 in both copies, which the RTL leaves to synthesis.
     - ``make formal-slot-close``, with two broken variants that fail; bench
       notes, Known survivor
   * - R3
     - Sign-off's DRC checks a sample of the die's 580 windows of 10 um
       (116 a run, more often the dense ones), so most windows of the released
       layout had never been checked by the deck.
     - medium
     - Further draws with ``--seed`` on the 1.0 and 1.1 layouts, and
       ``scripts/drc_windows.py``, which finds each checked window from its
       clipped GDS, since the reports number windows only by their order.
       243 of 580 windows of 1.0 and 223 of 1.1 are now checked, all nine
       round the ECO among them, with no marker. The rest stay open.
     - run record ``r14_drc_windows.rst``

Release 1.2 clock gating
------------------------

These cases came from a review of the clock gating plan of release 1.2 (SRAM
clock gates on each chip enable, and gates on the register groups of the flow
buffer, ingest and packer that load rarely) before any RTL was written. Its
timing figures were taken on the release 1.1 sign-off layout. G2 was seen
again on the first 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The clock tree stage ranks the SRAM taps by a delay guess that has no
       term for the new gate (43 to 47 ps at SS) and its driver, so every
       trial lands about 60 ps late and the macro pin arrives after the flop
       mean. Hold at the macro inputs needs 50 ps and had 18.8 ps at FF
       (``u_ring_mem[2].u_macro/wd_in[204]``). The stage also takes the macro
       pin off its net, which is now the gate's output.
     - high
     - 1.2's clock tree stage takes the gate's clock pin off for the build,
       places the gate and a BUFx12f driver beside the macro pin, adds 45 ps
       for them to the guess and measures every trial at the macro pin.
     - own skew report (SRAM offsets at SS and FF), hold at FF, scan trace
       with ``--gated-macros``
   * - G2
     - Skew had 3.4 ps in hand at SS, and the latest pins were already behind
       gates. Some 200 more gated branches can end late. The first 1.2 layout
       gave 84.2 ps at SS, with the flops alone spread over 56.0 ps (latest
       ``u_segment.before_q`` 37.5 ps after the mean) and the SRAMs 19.0 to
       46.7 ps early.
     - high
     - The stage moves the SRAM target later wherever the latest flop would
       put a macro at 40 ps early over the limit, keeping 8 ps for the drift
       to the routed tree, and tries 12 taps for each macro instead of 5.
     - ``make check-skew`` on every 1.2 layout
   * - G3
     - Gating removes the enable mux in front of about 800 flops with short
       paths from other flops (``input_data_q`` to ``queue_data_q``,
       ``low_half_q`` to ``ring_wr_data_q``, the flow word to
       ``u_packer.entry_q``). Their hold slack at FF was 15 to 25 ps, 13 to
       20 ps of it in the mux.
     - medium
     - Hold repair covers them. The removed muxes free about 380 um2, far
       more than the delay cells take.
     - hold at FF in both modes, hold cell count and utilization in the run
       record
   * - G4
     - "Bit for bit as release 1.1" rests on the bench alone, because the
       equivalence run compares 1.2's RTL only with its own netlist. A wrong
       enable (one without ``~stall_q``, a decode slip on a rarely written
       entry) would go into both. The plan compared seven bits of
       ``write_x`` for level 2, where the register is indexed by
       ``write_x[5:0]``.
     - medium
     - A formal miter of each changed module against release 1.1's, with the
       gate modelled as its latch, and broken copies that must fail. The RTL
       decodes level 2 on ``write_x[5:0]``.
     - ``make formal-gating``
   * - G5
     - The SRAM model drives its output unknown after an edge without an
       access, which is how the bench showed that nothing relies on a macro
       holding its output (specification, Stall). Behind the gate the model
       sees no such edge, so a later change that reads a word a cycle late
       would pass with plausible data.
     - medium
     - The chip bench runs again with copies of the wrappers that clock the
       macro ungated, so that the model's unknown output reaches any late
       read. Wrappers whose read data are always unknown make it fail.
     - ``make unit-macro-hold``
   * - G6
     - With the test enable on ``test_mode`` every gate is open in capture,
       so the enable logic of the new gates (the 192 entry compares of the
       flow buffer, the queue and FIFO compares, the SRAM enables) is never
       observed by scan. In 1.1 that logic fed the enable muxes of scan flops.
     - low
     - Listed as a test weakness in the integration notes. The test enable
       stays on ``test_mode``, as for the gates of 1.0, so that shift and
       capture need no enable timing.
     - integration notes, Test (sign-off has no fault check)
   * - G7
     - The gate's setup (83 ps at SS for an x1 gate with a slow clock) is
       not in the plan's budget for the SRAM enables, which come from
       ``stall_q`` through about eight cells. The stall now reaches about
       three hundred gate enables, and the Timing plan spoke of a hundred.
     - low
     - The Timing plan and Memories sections of the specification are
       updated. Sign-off times the enable of every gate.
     - sign-off ``slack``, the stall path report on the 1.2 layout

Release 1.4 spare cells
-----------------------

These cases came from a review of the spare-cell plan of release 1.4 (groups
of spare cells added to release 1.3's routed database) before the layout
stage was written. The figures were taken on release 1.3's final layout and
its Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A group of simple gates alone cannot make the fixes that the design
       needs most. A counter or adder bit needs a sum, a compare needs an
       XOR and an AOI or OAI term, a selection needs a mux, which the kit
       lacks, and a changed short path needs a hold cell.
     - high
     - The mix follows release 1.3's most used functions, with a full adder,
       XOR and XNOR, the four AOI and OAI shapes, an AO22 with an inverter
       for selection, two of the kit's hold cells, a scan flop and both
       ties.
     - specification of the 1.4 copy, Spare cells; ``make check-spares``
       (count of each type)
   * - S2
     - Spares of regular Vt (the usual choice for low leakage) cannot stand
       in 1.3's paths. The flow bars every regular-Vt cell and every
       fractional drive, and at SS a regular-Vt NAND2 at 5.8 fF is about
       15 ps slower than the low-Vt one, against 10.4 ps of setup margin.
     - high
     - Every spare is low Vt at a drive that the flow allows. A group leaks
       about 28 nW at TT, 2.2 uW for all 79.
     - power in the 1.4 run record; ``make check-spares``
   * - S3
     - A plain 18 um grid puts five to seven groups into the three channels
       round the keep-out, which the floorplan keeps free with soft
       blockages since filling them once gave about 1,700 tracks of global
       routing overflow. Two would land in the mouth above
       ``u_ring_mem[5]``, which holds 168 of release 1.3's 355 overflow
       tracks. The detailed placer does not read soft blockages.
     - high
     - Group centres keep 1 um from every macro halo, pin-edge strip, the
       keep-out and every placement blockage, hard or soft, read from the
       database, and a centre that falls on one moves to the nearest free
       point, which for a channel is its end.
     - ``make check-spares`` (no spare in a halo, strip or blockage);
       global routing overflow in the 1.4 run record
   * - S4
     - A spare flop on a leaf of the core clock draws about 1 uW at 830 ps
       for its clock pin alone, about 2 uW with its branch, so 60 to 80 of
       them take 110 to 150 uW against the 78 uW between release 1.3's
       78.222 mW and the goal. They would also load leaves where hold at FF
       has 1.0 ps.
     - high
     - The flop's clock pin is tied low like its other inputs. A fix that
       uses it hangs it on a leaf then, and is timed with it.
     - sign-off ``power`` and ``clocks``; ``make check-spares`` (clock pin
       tied)
   * - S5
     - An open spare input floats, and a spare that a later repair or scan
       stitching picks up is no longer spare. Spares also need names that a
       change can find.
     - medium
     - Every input goes to one of the group's two tie nets, outputs stay
       open, spares and tie nets are ``dont_touch``, the scan flop's scan-in
       and scan-enable are tied, and every name starts with ``spare_`` and
       names its group.
     - ``make check-spares``, the scan trace with the spares listed
   * - S6
     - Hold at FF has 1.0 ps on release 1.3, and the layout tool's extraction
       reads hold at FF about 4 ps better than sign-off's. The new tie nets
       and any neighbour that the router moves change a few wires.
     - medium
     - The stage locks every cell of 1.3 and routes only what it must. The
       1.4 layout is timed on sign-off's parasitics at SS, TT and FF in both
       modes before the release run, and a miss is mended at its cause on
       the routed database.
     - sign-off ``slack``; the views' timing reports at TT

Release 1.4.1 metal-only fix
----------------------------

These cases came from a review of the plan of release 1.4.1 (the roll term's
pivot row from the ``ROWS`` register, made with release 1.4's spares) before
the patch was derived. The timing estimates were taken from the Liberty
tables and release 1.4's final layout; the Id is the plan's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The path from ``center_row_q`` to ``multiplier_one_q`` is single-cycle.
       A five-bit ripple of one FAx1 a group across five groups, about 84 um
       of carry wire, then the sign back north to the OR2 beside the row
       flops and south again through the load logic, estimates at about
       -120 ps at SS, and a metal-only change cannot upsize a cell.
     - high
     - The new path must keep +50 ps of setup at SS on the layout tool's
       timer at the stage and positive slack on sign-off's parasitics. The
       spares come from the groups along the path: the borrow chain of
       AOI21, OAI21, AOI22 and OAI22 cells and the northern sums in
       ``spare_g01_01`` beside the row flops, the other sums in
       ``spare_g01_00`` and ``spare_g00_00`` beside the multiplier.
     - the metal stage's path report (+151.5 ps, run 23's layout) and
       ``make metal-paths`` on sign-off's parasitics (+165.9 ps setup at SS,
       +62.9 ps hold at FF); sign-off ``slack`` (runs 23 and 25)
   * - R24
     - Sign-off allows twelve bench runs and the 1.3 copy already has
       twelve, so a separate crop run fails the design check of 1.4.1 and
       CI.
     - high
     - The crop cases join the configuration run, and the crop check names
       that run.
     - sign-off ``design`` and ``bench`` on 1.4.1 (run 24, CI step
       ``ci-signoff-metal``); ``make metal-crop-check`` (PASS on 1.4.1's RTL,
       FAIL on a flow word on 1.4's)
   * - R25
     - Two sign-off steps at once hold 35 to 39 GiB of the 47 GiB machine,
       and six releases' ``make signoff`` takes over four hours, which with
       the 1.4.1 work does not fit a session. Under make -j2 the 1.4.1 stage
       could also build 1.4 beside ``spare-gds``.
     - medium
     - ``make signoff`` rebuilds every layout, checks every earlier
       release's final DEF, netlist, configuration, SDCs and design file
       against ``signoff/released.sha256``, runs every release's own checks
       and the command on the newest release alone; ``make signoff-all``
       runs the command on every release. ``metal-gds`` waits for
       ``spare-gds``.
     - ``make released-check-test`` (a changed configuration file fails);
       the ``make signoff`` record in the README
   * - R26
     - The plan's list of pins to move was wrong: bit 1 reaches the load
       logic through an inverter into an AO332, bit 4 through an OA331
       beside the row flops, and the AO332 taken for the sign gives
       ``y >= 24`` into an OR2 there. The inverters on ``center_row_q`` also
       feed its own load muxes.
     - low
     - ``scripts/metal_patch.py`` derives the pins from the netlist (nine
       pins of six gates), cuts only the pins inside the multiplier's cone,
       leaves the inverters' inputs, and checks each rewired gate and the
       whole netlist against the resynthesized patched RTL.
     - sign-off ``equiv`` (runs 23 and 25); the crop cases on the final
       netlist (``make metal-gatesim-crop``)
