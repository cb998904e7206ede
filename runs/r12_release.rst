Run 11: release 1.0
===================

``make signoff THREADS=8`` ran on a fresh clone of commit cf0f57c with an
empty build folder and an empty HOME, from 09:32 to 10:31 (59 minutes). Then
``signoff run signoff/palmela_ofe.toml --release`` ran on the same checkout
and build folder, from 10:31 to 10:59 (28 minutes). Both ended in SIGNOFF
PASS.

The layout repeated runs 9 and 10: the final netlist (``8_finish.v``, sha256
6ed47c5c...) and the routed DEF (``8_finish.def``, 813a0248...) are byte for
byte those of run 10. The GDS has the same length, and its 1,254 differing
bytes all lie in the date fields of the library and structure headers (209
records).

``make signoff``
----------------

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: control: set aside by rule, without proof, and redrawn: 108. ...
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=100.21 period_ns=0.8889 setup_slack_ns=0.008354 hold_slack_ns=0.001353 ...
    SIGNOFF PASS palmela_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff-run   PASS  verdict PASS, exit 0
    check-skew    PASS  exit 0      76.6 ps at slow, limit 80
    check-vt-mix  PASS  exit 0      SLVT 8.6% of 73,905 cells, limit 28%
    check-final   PASS  exit 0      utilization 56.2% of 21,863 um2, band 51 to 57
    scan-trace    PASS  exit 0      16 chains, 17,280 scan flops
    scan-sim      PASS  exit 0      16 chains shift on the final netlist
    xcheck        PASS  exit 0
    0 of 7 steps failed

``signoff run --release``
-------------------------

.. code-block:: text

    signoff 1.6d: palmela_ofe (block, asap7)
    PASS  mutants      2 of 2 items passed, 396 s
            note: all: set aside by rule, without proof, and redrawn: 14, 19. ...
            note: survivor 108 (control): rtl/ofe_ingest.v:646: bit 0 of a constant
                  inverted in 'if (reset) begin', in the logic of u_ingest.slot_close_q
    PASS  electrical   13 of 13 items passed, 579 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 730 s
    PASS  gatesim      22 of 22 items passed, 1101 s
    PASS  routing      6 of 6 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1607 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1715 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_pixel_l0=8 bench_cycles_per_pixel_l1=8 bench_cycles_per_pixel_l2=8
             synth_cells=62302 die_area_um2=55476 cell_area_um2=12124 power_mw=100.21
             period_ns=0.8889 setup_slack_ns=0.008354 hold_slack_ns=0.001353
    SIGNOFF PASS palmela_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's report holds ``"release": true`` and ``"verdict": "PASS"``,
with nothing left unrun. Its figures are those of runs 9 and 10: setup
+8.4 ps at SS, hold +1.4 ps at FF (func and shift), IR drop 1.05% (7.4 mV),
power 100.2 mW at TT, 0 router violations, 0 DRC violations in the sampled
windows, 2 mutant checks passed with 95% of the control mutants caught.

Two differences from the ordinary run:

- Mutant 108 stays a survivor. The ordinary run set it aside by rule (it
  changes only reads that no output uses) and drew another. The mutant makes
  ``slot_close_q`` reset to 1, so that during reset and in the first cycle
  after it the ring writes a stale beat count into ``tag_beats_q`` at the
  last opened index. That entry is read only through a hit, which needs its
  ``tag_valid_q`` bit; reset clears every valid bit, and a bit is set only by
  a slot open, which writes 0 into the same entry in the same cycle. By that
  reasoning no input sequence after a reset shows the mutant at a port, so no
  bench can catch it; this was not proved by a tool. The bars (14 of 20
  control mutants) are met with 19.
- DRC still ran the deck on 116 of the 580 windows at a release; the other
  464 windows were not checked by sign-off. The router reports no violation
  on the whole layout.
