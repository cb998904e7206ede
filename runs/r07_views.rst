Run 7: hand-off views on the run 5 layout
=========================================

The views for the top level were built on the layout of run 5, the previous
run, while the next layout was still in progress. Every figure below comes
from that layout and will be measured again on the final one.

.. code-block:: text

    make -j2 views VIEW_LAYOUT=build/pnr_r05 VIEW_DIR=build/viewswork THREADS=1

The whole target took 4 to 5 minutes with two sessions at a time.

Parasitics
----------

The first version extracted the parasitics in each timing session with the
router's own extractor. Its SPEF held 184.8 pF of wire capacitance against
170.5 pF in the sign-off parasitics of run 5 (median net 16% above), and the
functional setup slack at SS came out at +16.2 ps against sign-off's +23.2.
The views now extract once, with OpenROAD's extractor on the routed DEF, the
kit's rules and the platform's via resistances. That SPEF is the same as
sign-off's byte for byte apart from its date line. The kit has one set of
rules, so the SS, TT and FF files hold the same values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - wire capacitance (pF)
     - 184.8
     - 170.5 (sign-off 170.5)
   * - functional setup slack at SS (ps)
     - +16.2
     - +21.1 (sign-off +23.2)
   * - timing reports
     - none
     - func and shift at SS, TT and FF
   * - constraints written
     - func
     - func and shift
   * - models
     - slow and fast, with the ports' driving cell
     - SS and FF, without it

Views built
-----------

.. code-block:: text

    130334996  palmela_ofe.gds
      1610453  palmela_ofe.lef
     14457162  palmela_ofe.v
    165944520  palmela_ofe_SS.spef, palmela_ofe_TT.spef, palmela_ofe_FF.spef
       134301  palmela_ofe_func.sdc
       134764  palmela_ofe_shift.sdc
       756782  palmela_ofe_SS.lib
       739292  palmela_ofe_FF.lib
        86860 to 96269  reports/timing_{func,shift}_{SS,TT,FF}.rpt

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Failing endpoints
   * - func SS
     - +21.12
     - +19.03
     - 0
   * - func TT
     - +137.69
     - +9.68
     - 0
   * - func FF
     - +183.25
     - +3.24
     - 0
   * - shift SS
     - +335.28
     - +19.03
     - 0
   * - shift TT
     - +369.64
     - +9.68
     - 0
   * - shift FF
     - +387.85
     - +3.24
     - 0

Hold agrees with sign-off within 0.2 ps in functional mode. Shift hold no
longer fails, since the constraints have excluded the core reset pin's
synchronizer input from hold since run 5. Setup at TT and FF, both on the
output ``status_err[3]``, is 22 and 13 ps below sign-off's. An OpenROAD
session on the same SPEF gives the same clock-to-output delays at SS to
0.3 ps, so the gap is on the capture side, which counts from the port budget's
reference register. It is not resolved.

Liberty check
-------------

``make views`` also compares the arcs of eight ports of each model with flat
timing of the same layout, SPEF and constraints as the model, with the clock
uncertainty at zero, in an ordinary timing session at the model's corner
(``scripts/liberty_arcs.tcl``, then ``scripts/check_liberty.py``). A difference
over 2%, or an arc that either side lacks, fails the target. The arcs are setup
and hold at ``feat_valid``, ``feat_data[5]``, ``flow_ready`` and
``gyro_data[3]``, and clock to output, late and early, at ``feat_ready``,
``flow_valid``, ``flow_data[30]`` and ``status_err[3]``, each for a rising and
a falling signal, which makes 32 values a corner.

The first comparison, still on the router's parasitics, failed every
clock-to-output arc, the late ones by -4.7% and the early ones by +5.2%. The model's delay arcs carry no derate, which the
top applies to them as to any cell, while its setup and hold checks include
the block's 5%. The flat session now times clock to output without the
derates, and setup and hold with them.

.. code-block:: text

    feat_valid     clk_core  setup_rising  rise late      14.23     14.23  +0.03% ok
    feat_valid     clk_core  hold_rising   rise early    235.12    235.12  -0.00% ok
    gyro_data[3]   clk_fab   hold_rising   rise early     -1.25     -1.25  +0.31% ok
    feat_ready     clk_core  rising_edge   rise late     481.82    481.34  +0.10% ok
    status_err[3]  clk_core  rising_edge   fall early    603.73    603.81  -0.01% ok
    liberty check: 32 of 32 arcs within 2% of flat timing
    liberty check: PASS

The largest difference was 0.31% at SS and 0.12% at FF. The output arcs of the
SS model were also compared with flat timing in a one-off OpenROAD session on
the same SPEF, and all 16 were within 0.12%.

To see the check fail, the SS model was compared with the FF timing, and all
32 arcs failed (exit 1):

.. code-block:: text

    python3 scripts/check_liberty.py --lib build/viewswork/palmela_ofe_SS.lib \
      --timed build/viewswork/reports/arcs_FF.tsv --load 5

    feat_valid     clk_core  setup_rising  rise late      14.23    -15.28 +193.10% FAIL
    flow_valid     clk_core  rising_edge   rise late     515.29    300.56 +71.44% FAIL
    liberty check: 0 of 32 arcs within 2% of flat timing
    liberty check: FAIL

A timing table with an arc that the model lacks (setup at ``scan_en``, which
is a constant in functional mode) failed with the arc marked missing, and a
flat session asked for the same port stopped with
``no max path from scan_en (rise) on core_clk``.

Unchecked
---------

- The views have not been built on the final layout, and the default target
  (``build/pnr/views``) has not been run, since that layout is in progress.
- The abstract, the netlist and the GDS were written but not read back by a
  top-level run, and the models were checked at eight ports only.
- Scan capture is not constrained, so the shift reports cover scan shift alone.
- The setup gap at ``status_err[3]`` against sign-off at TT and FF.
