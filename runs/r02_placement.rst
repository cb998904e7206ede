Run 2: first placement
======================

The full netlist (62,655 cells) was placed on the floorplan of the
specification (288.6 x 192.2 um, keep-out 85.5 x 77.8 um north of centre) with
timing-driven, routability-driven global placement after the scan flops were
swapped in and before they were stitched.

The worst path at SS with ideal clocks, derates and uncertainty in, was a lane
multiplier: ``u_lane[3].candidate_q[43]`` to ``u_lane[3].product_q[94]``,
-51.7 ps, 5.8% of the period. The candidate register drove its products with
a 172 ps clock-to-output, and the product ends in a ripple of seven full adders.

.. code-block:: text

    u_lane[3].product_q[94]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  832.89  884.59  -51.70 (VIOLATED)
    tns max -577.15
    wns max -51.70

Setup repair after placement (sizing and buffering of those fan-outs) was
added to the placement stage. The next placement met setup at SS:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - area (um2, macros in)
   * - without repair
     - -51.7
     - -577
     - -9.0
     - 34,152
   * - with setup repair
     - 0.0
     - 0.0
     - -11.6
     - 34,175

Hold is repaired after the clock tree, so the figures at placement are only
indicative.
