# Palmela-OFE

Palmela-OFE is the gyro-assisted streaming optical-flow engine of a drone
camera's stacked image sensor. It takes feature maps of three pyramid levels
(256 x 192, 128 x 96 and 64 x 48 pixels, eight signed INT8 channels a pixel)
in rolling-shutter row order, correlates each pixel with an 8 x 8 window of
previous-frame features centred by gyro prediction at the coarsest level and by
the coarser result below it, and sends one 32-bit flow word a pixel (half-pixel
x and y, and the peak correlation). It is one flat ASAP7 block, `palmela_ofe`,
at 1.125 GHz with ten SRAM macros.

![placed layout: cell density in green, SRAM macros in blue, the TSV keep-out in purple, pins on the west, south and east edges](runs/layout_placed.png)

## Targets and results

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
| synthesized cells (planned placed: about 50,000) | 150,000 | 62,152 | sign-off `size` |
| utilization over free area | 54% (51 to 57) | 56.2% of 21,863 um2 on the final layout | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 28% | 8.6% of 73,905 cells | `scripts/check_vt_mix.py` |
| core clock skew, SRAM pins included | 80 ps | 76.6 ps SS, 42.3 ps FF, final wires | `scripts/check_skew.tcl` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| scan: 16 chains, shift on the final netlist | pass | 16 chains traced and shifted | `scripts/check_floorplan.py`, `make scan-sim` |
| power at the workload | estimate | 100.2 mW at TT | sign-off `power` (typical SRAM view) |
| stall path (Result 1) | no exception, setup met | +369 ps in, +177 ps out at SS, no exception reaches it | `make stall-report`, run 9 (same layout) |
| workload on the final netlist (Result 2) | bit-exact, 8 cycles a pixel | BENCH PASS, 8.000 at each level | `make gatesim-final`, run 9 (same layout) |

## Status

The design is **signed off and released as 1.0**: run 11, on a clean
checkout of commit cf0f57c, gave SIGNOFF PASS from `make signoff` (29 checks
passed, the rest not applicable, and every own check passed: skew, SLVT
share, utilization and floorplan on the final layout, scan chain trace, scan
shift simulation, four-state simulation) and SIGNOFF PASS from
`signoff run --release`. `signoff/pending` is empty. See
`runs/r12_release.rst` and `doc/release_notes.rst`.

Closed since run 5: slew (a post-route repair stage on extracted parasitics),
hold (the kit's delay cells, no padding, 2,535 hold cells against 9,545),
utilization (56.2% against 59.4%), the shift-mode hold at the reset
synchronizer, the chain tracer of the floorplan check, and `make signoff`,
which now fails on any verdict but PASS and on any own check that fails.

Open or thin:

- Global routing ends with 30 tracks of overflow, one track at each of 30
  gcell edges on the pin columns of three ring macros and at the keep-out's
  south corners. Three attempts (channel blockages, the keep-out moved north,
  strips in front of the macro pins) took it from 2,415 to 30, and a fourth
  (blockages in the keep-out's side channels) made it worse (190). Detailed
  routing ends clean. See `runs/r08_closure.rst`.
- Hold at FF has 1.4 ps in hand, and the skew check 3.4 ps. The layout tool's
  extraction reads hold 4.1 ps better than sign-off's, which the post-route
  hold margin of 5 ps covers.
- Mutant 108 (the reset value of `u_ingest.slot_close_q` inverted) survives
  at the release run; the ordinary run sets it aside by rule. By reasoning,
  not by a tool's proof, it cannot show at a port after a reset (it writes
  only a ring tag entry that is cleared before it can be read), so no bench
  can catch it. 19 of 20 control mutants were caught against a bar of 14.
- Sign-off's DRC ran its deck on 116 of the die's 580 windows, at the release
  as well; the router reports no violation on the whole layout.
- The macros' timing is typical only, so every figure on an SRAM path is an
  estimate, as is power.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, plan review (reStructuredText) |
| `rtl/` | Verilog, one module per file; `rtl/models/` our SRAM simulation models |
| `model/` | bit-exact reference model and the generator of the bench vectors |
| `tb/`, `tests/` | top-level bench, generated vectors (`tests/cases/`), unit benches |
| `constraints/` | SDC by mode and interface |
| `flow/` | layout stages (OpenROAD commands), settings by stage |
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
the RTL, and sign-off's early check on the placed layout. `make signoff`
rebuilds every stage from a clean checkout to GDS, runs the whole sign-off and
the own checks, and prints a summary. `make views` writes the hand-off views
(GDS, LEF, netlist, SPEF, SDC by mode, Liberty at SS and FF, timing reports),
`make stall-report` and `make gatesim-final` give the two results. How each
tool is called is in `tools/README.rst`.
