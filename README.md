# Palmela-OFE

Palmela-OFE is the gyro-assisted streaming optical-flow engine of a drone
camera's stacked image sensor. It takes feature maps of three pyramid levels
(256 x 192, 128 x 96 and 64 x 48 pixels, eight signed INT8 channels a pixel)
in rolling-shutter row order, correlates each pixel with an 8 x 8 window of
previous-frame features centred by gyro prediction at the coarsest level and by
the coarser result below it, and sends one 32-bit flow word a pixel (half-pixel
x and y, and the peak correlation). It is one flat ASAP7 block, `palmela_ofe`,
at 1.125 GHz with ten SRAM macros.

![placed layout](runs/layout.png)

## Targets and results

Figures come from the sign-off run recorded in `runs/signoff.csv` (run 5 in
`runs/runs.rst`), on the layout built from commit 844fc1f (flow) with the constraints of e7a5fed, unless the row names
another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 0.8889 ns | +23.2 ps setup at SS (+160 TT, +196 FF) | sign-off `slack`, extracted parasitics |
| hold at FF and SS | 0 | func: +3.3 ps at FF, +19.1 at SS; shift: -44.4 ps, one reset synchronizer input (pending) | sign-off `slack` |
| static IR drop per rail | 2% | 1.78% (12.5 mV) | sign-off `ir`, bump pads as sources |
| cycles per pixel per level, unstalled | 8 | 8.000 | bench workload run |
| synthesized cells (planned placed: about 50,000) | 100,000 | 62,335 | sign-off `size` |
| placed cells (no fill or taps) | estimate | 81,987 | sign-off `placement` |
| utilization over free area | 54% | 53.1% placed, 58.6% final (pending) | `scripts/check_floorplan.py` |
| 9.5% share of cells | at most 28% | 9.5% | `scripts/check_vt_mix.py` |
| core clock skew (SRAM pins included) | 80 ps | 59.6 ps SS, 36.8 ps FF | `scripts/check_skew.tcl` |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off `drc`, `lvs`, `routing` |
| power at the workload | estimate | 109.9 mW (macros 58.0) | sign-off `power` (typical SRAM view) |


## Status

The design is **not signed off**. The whole RTL is in at full size, the RTL is
frozen (see the specification, section RTL freeze), and the layout is routed
to GDS with no router violation. Its last whole sign-off run (run 5) passed
24 checks. Of the four that failed, `crossings` and `exceptions` failed on the
configuration, which was mended and checked again on the same layout
(`crossings` with `--only`, `exceptions` in the early run); the other two
stand in `signoff/pending`, which gives each miss with its figure and cause:

- `electrical`: slew over the limit on 137 pins of long repair-buffer nets at
  SS; the flow has no post-route repair or ECO stage yet.
- `slack`: one hold check in shift mode, from `rst_core_n` into its
  synchronizer (-44 ps). The shift constraints now drop it, as they do for the
  other synchronizer inputs, but no layout has been rebuilt and signed off
  since.
- Own checks: utilization on the final layout is 58.6% against 54% (51 to 57),
  since hold buffers and the clock tree came after the outline was set, and
  the floorplan check's chain tracer misreads two chains after the clock tree
  (the shift simulation passes all 16 there).

Closed: function (bench, coverage, mutants, gate simulation, RTL and netlist
equivalence), setup and hold in functional mode at SS, TT and FF with
extracted parasitics, clocks, crossings as listed, DRC, LVS, routing, grid,
static IR drop from the bump pads, core clock skew and the 9.5% share. The
macros' timing is typical only, so every figure on an SRAM path is an
estimate, as is power.

Not done: a post-route ECO stage, the hand-off views (`make views` writes LEF,
Liberty at SS and FF, netlist and SDC, but they were not rebuilt on the final
layout), and a release run.


## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, plan review (reStructuredText) |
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
rebuilds every stage from a clean checkout to GDS and runs the whole sign-off.
