Palmela-OFE release notes
=========================

Release 1.4.1
-------------

Release 1.4.1 fixes the roll term of the L2 window centre for cropped
frames. The centre took its roll term as ``rz * GAIN_ROLL * (y - 24)``, with
24 the middle of a full 48-row L2 frame, so with ``ROWS`` below 48 (the
2,048 fps mode's centred crop) every row was taken about ``24 - ROWS / 2``
rows off the optical axis: 8 rows at ``ROWS`` = 32, 16 pixels of centre with
``GAIN_ROLL`` = 1024 and ``rz`` = 8. Release 1.4.1 pivots on
``floor(ROWS / 2)``, with ``ROWS`` the frame register that applies to the
row's first beat, as for the gains. At ``ROWS`` = 48 its function is 1.4's
exactly. Ports, pins, registers, clocks, constraints, configuration
addresses and every target are 1.4's.

It is a metal-only change on release 1.4's final database: 20 of 1.4's
spare cells and nine pins of 1.4's gates are rewired, 20 nets are new and 28
of 1.4's are routed again, and every cell of 1.4, fill included, stays where
it was. Twelve masks changed, V1 to M7; M1, the base layers and the power
layers V7 to M9 are 1.4's. The new paths keep +165.9 ps of setup at SS and
+62.9 ps of hold at FF on sign-off's parasitics, and the block's figures are
1.4's: setup +10.35 ps at SS, hold +1.03 ps at FF, power 78.229 mW at TT on
the workload at 830 ps. See ``runs/r18_metal_1v4v1.rst``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, model, bench cases and specification of 1.4.1, as patches to
       1.3's copy (which 1.4 keeps)
     - ``metal/*.patch``; ``make metal-src`` writes ``build/metal/src``
   * - patch of the netlist: the spares and the pins they drive
     - ``metal/plan.json``, ``scripts/metal_patch.py``
   * - layout: the metal stage and the finish on 1.4's final database
     - ``flow/metal/``, ``metal/layout.mk``, in ``build/metal``
   * - crop check, centre proof, mask list, spare check and inventory
     - ``metal/checks.mk``, ``tests/formal/center_pivot.*``,
       ``scripts/mask_diff.py`` and ``metal/masks.mk``,
       ``metal/checks_spares.mk`` and ``metal/inventory.tsv``
   * - hand-off views of the 1.4.1 layout
     - ``make metal-views``, in ``build/metal/pnr/views``
   * - sign-off configuration, frozen against 1.4's final DEF with
       ``base_layers`` and the unchanged layers, with the period, power and
       size goals
     - ``signoff/palmela_ofe_metal.toml``

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.4 stand. The AO332 that gave ``y >= 24`` stays on the layout,
inputs connected, and drives nothing. Group ``spare_g01_01``, beside the row
registers, has 7 spares left. The gyro run of the bench sends one-row frames,
whose pivot is now row 0, so it no longer checks ``rz`` there; the workload,
rounding, stall and configuration runs still do.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells, so that a later fix of the
function can be made in the metal masks alone. The RTL, constraints, clocks,
outline, pins, placement and clock tree are those of 1.3, and so is every
target. The spare stage adds 79 groups of 22 cells (20 low-Vt spares, a
tie-high and a tie-low cell) to 1.3's routed database after its post-route
repair, with every 1.3 cell locked, ties every spare input, clock pin of the
spare flop included, routes the 158 tie nets and runs 1.3's fill and finish. The router
changed the wires of 199 of 1.3's nets round the groups. The groups take
198.1 um2 and bring utilization from 54.9% to 55.8%.

Figures of the 1.4 layout (run 21): setup +10.35 ps at SS, hold +1.03 ps at
FF, skew 62.1 ps at SS and 40.2 ps at FF, power 78.228 mW at TT on the
workload at 830 ps, 13.2% SLVT cells. The release run (run 22) gave
SIGNOFF PASS (30 passed, release true). See ``runs/r17_spare_1v4.rst``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - spare-cell plan (mix, amount, places, ties), as a patch to 1.3's
       specification
     - ``spare/spec.patch``, ``spare/plan.json``; ``make spare-spec`` writes
       ``build/spare/doc/specification.rst``
   * - layout: the group placer, the spare stage and the finish
     - ``scripts/spare_plan.py``, ``flow/spare/``, ``spare/layout.mk``, in
       ``build/spare``
   * - spare check and inventory
     - ``scripts/check_spares.py``, ``scripts/spare_inventory.py``,
       ``spare/checks.mk``, ``spare/inventory.tsv``
   * - hand-off views of the 1.4 layout
     - ``make spare-views``, in ``build/spare/pnr/views``
   * - sign-off configuration, frozen against 1.3's final DEF, with the
       period, power and size goals
     - ``signoff/palmela_ofe_spare.toml``

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.3 stand. 85 registers that 1.3 placed inside the channels and
pin-edge strips are up to 50.8 um from a group. The spare flop is in no scan
chain, so a fix that uses it loses scan test of that bit unless it is put
into a chain. Global routing of the 1.4 database afresh gives 468 tracks of
overflow against 434 for 1.3's, most of the difference in the channel above
``u_ring_mem[5]``. Detailed routing is clean.

Release 1.3
-----------

Release 1.3 is a speed grade of release 1.2: the same RTL, closed at
1,200 MHz (833.3 ps) for the sensor's 2,048 fps mode, where a frame takes
88.1% of the engine at eight cycles a pixel, as the 1,920 fps mode does at
1.125 GHz. The flow words, cycles a pixel, stall behaviour, ports, pins,
outline, macro places, power grid, resets, configuration packets and scan
shift are those of 1.2, cycle for cycle at every port. Only the core clock
changes. The port budgets are absolute, so the block's share of each core
port path is 55.6 ps shorter, and the crossing and reset bounds follow the
period (half and one core period).

The layout is built anew from 1.2's sources with release 1.3's constraints
(``constraints/speed/``). One stage is new: the clock tree stage copies each
register clock gate whose flops lie on both sides of the keep-out, so that
no gated clock wire runs round it. Without the copies the skew at SS was
160 ps against the 80 ps limit. Figures of the 1.3 layout (run 19): setup
+10.4 ps at SS, hold +1.0 ps at FF, skew 62.1 ps at SS and 40.2 ps at FF,
power 78.2 mW at TT on the workload at 830 ps, 13.5% SLVT cells, 54.9%
utilization, static drop 0.81%. The release run (run 20) gave SIGNOFF PASS.
See ``runs/r16_speed_1v3.rst``.

Every bench run of 1.3 runs the core clock at 830 ps, since the locked
bench's gyro run cannot reach all its phase bins at 833.3 ps (the
specification of the 1.3 copy, Release 1.3). Power is measured there too,
and the goal of 80 mW holds when sign-off's figure, which counts the macros
at their 1.125 GHz estimates, is at most 78.3 mW.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - specification of the speed grade, as a patch to 1.2's copy
     - ``speed/spec.patch``, applied by ``make speed-src`` to
       ``build/speed/src``
   * - constraints at 833.3 ps, by mode
     - ``constraints/speed/``
   * - layout: 1.2's floorplan stage, the clock tree stage with gate copies
     - ``flow/speed/``, ``speed/layout.mk``, in ``build/speed``
   * - hand-off views of the 1.3 layout
     - ``make views`` (with those of 1.0 to 1.2), in
       ``build/speed/pnr/views``
   * - sign-off configuration, with the frozen abstract of 1.2 and the
       period and power goals
     - ``signoff/palmela_ofe_speed.toml``

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.2 stand. Margins are thin: hold has 1.0 ps at FF and power
0.08 mW under its goal. The SRAM power is an estimate, and at 830 ps the
estimates are 25.7 mW, not the 24.0 mW that sign-off adds.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 bit for bit and draws less
power: 74.3 mW at TT on the workload, against 100.2 mW. The flow words,
cycles a pixel, stall behaviour, ports, pins, resets, configuration packets
and scan shift are those of 1.1.

Each SRAM wrapper clocks its macro through a clock gate enabled by the
macro's own chip enable, so a macro sees a clock edge only when it is
accessed. The macros' Liberty charges 1.345 pJ for every edge of the clock
pin, whether the chip enable is high or not, which had cost 30.3 mW. The
registers that the workload clocks far more often than it loads them get
gates too: one for each entry of the flow buffer's two rows (192 gates), the
ingest queue entries, row write, low half and ring write registers (6 gates)
and the packer's FIFO entries (8 gates). Every gate is open while
``test_mode`` is high.

The layout is built anew from the gated RTL by the flow of 1.0, inside the
outline, keep-out, macro places, pins and power grid of 1.1. The SRAM gates
sit beside each macro's clock pin and drive it through a BUFx12f, and hang on
the register tree so that the macro pins still arrive ahead of the flops
(22 to 50 ps at SS). Figures of the 1.2 layout: setup +31.3 ps at SS, hold
+2.8 ps at FF, clock skew 75.8 ps at SS, IR drop 0.94% of VDD, 8.000 cycles a
pixel at each level, 54.8% utilization, SLVT 7.1% of the cells. Runs 14 to 17
in the run record ``r15_gating_1v2.rst`` give the figures before and after.

The release is built by ``make signoff`` from a clean checkout, which
rebuilds and signs off releases 1.0, 1.1 and 1.2, and then by ``signoff run
signoff/palmela_ofe_gating.toml --release``, which gave SIGNOFF PASS on run
17. That run's ``make signoff`` did not complete for 1.0 and 1.1 (run record).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - changes to the RTL and specification, as patches to 1.1's copy
     - ``gating/``, applied by ``make gating-src`` to ``build/gating/src``
   * - layout: floorplan pins from 1.0, SRAM gates on the register tree
     - ``flow/gating/``, ``gating/layout.mk``, in ``build/gating``
   * - unit tests of the SRAM clock gates, formal check of the register gating
       against 1.1
     - ``tests/unit/macro_gate.mk``, ``tests/formal/gating.sby``
   * - hand-off views of the 1.2 layout
     - ``make views`` (with those of 1.0 and 1.1), in
       ``build/gating/pnr/views``
   * - sign-off configuration, with the frozen abstract of 1.1 and the power
       goal
     - ``signoff/palmela_ofe_gating.toml``

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.1 stand. The enable logic of the new gates is not observed by scan
test, because the gates are open in capture (integration notes, Release 1.2).
The SRAM power is still an estimate, since the macros have a typical view
only and sign-off adds its fixed 24 mW for them.

Release 1.1
-----------

Release 1.1 rounds the L2 window centre to the nearest pixel,
``cx = clamp((sx + 2048) >>> 12, -128, 127)`` and
``cy = clamp((sy + 2048) >>> 12, -1, 2)``, where release 1.0 took the floor,
``sx >>> 12`` and ``sy >>> 12``. The search window then reaches at least 2.5
pixels ahead of the predicted motion and 3.5 behind it, against as little as
2 ahead in 1.0. Nothing else changes: the L1 and L0 centres, costs, ties,
steps, the flow word, the ports, the outline, the pins and the throughput are
those of 1.0.

The change is an ECO on release 1.0's routed database. A new register,
``u_center.round_x_q``, keeps bit 11 of sx, which the x phase shifts out, and
the new clamp logic of ``cx_q`` and ``cy_q`` takes the place of the old. The
ECO added 110 cells (the register, on scan chain 1, and 109 gates), removed
25 gates and moved none; the clock tree gained the one register as a sink.
See the run record of run 12.

The release is built by ``make signoff`` from a clean checkout, which
rebuilds release 1.0 and the ECO on it and signs off both, and then by
``signoff run signoff/palmela_ofe_eco.toml --release``. Figures of the ECO
layout: setup +5.7 ps at SS (the same input path as 1.0, whose budget
reference moved by 2.7 ps), hold +1.4 ps at FF, clock skew 76.6 ps, 100.2 mW
at TT, 8.000 cycles a pixel at each level, 56.3% utilization.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - changes to RTL, model, specification and bench, as patches to 1.0
     - ``eco/``, applied by ``make eco-src`` to ``build/eco/src``
   * - ECO scripts: patch of the routed netlist, placement and routing of the
       new cells, repair and finish
     - ``scripts/eco_patch.py``, ``flow/eco/``, ``eco/layout.mk``
   * - hand-off views of the ECO layout
     - ``make views`` (with those of 1.0), in ``build/eco/pnr/views``
   * - sign-off configuration with the frozen table and the ECO's goals
     - ``signoff/palmela_ofe_eco.toml``

Known limitations
~~~~~~~~~~~~~~~~~

Those of 1.0 stand. Mutant 108 is now proved harmless by a formal check of
the ring (``make formal-slot-close``), which sign-off does not read, so it
still counts as a survivor there. Sign-off's sampled DRC has not yet reached
every window of either layout (run record ``r14_drc_windows.rst``).


Release 1.0
-----------

Palmela-OFE 1.0 is the first hand-off of the block to chip integration: one
flat ASAP7 layout of ``palmela_ofe`` at 1.125 GHz on ``core_clk`` and 200 MHz
on ``fab_clk``, with eight correlation lanes, a ninth product unit for the
vertical step and ten SRAM macros in the 288.576 x 192.240 um outline frozen at
RTL freeze.

The release is built by ``make signoff`` from a clean checkout, which
rebuilds synthesis, every layout stage and the GDS, runs the whole sign-off
and the project's own checks, and then by ``signoff run
signoff/palmela_ofe.toml --release``. Release 1.0 is run 11, on commit
cf0f57c: both gave SIGNOFF PASS, every own check passed, and nothing is
pending. Its layout is byte for byte that of runs 9 and 10. Figures: setup
+8.4 ps at SS, hold +1.4 ps at FF, no slew or capacitance miss, IR drop
1.05% of VDD, 100.2 mW at TT on the workload, 8.000 cycles a pixel at each
pyramid level, 56.2% utilization, clock skew 76.6 ps at SS.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, reference model, testbench and vectors
     - ``rtl/``, ``model/``, ``tb/``, ``tests/``
   * - constraints by mode (functional, scan shift) and for the layout
     - ``constraints/``
   * - synthesis, floorplan, power grid, scan, placement, clock tree, routing,
       post-route repair and finish scripts
     - ``tools/``, ``flow/``
   * - hand-off views: GDS, abstract LEF, netlist, SPEF (SS, TT, FF), SDC of
       both modes, Liberty at SS and FF, timing reports
     - ``make views``, from the final layout
   * - integration notes
     - Palmela-OFE integration notes
   * - sign-off configuration, locked limits, pending list
     - ``signoff/``

Changes since the first routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The keep-out sits 4.32 um further north, its south edge in line with the
  north macros, and soft placement blockages keep cells out of the channels
  round it and out of a strip in front of each macro's pin edge. Global-route
  overflow fell from 2,415 to 30 tracks.
- Hold is repaired with the kit's delay cells, to the 8 ps uncertainty before
  routing and 5 ps above it after routing. The block holds about 2,500 hold
  cells, against 9,545 in the first signed-off layouts.
- A post-route repair stage on extracted parasitics closes slew, capacitance,
  setup and hold after detailed routing.
- The bench prints the throughput of each pyramid level, and its workload run
  lasts about 100,000 core cycles with stalls on both streams.
- ``make signoff`` fails unless the sign-off verdict is PASS and every own
  check passes.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM macros have one typical Liberty view, used at every corner with a
  10% derate, so every timing figure on an SRAM path and the power figure are
  estimates.
- Global routing ends with 30 tracks of overflow, one at each of 30 gcell
  edges at three macro pin columns and the keep-out's south corners. Detailed
  routing ends with no violation.
- Hold at FF has about 1.4 ps in hand and the core clock skew about 3 ps under
  its 80 ps limit with the final wires. The layout tool's extraction reads hold
  about 4 ps better than sign-off's, which the post-route hold margin covers.
- Mutant 108 (the reset value of ``u_ingest.slot_close_q`` inverted)
  survives at the release run. By reasoning, not by a tool's proof, it
  changes no port after a reset, since the ring tag entry it writes is
  cleared before it can be read; 19 of 20 control mutants were caught.
- Sign-off's DRC ran its deck on 116 of the die's 580 windows at the release
  too. The router reports no violation on the whole layout.
- The Liberty models were checked against flat timing at eight ports only.
  Scan capture is not constrained or timed.
