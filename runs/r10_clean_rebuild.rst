Run 9: rebuild from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 1b3c9f7 with an empty build
folder and ``THREADS=8`` (the layout stages run at 12 threads whatever
``THREADS`` says). The clone was moved forward to c13bf3d before its sign-off
step started, which changed the pending list alone, so that the list was
empty. The layout stages repeated run 8 exactly up to detailed routing (the
same 30 tracks of overflow, no router violation, and the same figures at the
start of the post-route repair: -34.9 ps setup, -6.9 ps hold, 54 pins at a
limit). With the 5 ps post-route hold margin that stage ended at +1.1 ps
setup and +5.1 ps hold in its own extraction.

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  record       10 of 16 items passed
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
              bench_cycles_per_pixel_l0, bench_cycles_per_pixel_l1, bench_cycles_per_pixel_l2
            fail power_mw: 100.21, recorded as 109.94 (within 2.2)
    figures: setup_slack_ns=0.008354 hold_slack_ns=0.001353 power_mw=100.21 cell_area_um2=12124
    SIGNOFF FAIL palmela_ofe (not signed off): 28 passed; failed: record

    signoff-run   FAIL  verdict FAIL, exit 1
    check-skew    PASS  exit 0
    check-vt-mix  PASS  exit 0
    check-final   PASS  exit 0
    scan-trace    PASS  exit 0
    scan-sim      PASS  exit 0
    xcheck        PASS  exit 0

Every check of the design passed. ``electrical`` found no pin over a limit in
either mode at any corner: the worst slew at SS was 0.316 ns on
``_103563_/C1`` against 0.32, the worst load 12.3 fF on ``load_slew17304/Y``
against 23.0, and neither the Liberty nor the SDC sets a fanout limit. ``record`` compares the run's figures with
``runs/signoff.csv``, which still held run 5's and lacked the three per-level
throughput figures, so it failed as it should. The figures were then recorded
from this layout with ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 8
     - Run 9
   * - setup slack at SS (ps)
     - +23.2
     - +5.6
     - +8.4
   * - worst hold (ps)
     - -44.4 (shift, SS)
     - -4.0 (FF, 68 ends)
     - +1.4 (FF)
   * - slew misses at SS
     - 137
     - 0
     - 0
   * - global-route overflow (tracks)
     - 2,415
     - 30
     - 30
   * - hold cells
     - 9,545
     - 2,165
     - 2,535
   * - utilization, final layout
     - 59.4%
     - 56.1%
     - 56.2%
   * - static IR drop, VDD
     - 1.78%
     -
     - 1.05%
   * - power at TT (mW)
     - 109.9
     - 100.2
     - 100.2
   * - core clock skew at SS (ps)
     - 59.6
     -
     - 70.6 (placement estimates), 76.6 (final wires)

The setup limit at SS is the feature input: ``feat_valid`` to
``u_ingest.input_data_q[62]`` (+8.4 ps). The worst hold is at FF on the
segment register, ``u_segment.before_q[434]`` to ``u_segment.above10_q[306]``
(+1.4 ps). Run 8's figures for IR drop and skew were not taken, since its own
checks ran on a layout rebuilt after its sign-off had started.

The skew check read placement estimates on this run, because no SPEF lay
beside the final DEF. The finish stage now writes one (e29d00f), and the check
then reads 76.6 ps at SS and 42.3 ps at FF on a rebuild of the same flow whose netlist and routed DEF equal run 9's byte for byte, against 80 ps.
The 40 ps early arrival that the SRAM clock pins are given (35 to 54 ps before
the flop mean at SS) takes most of that spread: the flops alone spread 49.0 ps.
