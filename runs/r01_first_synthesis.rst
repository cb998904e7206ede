Run 1: first synthesis of the full RTL and the lane count
=========================================================

The full RTL (eight lanes, the ninth product unit for the cost above the best,
all ten macros) was synthesized at SS with LVT and SLVT cells and the
functional constraints with ``scan_en`` free. Synthesis kept every register
under its name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (macros included)
     - 62,655
   * - flops
     - 17,356
   * - clock gates
     - 81
   * - cell area without macros
     - 9,824 um2
   * - macro area (Liberty)
     - 22,015 um2
   * - synthesis estimate of the worst slack at 0.8889 ns
     - +23 ps

The plan estimated 38,500 synthesized cells and about 52,500 after layout.
The gap comes from registers: capture and skid registers on every SRAM read
path (3,300), the delay line that carries row q-1 and the current pair to the
ninth product unit (2,100), the flow buffer in flops (1,900) and one
current-feature register per lane.

Lane count
----------

Six and seven lanes miss the throughput limit of 8 cycles a pixel (11 and 10
cycles), and nine lanes still need eight passes, so they give no speed. Eight
is the smallest count that keeps the function whole, and any other count only
adds cells, so we set ``LANES`` = 8. The RTL implements eight lanes only, so
nine and ten were not synthesized. Their cost follows from the figures above:
a lane is about 2,200 cells, so ten lanes would come to about 67,000.

The synthesized count stays under the specification's ceiling (100,000) and
under the 1.5 times margin that sign-off allows over it.
