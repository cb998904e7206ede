Hand-off views on the final layout (run 9)
==========================================

The views for the top level were first built on the layout of run 5, while
the next layout was still in progress, and the extraction and the Liberty check
took their present form on them. They were then built on run 9, the final
layout, in the build folder of a clean checkout. Figures below are run 9's
unless marked run 5.

.. code-block:: text

    make views

On run 9 the whole target took under three minutes by the files' times, most
of it in the SPEF extraction. On run 5 it had taken 4 to 5 minutes with two
sessions at a time, built into a folder of its own:

.. code-block:: text

    make -j2 views VIEW_LAYOUT=build/pnr_r05 VIEW_DIR=build/viewswork THREADS=1

Parasitics
----------

The first version extracted the parasitics in each timing session with the
router's own extractor. On run 5 its SPEF held 184.8 pF of wire capacitance
against 170.5 pF in the sign-off parasitics (median net 16% above), and the
functional setup slack at SS came out at +16.2 ps against sign-off's +23.2.
The views now extract once, with OpenROAD's extractor on the routed DEF, the
kit's rules and the platform's via resistances. On run 5 and again on run 9
that SPEF is the same as sign-off's byte for byte apart from its date line.
The kit has one set of rules, so the SS, TT and FF files hold the same values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 5)
     - After (run 5)
     - After (run 9)
   * - wire capacitance (pF)
     - 184.8
     - 170.5 (sign-off 170.5)
     - 147.1 (sign-off 147.1)
   * - functional setup slack at SS (ps)
     - +16.2
     - +21.1 (sign-off +23.2)
     - +2.5 (sign-off +8.4)
   * - timing reports
     - none
     - func and shift at SS, TT and FF
     - the same, with the ten worst paths between registers
   * - constraints written
     - func
     - func and shift
     - func and shift
   * - models
     - slow and fast, with the ports' driving cell
     - SS and FF, without it
     - SS and FF, without it

Views built
-----------

.. code-block:: text

    114066290  palmela_ofe.gds
      1488183  palmela_ofe.lef
     13427586  palmela_ofe.v
    139525099  palmela_ofe_SS.spef, palmela_ofe_TT.spef, palmela_ofe_FF.spef
       134737  palmela_ofe_func.sdc
       135202  palmela_ofe_shift.sdc
         5586  palmela_ofe_func_model_SS.sdc, palmela_ofe_func_model_FF.sdc
       732037  palmela_ofe_SS.lib
       732845  palmela_ofe_FF.lib
       134972 to 138669  reports/timing_{func,shift}_{SS,TT,FF}.rpt
         2744  reports/liberty_SS.txt, reports/liberty_FF.txt

The timing reports are larger than run 5's (86,860 to 96,269 bytes) because
they now also list the ten worst paths between registers. The worst slacks of
each report, with sign-off's:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Failing endpoints
     - Setup between registers (ps)
     - Sign-off setup / hold (ps)
   * - func SS
     - +2.50
     - +12.04
     - 0
     - +24.67
     - +8.35 / +12.12
   * - func TT
     - +142.25
     - +8.12
     - 0
     - +271.36
     - +142.49 / +8.21
   * - func FF
     - +214.60
     - +1.23
     - 0
     - +386.48
     - +214.88 / +1.35
   * - shift SS
     - +332.41
     - +12.04
     - 0
     - +332.41
     - +332.42 / +12.12
   * - shift TT
     - +367.78
     - +8.12
     - 0
     - +367.78
     - +367.78 / +8.21
   * - shift FF
     - +386.48
     - +1.23
     - 0
     - +386.48
     - +386.48 / +1.35

Hold agrees with sign-off within 0.12 ps in both modes, and setup within
0.3 ps everywhere but functional setup at SS. There both put the worst path on
``feat_valid`` to ``u_ingest.input_data_q[62]``, at +2.50 ps in the views and
+8.35 ps in sign-off. The launch side of the two reports:

.. code-block:: text

    views (ps)
                     379.00  379.00   clock network delay (propagated)
                     400.00  779.00 v input external delay
                               2.50   slack (MET)

    sign-off (ns)
        0.0224    0.0005    0.3735 ^ u_tracker.token_line_q[123]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                  0.4000    0.7735 v input external delay
                            0.0084   slack (MET)

The input budget counts from a reference register whose clock arrival,
midway between early and late, is nearest the mean of all registers. The
views' session at SS picked ``u_tracker.g_bypass[3].entry_q[40]`` (as the
written ``palmela_ofe_func.sdc`` shows), and sign-off picked
``u_tracker.token_line_q[123]``. In an OpenROAD session on the same
SPEF both lie within 0.1 ps of the 349.3 ps mean, but their late arrivals are
378.9 and 373.5 ps, because the first spreads more between early and late.
That moves the launch of the input by 5.3 ps, most of the 5.9 ps gap. Neither
choice is wrong, and the views' figure, the lower, is the one the top should
budget with.

On run 5 the gap was at TT and FF instead, 13 to 22 ps on the output
``status_err[3]``. An OpenROAD session on the same SPEF gave the same
clock-to-output delay at SS to 0.3 ps, so that gap was also on the side that
counts from the reference register. Whether it had the same cause was not
checked before run 5's views were set aside. Shift hold, which run 5's
sign-off failed at the core reset pin's synchronizer input, meets in the views
of both runs and in run 9's sign-off, since the constraints have excluded that
input from hold since run 5.

The ten worst paths between registers at SS, from +24.67 ps, are the lanes'
8 x 8 products and the tracker's step decisions, as listed in "Runs 6 to 8:
congestion, hold cells, slew and utilization", section "Setup". At FF and in shift mode the worst path between
registers is the gyro toggle into its core synchronizer, which is timed
against its own delay bound (444 ps).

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

On run 5 the first comparison, still on the router's parasitics, failed every
clock-to-output arc, the late ones by -4.7% and the early ones by +5.2%. The
model's delay arcs carry no derate, which the top applies to them as to any
cell, while its setup and hold checks include the block's 5%. The flat session
now times clock to output without the derates, and setup and hold with them.

Run 9, SS (``reports/liberty_SS.txt``):

.. code-block:: text

    feat_valid     clk_core  setup_rising  rise late      94.80     94.80  -0.00% ok
    feat_valid     clk_core  hold_rising   rise early    196.71    196.71  +0.00% ok
    flow_ready     clk_core  setup_rising  rise late       0.47      0.47  -0.23% ok
    gyro_data[3]   clk_fab   hold_rising   rise early      6.09      6.09  -0.05% ok
    feat_ready     clk_core  rising_edge   rise late     464.51    463.91  +0.13% ok
    status_err[3]  clk_core  rising_edge   fall early    542.59    542.72  -0.02% ok
    liberty check: 32 of 32 arcs within 2% of flat timing
    liberty check: PASS

Both corners passed 32 of 32. The largest difference was 0.23% at SS (on a
setup arc of 0.47 ps, where it is 0.001 ps) and 0.14% at FF, against 0.31% and
0.12% on run 5. On run 5 the output arcs of the SS model were also compared
with flat timing in a one-off OpenROAD session on the same SPEF, and all 16
were within 0.12%. That comparison was not repeated on run 9.

The check was seen to fail on run 5's views. The SS model compared with the FF
timing failed all 32 arcs (exit 1):

.. code-block:: text

    python3 scripts/check_liberty.py --lib build/viewswork/palmela_ofe_SS.lib \
      --timed build/viewswork/reports/arcs_FF.tsv --load 5

    feat_valid     clk_core  setup_rising  rise late      14.23    -15.28 +193.10% FAIL
    flow_valid     clk_core  rising_edge   rise late     515.29    300.56 +71.44% FAIL
    liberty check: 0 of 32 arcs within 2% of flat timing
    liberty check: FAIL

The same comparison on run 9's views failed all 32 arcs as well (exit 1, for
example ``feat_valid`` setup 94.80 ps in the model against 16.34 ps at FF). On
run 5, a timing table with an arc that the model lacks (setup at ``scan_en``,
which is a constant in functional mode) failed with the arc marked missing,
and a flat session asked for the same port stopped with
``no max path from scan_en (rise) on core_clk``. That case was not repeated on
run 9.

Unchecked
---------

- The abstract, the netlist and the GDS were written but not read back by a
  top-level run, and the models were checked at eight ports only.
- Scan capture is not constrained, so the shift reports cover scan shift alone.
- The reference register of the port budgets is chosen by each timing session,
  so the views and sign-off can differ by a few picoseconds on port paths
  (5.9 ps on ``feat_valid`` at SS on run 9). Nothing in the flow pins it.
- The cause of run 5's gap at ``status_err[3]`` was not established.
