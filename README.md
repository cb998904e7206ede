# Palmela-OFE

Palmela-OFE is the gyro-assisted streaming optical-flow engine of a drone
camera's stacked image sensor. It takes feature maps of three pyramid levels
(256 x 192, 128 x 96 and 64 x 48 pixels, eight signed INT8 channels a pixel)
in rolling-shutter row order, correlates each pixel with an 8 x 8 window of
previous-frame features centred by gyro prediction at the coarsest level and by
the coarser result below it, and sends one 32-bit flow word a pixel (half-pixel
x and y, and the peak correlation). It is one flat ASAP7 block, `palmela_ofe`,
at 1.125 GHz with ten SRAM macros, at 1.2 GHz in release 1.3, with spare
cells for metal-only changes in release 1.4, and with the first such change,
the roll pivot of cropped frames, in release 1.4.1.

![placed layout: cell density in green, SRAM macros in blue, the TSV keep-out in purple, pins on the west, south and east edges](runs/layout_placed.png)

## Releases

| Release | Change | Built by | Sign-off configuration |
|---|---|---|---|
| 1.0 | L2 window centre `clamp(s >>> 12)`, the floor | the flow of `flow/` from the RTL in `rtl/` | `signoff/palmela_ofe.toml` |
| 1.1 | L2 window centre `clamp((s + 2048) >>> 12)`, rounded to the nearest | an ECO on the routed database of 1.0: patches in `eco/`, scripts in `flow/eco/` | `signoff/palmela_ofe_eco.toml` |
| 1.2 | function of 1.1, SRAM and register clock gating, 74.3 mW in place of 100.2 | the flow of `flow/` anew on 1.1's sources with the patches of `gating/`, two stages of its own in `flow/gating/` | `signoff/palmela_ofe_gating.toml` |
| 1.3 | RTL of 1.2 at 1,200 MHz (833.3 ps), for the 2,048 fps mode | the flow of `flow/` anew on 1.2's sources with the patch of `speed/` and the constraints of `constraints/speed/`, its clock tree stage in `flow/speed/` | `signoff/palmela_ofe_speed.toml` |
| 1.4 | 1.3 with 79 groups of spare cells, the base for metal-only changes | a stage on 1.3's routed database (`spare/`, `flow/spare/`, `scripts/spare_plan.py`), then 1.3's fill and finish | `signoff/palmela_ofe_spare.toml` |
| 1.4.1 | roll term pivoted on `floor(ROWS / 2)` in place of row 24, for cropped frames | a metal-only change on 1.4's final database with 20 of its spares (`metal/`, `flow/metal/`, `scripts/metal_patch.py`) | `signoff/palmela_ofe_metal.toml` |

Each release follows the one before, and nothing else of the block changed
(see `doc/release_notes.rst`). `make signoff` builds all six layouts, checks
that the final DEF and netlist of every earlier release, and the sign-off
configuration, SDCs and design file that its sign-off read, are those
released (`signoff/released.sha256`), runs every release's own checks, and
runs the sign-off command on the newest release (1.4.1). An earlier
release's sign-off stands on its release run (runs 11, 13, 17, 20 and 22):
inputs equal to those it was signed off with repeat that verdict, and a
change to any of them fails the released check. `make signoff-all` also runs
the command on every release, two at a time.

## Targets and results of release 1.0

Figures come from run 11, the release run in `runs/runs.rst`: `make signoff`
on a clean checkout of commit cf0f57c with an empty build folder, then
`signoff run signoff/palmela_ofe.toml --release` on the same checkout, both
ending in SIGNOFF PASS with every own check passing. Its layout is byte for
byte that of runs 9 and 10 (GDS apart from header dates). The routed view is
`runs/layout_routed.png`.

| Target | Limit | Measured (run 11, release, cf0f57c) | Source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.8889 ns | +8.4 ps setup at SS (+142 TT, +215 FF) | sign-off `slack`, extracted parasitics |
| hold at SS, TT and FF | 0 | +1.4 ps at FF, +8.2 TT, +12.1 SS, both modes | sign-off `slack` |
| slew, capacitance at SS | 0.32 ns, Liberty | 0 pins over (worst slew 0.316 ns) | sign-off `electrical` |
| static IR drop per rail | 2% | 1.05% VDD (7.4 mV), 0.79% VSS | sign-off `ir`, bump pads as sources |
| cycles per pixel, unstalled, each level | 8 | 8.000 at L0, L1 and L2 | bench workload run, 99,722 cycles |
| outline (frozen at RTL freeze) | 55,470 to 55,480 um2 | 55,476 um2 | sign-off `goals` |
| synthesized cells (planned placed: about 50,000) | 100,000 | 62,302 | sign-off `size` (synth_cells of run 11's release run, runs/r12_release.rst) |
| utilization over free area | 54% (51 to 57) | 56.2% of 21,863 um2 on the final layout | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 28% | 8.6% of 73,905 cells | `scripts/check_vt_mix.py` |
| core clock skew, SRAM pins included | 80 ps | 76.6 ps SS, 42.3 ps FF, final wires | `scripts/check_skew.tcl` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| scan: 16 chains, shift on the final netlist | pass | 16 chains traced and shifted | `scripts/check_floorplan.py`, `make scan-sim` |
| power at the workload | estimate | 100.2 mW at TT | sign-off `power` (typical SRAM view) |
| stall path (Result 1) | no exception, setup met | +369 ps in, +177 ps out at SS, no exception reaches it | `make stall-report`, run 9 (same layout) |
| workload on the final netlist (Result 2) | bit-exact, 8 cycles a pixel | BENCH PASS, 8.000 at each level | `make gatesim-final`, run 9 (same layout) |

## Results of release 1.1

Figures come from run 13, the release run of 1.1 (`runs/r13_eco_1v1.rst`):
`make signoff` on a clean checkout of commit 08d6dfb with an empty build
folder rebuilt release 1.0 and the ECO on it, and ended with SIGNOFF PASS for
both configurations (29 and 30 checks passed) and every own check passing on
both layouts; `signoff run signoff/palmela_ofe_eco.toml --release` on the same
commit and the same ECO layout gave SIGNOFF PASS too. The ECO layout is byte
for byte that of run 12, the first ECO run.

| Target | Limit | Measured (run 13, release 1.1, 08d6dfb) | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 0.8889 ns | +5.7 ps setup at SS (1.0: +8.4, same path, input budget reference 2.7 ps later) | sign-off `slack` |
| hold at SS, TT and FF | 0 | +1.4 ps at FF, both modes (as 1.0) | sign-off `slack` |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 110 cells added, 25 removed, 0 resized, 0 moved, 239 nets rerouted | sign-off `frozen`, `goals` |
| equivalence with the resynthesized patched RTL, RTL check | pass | pass | sign-off `equiv`, `rtl` |
| cycles per pixel, each level | 8 | 8.000 at L0, L1 and L2 | bench workload run |
| rounding run: patched RTL passes, 1.0 RTL fails | both | BENCH PASS and BENCH FAIL | `make eco-rounding-check`, on the run-13 checkout |
| core clock skew | 80 ps | 76.6 ps SS | `scripts/check_skew.tcl` |
| utilization, SLVT share | 51 to 57%, 28% | 56.3%, 8.6% of 73,990 cells | own checks |
| scan: 16 chains, shift | pass | pass, the new register on chain 1 | own checks |
| power at the workload | estimate | 100.2 mW at TT | sign-off `power` |

## Results of release 1.2

Figures come from run 17 (`runs/r15_gating_1v2.rst`): `make signoff` on a
clean checkout of commit 9b4b00a with an empty build folder, and `signoff run
signoff/palmela_ofe_gating.toml --release` on that build with the record of
5187b0a, which gave SIGNOFF PASS. The 1.2 layout is byte for byte that of run
16, and the 1.0 and 1.1 layouts are those of their releases.

| Target | Limit | Measured (run 17, release 1.2, 9b4b00a) | Source |
|---|---|---|---|
| power at the workload, TT | at most 80.0 mW (goal) | 74.3 mW (1.1: 100.2) | sign-off `power`, `goals` |
| core clock, SS, 5% OCV | 0.8889 ns | +31.3 ps setup at SS (1.1: +5.7) | sign-off `slack` |
| hold at SS, TT and FF | 0 | +2.8 ps at FF, +6.6 TT, +4.6 SS, both modes (1.1: +1.4 at FF) | sign-off `slack` |
| frozen against 1.1: ports, pins, pin order, outline | unchanged | unchanged | sign-off `frozen` |
| equivalence with the resynthesized RTL, RTL check | pass | pass | sign-off `equiv`, `rtl` |
| register gating against 1.1 | proved | three proofs by k-induction, three broken copies caught | `make formal-gating` |
| cycles per pixel, each level | 8 | 8.000 at L0, L1 and L2 | bench workload run |
| workload on the final netlist (Result 2) | bit-exact, 8 cycles a pixel | BENCH PASS, 8.000 at each level | `make gatesim-final` on the 1.2 netlist |
| stall path (Result 1) | no exception, setup met | +301.9 ps in, +136.1 ps out at SS, no exception reaches it | `make stall-report` on the 1.2 layout |
| core clock skew, SRAM pins included | 80 ps | 75.8 ps SS, 51.4 ps FF (1.1: 76.6, 42.3) | `scripts/check_skew.tcl` |
| SRAM clock pins | ahead of the flops | 22.3 to 49.7 ps ahead at SS, slew at most 29.9 ps (1.1: 35.0 to 54.2, 46.2) | `scripts/macro_clocks.tcl` |
| utilization, SLVT share | 51 to 57%, 28% | 54.8%, 7.1% of 68,176 cells (1.1: 56.3%, 8.6%) | own checks |
| static IR drop per rail | 2% | 0.94% VDD, 0.80% VSS | sign-off `ir` |
| scan: 16 chains, shift, gates | pass | 16 chains traced and shifted, all 297 gates open on `test_mode`, every macro clocked from a gate | own checks |
| SRAM clock gates | as specified | unit benches pass, three broken gates caught, no reliance on a held SRAM output | `make unit-macro-gate`, `unit-macro-gate-broken`, `unit-macro-hold` |

## Results of release 1.3

Figures come from run 19, the 1.3 layout (`runs/r16_speed_1v3.rst`), and
run 20, `signoff run signoff/palmela_ofe_speed.toml --release` on commit
5676011 with that layout, which gave SIGNOFF PASS (30 passed, release true).
A clean `make signoff` of 5676011 rebuilt the same layout byte for byte. Every bench run of 1.3 runs the core clock at
830 ps, within 1% of 833.3 ps, because the locked bench's gyro run cannot
reach all its phase bins at 833.3 ps; power is measured there too.

| Target | Limit | Measured (runs 19 and 20, release 1.3, 5676011) | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 0.8333 ns (goal period_ns at most 0.8334) | +10.4 ps setup at SS (1.2's layout at 833.3 ps: -23.3, 79 endpoints failing) | sign-off `slack`, `goals` |
| hold at SS, TT and FF, both modes | 0 | +1.0 ps at FF, +5.9 TT, +6.6 SS (1.2: +2.8 at FF) | sign-off `slack` |
| power at the workload, TT, at 830 ps | at most 78.3 mW (goal; 80 mW with the macros' estimates at 830 ps) | 78.2 mW, 79.9 mW with the scaled estimates (1.2: 74.3 at 888.9 ps) | sign-off `power`, `goals`; `scripts/power_parts.py` |
| frozen against 1.2: ports, pins, pin order, outline | unchanged | unchanged | sign-off `frozen` |
| equivalence with the synthesized netlist, RTL check | pass | pass (the 26 gate copies proved as enables) | sign-off `equiv`, `rtl` |
| cycles per pixel, each level | 8 | 8.000 at L0, L1 and L2 | bench workload run |
| workload on the final netlist (Result 2) | bit-exact, 8 cycles a pixel | BENCH PASS, 8.000 at each level, at 830 ps | `make gatesim-final` on the 1.3 netlist |
| stall path (Result 1) | no exception, setup met | +275.4 ps in, +105.7 ps out at SS at 833.3 ps, no exception reaches it | `make stall-report` on the 1.3 layout |
| core clock skew, SRAM pins included | 80 ps | 62.1 ps SS, 40.2 ps FF (1.2: 75.8, 51.4; 160.1 before the gate copies) | `scripts/check_skew.tcl` |
| SRAM clock pins | ahead of the flops | 12.0 to 42.0 ps ahead at SS, slew at most 29.4 ps | `scripts/macro_clocks.tcl` |
| utilization, SLVT share | 51 to 57%, 28% | 54.9%, 13.5% of 68,653 cells (1.2: 54.8%, 7.1%) | own checks |
| static IR drop per rail | 2% | 0.81% (5.64 mV) on the worse rail; at most 0.86% with the macros' estimates at 830 ps (linear bound) | sign-off `ir`; run record |
| scan: 16 chains, shift, gates | pass | 16 chains traced and shifted, all gates and copies open on `test_mode`, every macro clocked from a gate | own checks |
| hand-off views | written, Liberty within 2% of flat timing | 32 of 32 arcs at SS and FF | `make speed-views` (part of `make views`) |
| mutant survivors | better tests or proofs | 14, 19 and 22 as on 1.2; 22 proved unable to reach a port | sign-off `mutants`, `make formal-row-level` |
| DRC | clean | 0 violations in the 116 windows of the default draw, 464 unchecked | sign-off `drc`, `scripts/drc_windows.py` |

## Results of release 1.4

Figures come from run 21, `signoff run signoff/palmela_ofe_spare.toml
--record` on the 1.4 layout of commit d2f6ad7 (SIGNOFF PASS, 29 passed,
record in 2740efb), and from the own checks on that layout
(`runs/r17_spare_1v4.rst`). Run 22, `signoff run
signoff/palmela_ofe_spare.toml --release` on that layout with that record,
gave SIGNOFF PASS (30 passed, release true) and the same figures. The spare cells are given in the
specification of the 1.4 copy (Spare cells) and listed in
`spare/inventory.tsv`; `runs/layout_1v4.png` shows the groups.

| Target | Limit | Measured (run 21, release 1.4, d2f6ad7) | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 0.8333 ns (goal period_ns at most 0.8334) | +10.35 ps setup at SS (1.3: +10.35) | sign-off `slack`, `goals` |
| hold at SS, TT and FF, both modes | 0 | +1.03 ps at FF, +5.87 TT, +6.71 SS (1.3: +1.02, +5.87, +6.57) | sign-off `slack` |
| power at the workload, TT, at 830 ps | at most 78.3 mW (goal) | 78.228 mW, leakage 1.441 mW (1.3: 78.222, 1.439) | sign-off `power`, `goals` |
| frozen against 1.3: placement, clock tree, ports, pins, pin order, outline | spares alone changed | 1,738 cells added, 0 removed, moved or resized, 357 nets new or rerouted (goals 1,738, 0, 0, 0, 357) | sign-off `frozen`, `goals` |
| spare groups | the plan's mix, 20 um reach, no spare in a halo, strip, blockage or the keep-out, inputs tied, no chain | 79 groups of 22 cells; 17,200 registers within 19.5 um of a group, the 85 inside blockages within 50.8 um; 14 of 14 items pass | `make check-spares` |
| spare inventory | equals the final DEF | 1,738 cells, equal | `make check-spare-inventory` |
| equivalence with the synthesized netlist, RTL check | pass | pass | sign-off `equiv`, `rtl` |
| cycles per pixel, workload on the final netlist | 8, bit-exact | 8.000 at each level, BENCH PASS at 830 ps | bench, `make gatesim-final` |
| stall path (Result 1) | no exception, setup met | +275.3 ps in, +105.7 ps out at SS | `make stall-report` |
| core clock skew, SRAM pins included | 80 ps | 62.1 ps SS, 40.2 ps FF (as 1.3) | `scripts/check_skew.tcl` |
| utilization, SLVT share | 51 to 57%, 28% | 55.8%, 13.2% of 70,391 cells (1.3: 54.9%, 13.5%) | own checks |
| static IR drop per rail | 2% | 0.81% on the worse rail (as 1.3) | sign-off `ir` |
| scan: 16 chains, shift | pass | 16 chains traced and shifted, the 79 spare flops listed and on no chain | own checks |
| hand-off views | written, Liberty within 2% of flat timing | 32 of 32 arcs at SS and FF | `make spare-views` |
| global routing overflow, routed afresh | record | 468 tracks, 413 in the window x 160 to 200 um, y 60 to 120 um (1.3 the same way: 434, 378); detailed routing clean | `make spare-congestion` |
| DRC | clean | 0 violations in the default draw | sign-off `drc` |

## Results of release 1.4.1

Figures come from run 23, `signoff run signoff/palmela_ofe_metal.toml
--record --only` the layout checks on the 1.4.1 layout of commit f88b331
(every check that it ran passed), run 24, `--record --only design,bench` on
the sources of 4dc2924, and run 25, `signoff run
signoff/palmela_ofe_metal.toml --release` on the same layout with that
record (commit 1e65da0), which gave SIGNOFF PASS (30 passed, release true)
and the same figures, and from the own checks on that
layout (`runs/r18_metal_1v4v1.rst`). The change and its function are given in
the specification of the 1.4.1 copy (Release 1.4.1), written by `make
metal-src`; `runs/layout_1v4v1.png` and `runs/layout_1v4v1_zoom.png` show the
used spares and the routed nets.

| Target | Limit | Measured (release 1.4.1) | Source |
|---|---|---|---|
| core clock, SS, 5% OCV | 0.8333 ns (goal period_ns at most 0.8334) | +10.35 ps setup at SS, as 1.4 (run 23) | sign-off `slack`, `goals` |
| hold at SS, TT and FF, both modes | 0 | +1.03 ps at FF, +5.87 TT, +7.08 SS (1.4: +1.03, +5.87, +6.71) (run 23) | sign-off `slack` |
| new paths, setup at SS | +50 ps at the stage, positive on sign-off's parasitics | +151.5 ps at the stage; +165.9 ps on run 23's parasitics, hold +62.9 ps at FF | `flow/metal/1_metal.tcl`, `make metal-paths` |
| power at the workload, TT, at 830 ps | at most 78.3 mW (goal) | 78.229 mW, leakage 1.441 mW (1.4: 78.228) (run 23) | sign-off `power`, `goals` |
| frozen against 1.4: base layers, placement, clock tree, ports, pins, pin order, outline, and V0, V7, M8, V8, M9, V9, Pad | no change | 0 cells added, removed, moved or resized, 48 nets new or rerouted (goals 0, 0, 0, 0, 48), 14 of 14 items (run 23) | sign-off `frozen`, `goals` |
| masks | nothing below M1, nor V7, M8, V8, M9 | 12 changed: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; 1.3 against 1.4 fails on the base layers as it must | `make metal-mask-check`, `mask-check-base` |
| equivalence with the resynthesized patched RTL | pass | pass (run 23) | sign-off `equiv` |
| crop cases | pass on 1.4.1, fail on 1.4 | configuration run: BENCH PASS on 1.4.1's RTL and final netlist at 830 ps, BENCH FAIL on a flow word on 1.4's RTL | `make metal-crop-check`, `metal-gatesim-crop` |
| `ofe_center` at `ROWS` = 48 | equal to 1.4's | proved by k-induction; a difference at `ROWS` = 32 covered; three broken copies fail | `make formal-center-pivot` |
| cycles per pixel, workload on the final netlist | 8, bit-exact | 8 at each level (run 24), 8.000 and BENCH PASS at 830 ps | bench, `make gatesim-final` |
| spares | used ones listed, the rest as in 1.4 | 20 used in 4 groups, 1,560 free; 15 of 15 items; inventory equal | `make metal-check-spares`, `check-metal-spare-inventory` |
| core clock skew, SLVT share, utilization, scan, four-state, SRAM clocks | as 1.4 | 62.1 ps SS, 40.2 ps FF; 13.2%; 55.8%; 16 chains traced and shifted; pass; pass at SS, TT, FF | own checks |
| hand-off views | written, Liberty within 2% of flat timing | 32 of 32 arcs at SS and FF | `make metal-views` |
| stall path (Result 1) | no exception, setup met | +274.8 ps in, +105.7 ps out at SS on run 25's parasitics (1.4: +275.3, +105.7) | `make stall-report` |
| static IR drop per rail, DRC | 2%, clean | 0.81% on the worse rail; 0 violations in 116 windows, 8 of the 10 round the change (run 25) | sign-off `ir`, `drc` |

## Status

Release 1.4.1 is **signed off**: on run 25, `signoff run
signoff/palmela_ofe_metal.toml --release` gave SIGNOFF PASS (30 passed,
release true) on the layout of f88b331 with the record of 1e65da0, and every
own check of 1.4.1 passed on that layout (`runs/r18_metal_1v4v1.rst`). Its
DRC sample covered 8 of the 10 windows round the change. Releases 1.0
(run 11), 1.1 (run 13), 1.2 (run 17), 1.3 (run 20) and 1.4 (run 22) stay
signed off. `signoff/pending` is empty.

`make signoff` now runs the sign-off command on 1.4.1 alone and the own
checks of every release (plan review R25). `make signoff THREADS=8` on a
clean clone of 1b2e85c (empty build folder and HOME, nothing else running on
the 15-core, 47 GiB machine) exited 0 after 1 h 01 min (run 27,
`runs/r18_metal_1v4v1.rst`; run 26 on 4a1872c took 1 h 20 min with the same
results):

| Step | Time | Peak memory | Result |
|---|---|---|---|
| six layouts (make -j2) and the released check | 21 min (12:35 to 12:56) | | 84 files of 6 releases equal, 1.4.1's DEF and netlist among them |
| 1.4.1: sign-off command and 14 own checks | 40 min | 16.9 GiB | SIGNOFF PASS (29 passed), 15 of 15 steps |
| 1.0: own checks | 90 s | 0.9 GiB | 7 of 7 |
| 1.1: own checks | 40 s | 0.9 GiB | 6 of 6 |
| 1.2: own checks | 13 min | 0.9 GiB | 9 of 9 (the gating proofs are most of it) |
| 1.3: own checks | 95 s | 0.9 GiB | 9 of 9 |
| 1.4: own checks | 98 s | 0.9 GiB | 11 of 11 |

The own checks of 1.0 to 1.4 ran beside 1.4.1's step, one at a time. The
stall path report is left out of a release that does not get the command,
since it reads that run's parasitics. The earlier releases' sign-off stands
on their release runs (11, 13, 17, 20 and 22): their layouts, netlists,
configurations, SDCs and design files are those released. `make
signoff-all THREADS=8`, which runs the command on every release two at a
time, then ran in run 27's build folder on 59a4c76 and gave SIGNOFF PASS
for all six releases in 2 h 01 min, each release's step taking 36 to 47 min
at a peak of 16.6 to 19.0 GiB (run 28, `runs/r18_metal_1v4v1.rst`).

Closed since run 5: slew (a post-route repair stage on extracted parasitics),
hold (the kit's delay cells, no padding, 2,535 hold cells against 9,545),
utilization (56.2% against 59.4%), the shift-mode hold at the reset
synchronizer, the chain tracer of the floorplan check, and `make signoff`,
which now fails on any verdict but PASS and on any own check that fails.

Open or thin:

- Global routing ends with 30 tracks of overflow in 1.0 and 1.1, 96 in 1.2
  and 355 in 1.3, one track at each gcell edge, with free tracks beside each;
  in 1.2 and 1.3 most lie at the mouth of `u_ring_mem[5]`'s pin edge, where
  ring word 5's capture registers moved (`runs/r16_speed_1v3.rst`). In 1.0 they
  lie on the pin columns of three ring macros and at the keep-out's
  south corners. Three attempts (channel blockages, the keep-out moved north,
  strips in front of the macro pins) took it from 2,415 to 30, and a fourth
  (blockages in the keep-out's side channels) made it worse (190). Detailed
  routing ends clean. See `runs/r08_closure.rst`. Routed afresh, 1.4's
  database gives 468 tracks against 434 for 1.3's, 413 against 378 in the
  window x 160 to 200 um, y 60 to 120 um, most of the rise in the channel
  above `u_ring_mem[5]` between the spare groups at its ends; detailed
  routing of 1.4 is clean (`runs/r17_spare_1v4.rst`).
- Hold at FF has 1.4 ps in hand, and the skew check 3.4 ps, in 1.0 and 1.1;
  in 1.2, 2.8 ps and 4.2 ps; in 1.3, 1.4 and 1.4.1, 1.0 ps and 17.9 ps.
  Power is 0.08 mW under its goal in 1.3 and 0.07 mW in 1.4 and 1.4.1.
  The layout tool's extraction reads hold 4.1 ps better than sign-off's, which
  the post-route hold margin of 5 ps covers. Setup at SS has 5.7 ps in 1.1
  against 8.4 in 1.0, on the same input path.
- Mutant 108 (the reset value of `u_ingest.slot_close_q` inverted) survives
  sign-off's draw in both releases, since sign-off's own proof times out.
  `make formal-slot-close` proves with SymbiYosys (k-induction and PDR) that
  it cannot change an output of the ring, so no bench can catch it; the proof
  models an out-of-range tag select as reading 0 in both copies. 19 of 20
  control mutants were caught against a bar of 14.
- Sign-off's DRC checks a sample of the die's 580 windows, 116 a run, drawn by
  the seed alone and more often in the dense areas. Further seeds have not
  reached every window of any layout (`runs/r14_drc_windows.rst`; 253 of 580
  on 1.2, all eight windows of the SRAM gates among them, in
  `runs/r15_gating_1v2.rst`).
- In 1.4, 85 registers that 1.3 placed inside the channels and pin-edge
  strips are up to 50.8 um from a spare group (bound 55 um), against 20 um
  for the other 17,200. The spare flops are in no scan chain, so a fix that
  uses one loses scan test of that bit unless it is stitched in
  (integration notes, Release 1.4).
- In 1.2, 1.3, 1.4 and 1.4.1, sign-off's mutant draw leaves three survivors (14, 19,
  22), each listed with its reason in `tb/README.rst`; the wrapper bench
  catches 19, and `make formal-row-level` proves that 22 cannot reach a port
  (the step from its two miters to the chip is an argument).
  The enable logic of the new clock gates is not observed by scan test, since
  every gate is open in test mode (integration notes, Release 1.2). The
  router reports no violation on either whole layout.
- The macros' timing is typical only, so every figure on an SRAM path is an
  estimate, as is power.
- Release 1.4.1: sign-off's mutant draw puts no mutant in the new pivot
  logic. Six further draws on the 1.4.1 copy (seeds 2 to 7, not sign-off's)
  hit it once, and the configuration run caught it; they also left 3 to 7
  survivors each in logic that 1.3 already had (numbers in
  `runs/r18_metal_1v4v1.rst`), and seed 7 stays below the 85% bar. No better test has
  been written for those yet.
- Release 1.4.1: the gyro run sends one-row frames, whose pivot is now row
  0, so it no longer checks `rz`; the workload, rounding, stall and
  configuration runs do. The AO332 that gave `y >= 24` stays on the layout,
  inputs connected, driving nothing. `spare_g01_01` has 7 spares left, none
  on its tie-high net. The crop check's first failure on 1.4's RTL is an
  older configuration case whose centre moved with the pivot, not a crop
  row.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, plan review (reStructuredText) |
| `rtl/` | Verilog, one module per file; `rtl/models/` our SRAM simulation models |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tb/`, `tests/` | top-level bench, generated vectors (`tests/cases/`), unit benches, formal checks (`tests/formal/`) |
| `constraints/` | SDC by mode and interface |
| `flow/` | layout stages (OpenROAD commands), settings by stage |
| `eco/`, `flow/eco/` | release 1.1: patches to the 1.0 sources, make rules, and the ECO stages on the 1.0 database |
| `gating/`, `flow/gating/` | release 1.2: patches to the 1.1 sources, make rules, and its floorplan and clock tree stages |
| `speed/`, `flow/speed/`, `constraints/speed/` | release 1.3: the specification patch on the 1.2 sources, make rules, its clock tree stage and picture, its constraints at 833.3 ps |
| `spare/`, `flow/spare/` | release 1.4: the spare plan and the specification patch, make rules and checks, the inventory, and the spare and finish stages on the 1.3 database |
| `metal/`, `flow/metal/` | release 1.4.1: the patches to the 1.3 sources, the spare plan of the change, make rules and checks, the inventory, and the metal and finish stages on the 1.4 database |
| `tools/` | how each EDA tool is called, the synthesis script, tool versions (see `tools/README.rst`) |
| `scripts/` | own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items (`signoff/pending`) |
| `runs/` | run table, run records, layout picture, report excerpts |

## Building and testing

The tools are the installed EDA tools named in `tools/README.rst` and the
installed `signoff` command, which is the project's sign-off and is needed to
run the tests. The test command, which `.ci/run` calls, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage, mutants),
the flow from RTL through placement with its own checks of constraints,
macros, supplies and floorplan, the equivalence of the placed netlist with
the RTL, sign-off's early check on the placed layout, sign-off's design and
bench checks of the release 1.1, 1.2, 1.3 and 1.4.1 sources, the test of the
released check (`released-check-test`), the unit tests of the SRAM
clock gates (`unit-macro-gate`, `unit-macro-gate-broken`, `unit-macro-hold`),
the formal checks of mutants 108 and 22 (`formal-slot-close`,
`formal-row-level`), the spare check on its passing and failing cases
(`spare-check-test`, `metal-spare-check-test`), the 1.4 specification patch
(`spare-spec`), the 1.4.1 crop check (`metal-crop-check`), the proof of
1.4.1's centre predictor against 1.4's (`formal-center-pivot`) and the mask
check on its cases (`mask-check-test`). On clean clones with an empty HOME
it passed 20 of 20 steps in 992 s (0e31ee9), 846 s (765ad97), 725 s
(0692f11), 689 s (e8f1f62) and 724 s (de813c1).

`make signoff` rebuilds the six layouts from a clean checkout (1.0 and its
1.1 ECO, 1.2, 1.3, the 1.4 spares on 1.3 and the 1.4.1 change on 1.4, which
waits for 1.4), checks the final DEF and netlist of every release and the
configuration, limits, SDCs and design file that each sign-off read against
`signoff/released.sha256`, runs the own checks of every release and the
sign-off command on 1.4.1, two steps at a time (`SIGNOFF_JOBS`), records
each step's time and peak memory, and prints a summary. `make signoff-all`
runs the command on every release as well. Releases 1.2 and later add the
SRAM clock report, the stall path and the workload on the final netlist, 1.2
the formal check of its register gating against 1.1 (`make formal-gating`),
1.3 that of mutant 22, 1.4 the spare check and the inventory comparison, and
1.4.1 the spare check with the used spares allowed, its inventory, the mask
list against 1.4 and the configuration run on the final netlist. `make
views` writes the hand-off views of all six layouts (GDS, LEF, netlist,
SPEF, SDC by mode, Liberty at SS and FF, timing reports), `make
stall-report` and `make gatesim-final` give the two results of 1.0, and
`make speed-own-checks`, `speed-timing` and `speed-picture` the own checks,
the endpoint classes and the picture of 1.3. For 1.4, `make
spare-own-checks` runs 1.3's own checks with the spare check and the
inventory comparison, `make spare-views` writes its views, and `make
spare-congestion` and `spare-picture` give the overflow and the picture.
For 1.4.1, `make metal-gds` builds the layout, `metal-own-checks` runs its
own checks, `metal-paths` times the new logic on sign-off's parasitics,
`metal-mask-check` lists the changed masks, and `metal-views` and
`metal-picture` write its views and pictures. How each tool is called is in
`tools/README.rst`.
