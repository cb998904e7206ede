Run 3: clock tree, skew and hold
================================

The first clock tree left 10,642 endpoints short of hold at FF. Hold repair
put in 15,068 buffers and stopped at its buffer limit with -35 ps left, and
global routing then found 7,293 more endpoints short, by up to 137 ps.

Diagnosis
---------

Three causes stood out in the paths.

- The reset pins had an input delay of 0 on the ideal clock, so every path
  that synthesis merged with the test-mode reset mux met a hold check against
  the whole tree (-299 ps at ``u_ingest.row_we_q``).
- The platform's RC setup, sourced with the constraints after the tree, prices
  clock wires at 51 ohm/um, almost three times the M5 trunks that the tree was
  built for. The timer then saw 142 ps of skew where the tree builder had 28.
  Setting the clock wire RC back to M5 after the constraints brought it to
  88 ps (derates included).
- Most short paths were scan shifts (5,172 of 7,225 endpoints after the tree):
  chains stitched by location cross between clock leaves at nearly every
  flop, so each shift path carries leaf-to-leaf skew.

Fixes
-----

- Reset pins keep their ideal-clock input delay for the synchronizer bounds and
  have no hold check, being asynchronous.
- ``read_constraints`` sets the clock wire RC to M5 after the platform's.
- The tree aims at 50 ps of slew at the registers with at most 24 clock pins a
  leaf and BUFx12, BUFx16f and BUFx24 cells (11 levels against 14).
- After the tree, each chain is reordered so the flops of one leaf net follow
  each other, keeping its flops, its first input and its last flop.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - hold endpoints after the tree
     - hold buffers after the tree
     - setup WNS after repair (ps)
     - hold buffers at global route
     - WNS at global route (ps)
   * - first
     - 10,642
     - 15,068 (limit, -35 ps left)
     - 0.0
     - 18,798 (limit, -404 ps left)
     - -84
   * - after the fixes
     - 3,010
     - 5,548
     - 0.0
     - 4,858 (hold met)
     - -7.5

The builder's CTS-0901 line gives a latency of 420 to 447 ps at SS for
``core_clk``. The clock gates were left as they are: cloning them per leaf
cluster was tried and changed the skew by less than 5 ps.
