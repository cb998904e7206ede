Run 5: second whole sign-off
============================

The layout was rebuilt from the flow of commit 844fc1f (SRAM clock repeaters,
chains reordered by clock leaf) with the constraints of commit e7a5fed (reset
pins bounded on every path, ``test_mode`` free in layout). Detailed routing
took 9.4 minutes and left no violation. The run was recorded with
``--record`` in ``runs/signoff.csv``.

.. code-block:: text

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 137 pins over; worst rebuffer8930/A 0.6194 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.044385 ns, rst_core_n to u_core_reset.stage1$_DFF_P_/D
    figures: setup_slack_ns=0.023232 power_mw=109.94 ir_drop_pct=1.78 placed_cells=81987

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - setup slack at SS (ps)
     - +20.5
     - +23.2
   * - worst hold, functional (ps)
     - met
     - +3.3 (FF)
   * - slew misses at SS
     - 106 (``test_mode`` net)
     - 137 (long repair-buffer nets)
   * - core skew, own check (ps)
     - 152.7 (FF)
     - 59.6 (SS), 36.8 (FF)
   * - power (mW)
     - 111.7
     - 109.9
   * - static IR drop
     - pass
     - 1.78%

Two items failed on configuration, not on the layout, and were mended after
the run: ``crossings`` (the core reset's paths through the merged test-mode
mux needed an entry of their own) and ``exceptions`` (one shift-mode bound had
its comment above a ``set`` line). The slew misses are long nets that repair
buffers drive after routing, which the flow does not repair yet. The shift
hold miss is a reset synchronizer input, which the shift constraints now
exclude from hold; neither has been on a rebuilt layout.

Unchecked: no post-route ECO stage exists, and the hand-off views were not
rebuilt on this layout.
