Run 12: release 1.1 ECO, rounded L2 centres
============================================

Release 1.1 changes one rule: the L2 window centre is ``(s + 2048) >>> 12``,
rounded to the nearest, where release 1.0 took ``s >>> 12`` (interface
document, Gyro prediction). The RTL, model, specification and bench changes
are patches in ``eco/``, applied by make to a copy of the sources in
``build/eco/src``. Release 1.0's sources and scripts are untouched, so ``make``
still rebuilds its database, and the ECO works on that routed database.

Run 12 is the first ECO layout, built by ``make eco-gds THREADS=8`` in the
working build folder on release 1.0's final database (the run-11 layout), and
signed off by ``signoff run signoff/palmela_ofe_eco.toml -j 6``. The scripts
are those of commit 11b1457.

The patch
---------

In ``ofe_center`` the x phase shifts bit 11 of sx out of ``low_q`` on its
last step, so a new register, ``round_x_q``, keeps the bit that ``low_q[1]``
drops. Bit 11 of sy is still in ``low_q[5]`` at the end of the y phase. The
clamps now take ``{accumulator, low} + round``, which needs no extra width
since both products stay below 2^35.

``scripts/eco_patch.py`` compares the resynthesized patched RTL with the
routed netlist. Random simulation found the new register, and z3 proved or
refuted each register input of ``u_center``, where random words almost never
reach the unsaturated clamp. Eleven inputs changed: ``cx_q[7:0]``,
``cy_q[1:0]`` and the new ``round_x_q``. Their new cones were copied in down
to registers, and every net of the cone that z3 proved equal to a net of the
layout was taken from the layout instead (64 nets, 3,187 queries).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - changed register inputs
     - 11 (10 changed, 1 new)
   * - cells added
     - 110: 109 gates (25 inverters, 11 AO32, 11 OR3, 9 OR2 and others) and
       one ``SDFHx1``
   * - cells removed
     - 25 gates of the old clamps' cones that nothing else read
   * - nets touched by the patch
     - 184
   * - new register on a scan chain
     - yes, chain 1, just before ``u_center.cx_q[0]``; the chain has 1,149
       flops, the others 1,148 or 1,149

The new register is a scan flop on the clock leaf of ``cx_q``. It takes the
place in the shortest core chain nearest to ``cx_q[0]``. With it the own scan
check still counts four plain flops, those of the reset synchronizers.

Layout
------

The first stage removes the fill, applies the edits by exact names, and starts
each new cell at the centre of the cells it connects to. With every cell of
the start locked, ``detailed_placement`` moved the new cells by 2.7 um at
most. The wires of 74 nets were removed, and the incremental global and
detailed routes closed from 35 violations to none in four iterations. The
post-route repair, with every start cell held under dont_touch, then worked
on the layout tool's extraction:

.. code-block:: text

    after the patch:  worst setup -11.2 ps at u_center.cx_q[2]/D (SS), no hold end within 5 ps
    repair:           2 new cells swapped to a faster Vt
    after repair:     WNS 0, worst setup +1.2 ps (u_ingest.input_data_q[62]/D), worst hold +5.1 ps

The finish stage put back 76,611 fill cells of the start in place, left out
123 where new cells now stand, and filled the gaps. The patch and its three
stages, with synthesis and the GDS, took 3 min 14 s, of which reading the
netlists and the proofs took about one and a half. The changed area, new
cells in green:

.. image:: eco_area_1v1.png

Sign-off
--------

.. code-block:: text

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 25 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv, rtl, slack, electrical, drc, lvs, mutants, coverage, gatesim ...
    PASS  goals        ... cells_added 110 (at most 130), cells_removed 25 (at most 25),
                       cells_resized 0 (at most 0), cells_moved 0 (at most 0),
                       nets_rerouted 239 (at most 370)
    SIGNOFF PASS palmela_ofe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals were set from the patch report before this run: the 110 cells and
25 removals of the patch, up to 20 repair buffers on top, no start cell
resized or moved, and twice the 184 touched nets for the neighbours that the
router moves. The router rerouted 239.

.. list-table:: Release 1.0 (run 11) against the ECO (run 12)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 ECO
   * - setup at SS, func
     - +8.354 ps
     - +5.689 ps
   * - hold at FF
     - +1.353 ps
     - +1.353 ps
   * - core clock skew, SS (own check)
     - 76.6 ps
     - 76.6 ps
   * - cell area
     - 12,124 um2
     - 12,132 um2
   * - utilization of the free area (own check)
     - 56.2%
     - 56.3%
   * - SLVT share (own check)
     - 8.6% of 73,905 cells
     - 8.6% of 73,990 cells
   * - power at TT, workload
     - 100.21 mW
     - 100.20 mW
   * - cycles a pixel, each level
     - 8.000
     - 8.000

The worst setup path is the same in both, ``feat_valid`` to
``u_ingest.input_data_q[62]``, with the same cells and the same data arrival
to 0.1 ps. Its 2.7 ps loss is the input budget, which follows the latest
clock of the port registers: that reference moved from 373.5 ps
(``u_tracker.token_line_q[123]``) to 376.2 ps (a capture register of
``u_segment``). Hold at FF and the skew are unchanged, so the thin margins of
1.0 are no thinner.

Function
--------

The patched copy has twelve bench runs; the new one, ``rounding``, plays 62
L2 rows with sx and sy just below, at and above each half of both signs and
around both clamps, then short rows back to back. ``make eco-rounding-check``
runs it on both releases' RTL against the patched model's vectors:

.. code-block:: text

    eco-rounding-check: patched RTL (build/eco/src/rtl/): BENCH PASS as due
      release: error: flow word 0: expected 00820000 (x 2, y 2, ...), seen 00000000 (x 0, y 0, ...)
    eco-rounding-check: release 1.0 RTL (rtl/): BENCH FAIL as due
    eco-rounding-check: PASS

Coverage reached 100% of lines and 99.5% of branches. 30 of 30 mutants and 19
of 20 control mutants were caught. The survivor is mutant 108 of release 1.0,
for which ``tests/formal`` now holds a proof (bench notes, Known survivor). A
first draw had one more survivor, ``level2_result`` stuck at 1 in ingest,
which the rounding run now catches with short L2 rows whose centres differ.

The own checks passed on the ECO layout: skew 76.6 ps, SLVT 8.6%, utilization
56.3%, the floorplan, the scan chain trace (16 chains, 17,281 scan flops), the
scan shift simulation of all 16 chains and the four-state simulation of the
patched RTL and the ECO netlist.

Run 13: release 1.1
-------------------

``make signoff THREADS=8`` ran on a fresh clone of commit 08d6dfb with an
empty build folder and an empty HOME, from 16:58, for 122 minutes, and exited
0. It rebuilt release 1.0 and the ECO on it and signed off both. Both layouts are byte for byte those of runs 11 and 12: the
routed DEF of 1.0 (sha256 813a0248...) and the ECO's DEF (ce5b7057...) and
netlist (c995f536...) are equal. The release 1.0 part:

.. code-block:: text

    SIGNOFF PASS palmela_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    formal-slot-close proof: PASS in 18 s
    formal-slot-close pdr: PASS in 75 s
    0 of 8 steps failed (signoff/palmela_ofe.toml)

The ECO part of the same ``make signoff``:

.. code-block:: text

    SIGNOFF PASS palmela_ofe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check-skew    PASS  exit 0      76.6 ps at slow, limit 80
    check-vt-mix  PASS  exit 0      SLVT 8.6% of 73,990 cells, limit 28%
    check-final   PASS  exit 0      utilization 56.3% of 21,863 um2, band 51 to 57
    scan-trace    PASS  exit 0      17,281 scan flops on 16 chains
    scan-sim      PASS  exit 0      16 chains shift on the ECO netlist
    xcheck        PASS  exit 0
    0 of 7 steps failed (signoff/palmela_ofe_eco.toml)

``signoff run signoff/palmela_ofe_eco.toml --release -j 6`` ran on the same
commit in the working build folder, whose ECO layout is the one above, from
16:59, for 62 minutes:

.. code-block:: text

    figures: ... power_mw=100.2 period_ns=0.8889 setup_slack_ns=0.005689 hold_slack_ns=0.001353 ...
    SIGNOFF PASS palmela_ofe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report says release: true with nothing unrun. Mutant 108 is again the one
survivor, 19 of 20 control mutants caught against a bar of 14.
