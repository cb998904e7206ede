Run 4: first routed layout through the whole sign-off
=====================================================

The first routed layout (detailed routing in 15.7 minutes with no router
violation) went through every check of the sign-off command. 23 checks
passed, among them setup and hold in functional mode at SS, TT and FF with
extracted parasitics, DRC, LVS, static IR drop, power, gate simulation of all
bench runs on the final netlist, the RTL and equivalence proofs and the mutant
draw.

.. code-block:: text

    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.3409 ns, rst_fab_n to u_center.u_fabric_reset_sync.stage1$_DFF_P_/D
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 106 pins over; worst u_segment.u_row_capture.u_gate_skid.u_icg/SE 1.643 ns (at most 0.32)
    FAIL  constrained  18 of 19 items passed
            fail port_hold: rst_core_n
    figures: setup_slack_ns=0.020529 power_mw=111.68 cell_area_um2=12851 synth_cells=62335

Causes and fixes:

- ``crossings``: the crossings had no entries yet. They are now listed: the
  gyro toggle as a synchronizer, the held sample as qualified by it, and each
  reset pin as a reset into its two-flop synchronizers.
- ``electrical``: ``test_mode`` reaches the test enable of every clock gate.
  Layout held it by case analysis, so repair never buffered the net, and its
  slew reached 1.6 ns. Layout now leaves it free, as it does ``scan_en``.
- ``slack`` in shift mode: the fabric reset also feeds a core-domain
  synchronizer, which the shift constraints timed as a synchronous path. It
  now has a crossing bound in shift mode too.
- ``constrained`` and ``sdc``: the reset pins had an input delay, which made
  them synchronous ports with their hold cut. They now have none, only bounds.
  The scan ports got a functional budget in the project configuration.
- ``record``: the first run had no row in ``runs/signoff.csv``.

The core clock skew check of the project (80 ps) failed on this layout at
152.7 ps (FF), because the clock wires to the north-east ring macros ran
150 um unbuffered (113 ps on one wire). The SRAM clock stage now lays a
repeater every 40 um, and the trials land every SRAM 27 to 43 ps before the
mean of the flops against the planned 40.
