Palmela-OFE release notes
=========================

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
