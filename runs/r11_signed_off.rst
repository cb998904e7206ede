Run 10: signed off from a clean checkout
========================================

``make signoff THREADS=8`` ran on a fresh clone of commit 878f518 with an empty
build folder and an empty HOME. The layout repeated run 9 byte for byte (the
final netlist and the routed DEF of the post-route stage have the same
sha256), and the recorded figures of run 9 in ``runs/signoff.csv`` were met.

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    figures: setup_slack_ns=0.008354 hold_slack_ns=0.001353 power_mw=100.21 cell_area_um2=12124
    SIGNOFF PASS palmela_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff-run   PASS  verdict PASS, exit 0
    check-skew    PASS  exit 0      76.6 ps at SS with the final wires, limit 80
    check-vt-mix  PASS  exit 0      SLVT 8.6% of 73,905 cells, limit 28%
    check-final   PASS  exit 0      utilization 56.2% of 21,863 um2, band 51 to 57
    scan-trace    PASS  exit 0      16 chains, 17,280 flops
    scan-sim      PASS  exit 0      16 chains shift on the final netlist
    xcheck        PASS  exit 0
    0 of 7 steps failed

The release run (``signoff run signoff/palmela_ofe.toml --release``) was
started on the same checkout right after and stopped unfinished, so that this
work could land. No release result is claimed.

Sign-off's DRC ran its deck on a sample of the die's windows (116 of 580 on
run 9), as the command does outside a release; the routed layout has no
router violation.
