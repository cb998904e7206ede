Stall path (Result 1)
=====================

The sequencer registers ``stall_next`` once, in ``u_sequencer.stall_q_r``, and
``stall_q`` holds every pipeline register, clock-gate enable and SRAM enable in
the following cycle. Result 1 of the design is that this path meets setup at SS
with no timing exception on it. ``make stall-report`` times the routed layout
with the functional constraints (5% derates, 27 ps setup uncertainty,
propagated clocks) and the sign-off extraction at SS. It then lists every
exception of both modes and fails if one reaches a path into or out of
``stall_q``. Whether an exception reaches the path is asked of the timer, by
searching for stall paths that fit the exception's from, through and to lists
with no exception in force. The same paths are then timed with and without
the exceptions.

The first figures below are from the run-5 layout; the last section repeats them on the final one.
The layout is ``build/pnr_r05/8_finish.odb``, the same layout as the sign-off's
``final.def``. The parasitics are a copy of that sign-off's ``SS.spef``, so a
later sign-off run cannot swap them mid-check.

.. code-block:: text

    make stall-report THREADS=3 STALL_LAYOUT=build/pnr_r05/8_finish.odb \
        STALL_SPEF=build/stallwork/SS_r05.spef STALL_REPORT=build/stallwork/normal_report.txt

Normal run
----------

.. code-block:: text

    register    u_sequencer.stall_q_r$_DFF_P_ (SDFHx1_ASAP7_75t_L, asap7sc7p5t_SEQ_LVT_SS_nldm_220123)
    clock       core_clk, period 888.9 ps, setup uncertainty 27.0 ps, late derate 1.050 (measured on the worst register path)

    Into stall_q/D, worst setup path from each start
       slack ps  unit           start
          322.1  u_packer       u_packer.count_q[1]$_DFF_P_
          422.7  u_core_reset   u_core_reset.logic_q$_DFF_P_
          512.7  u_sequencer    u_sequencer.p0_valid_q$_DFFE_PP_
          532.6  (ports)        rst_core_n (path delay)
      input ports that reach D within the cycle: rst_core_n

    Out of stall_q
      tree        225 buffers and inverters in 13 levels, 1 load on the register's own net
      by level    1 3 6 10 18 20 35 58 41 22 8 2 1
      fanout      2310 cell inputs off the tree, 3377 timed endpoints (3285 D, 81 ENA, 10 ce_in, 1 port)

    func  constraints/resets_func.sdc:13  set_max_delay -ignore_clock_latency -from rst_core_n 889
        329 endpoints (...), 1 stall_q path, all from the asynchronous reset rst_core_n: RESET
            setup rst_core_n -> stall_q: 839.1 ps without exceptions, 532.6 ps (path delay) with
      func: 10 exceptions, 6776 stall paths timed, 2 moved by the exceptions
      shift: 8 exceptions, 6776 stall paths timed, 0 moved by the exceptions

    stall_q report: 18 exceptions, 0 on the stall path, 2 on the asynchronous reset alone: PASS

The report omits a few lines here (the other starts, the cell list and the
exceptions that reach no stall path). The results are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack into ``stall_q``
     - +322.1 ps from ``u_packer.count_q[1]`` (output FIFO count)
   * - worst setup slack out of ``stall_q``
     - +103.9 ps to ``u_segment.g_ring[2].u_capture.u_gate_capture.u_icg/ENA``
   * - starts of the path into D
     - 11: ``u_packer.count_q[3:1]``, ``u_core_reset.logic_q``, six sequencer
       registers (``p0_valid_q``, ``issue_pointer_q``, ``ready_q``, ``age_q[4:3]``), ``rst_core_n``
   * - repeater tree on ``stall_q``
     - 225 cells in 13 levels, mostly BUFx2, INVx1 and INVx2 (L and SL)
   * - fanout
     - 2310 cell inputs, 3377 endpoints (3285 D, 81 clock-gate ENA, 10 SRAM ``ce_in``, ``scan_out[4]``)
   * - slowest units out
     - ``u_segment`` +103.9, ``scan_out[4]`` +108.2, ``u_tracker`` +111.6,
       ``u_ring_mem[3]`` +156.0, ``u_lane[2]`` +157.5 ps
   * - exceptions listed
     - 10 functional, 8 shift

Note that ``feat_valid`` and ``flow_ready`` do not reach D within the cycle.
Each enters through a register first: ``feat_valid`` through the row buffers'
ready flags and ``flow_ready`` through the output FIFO's count.

Two functional exceptions reach ``stall_q``, both only on the path from the
``rst_core_n`` pin into D. It runs through the test-mode reset mux that
synthesis merged into the D logic, which is dead while ``test_mode`` is low.
The first is ``set_max_delay -from rst_core_n 889`` (a bound). The second is
``set_false_path -hold -from {rst_core_n rst_fab_n}``. That one waives a hold
check rather than bounding the path. It is still counted with the reset
exceptions because it covers only the reset pin's path, and the report prints
its reason from the constraints. No shift-mode exception reaches the stall
path.

Check on a bad input
--------------------

``tests/cases/stall_exception/stall_mcp.sdc`` sources the functional
constraints and adds ``set_multicycle_path 2 -setup`` and ``-hold 1`` to
``stall_q``'s D pin. ``stall_mcp_out.sdc`` adds the same pair from its clock pin.
``STALL_SDC`` points the target at either file.

.. code-block:: text

    make stall-report ... STALL_SDC=tests/cases/stall_exception/stall_mcp.sdc

    func  tests/cases/stall_exception/stall_mcp.sdc:6  set_multicycle_path 2 -setup -to {u_sequencer.stall_q_r$_DFF_P_/D}
        1 endpoint (u_sequencer.stall_q_r$_DFF_P_/D), 11 stall_q paths: FAIL
            setup u_core_reset.logic_q$_DFF_P_ -> stall_q: 422.7 ps without exceptions, 1311.6 ps with
            setup u_packer.count_q[1]$_DFF_P_ -> stall_q: 322.1 ps without exceptions, 1211.0 ps with
    func  tests/cases/stall_exception/stall_mcp.sdc:7  set_multicycle_path 1 -hold -to {u_sequencer.stall_q_r$_DFF_P_/D}
        1 endpoint (u_sequencer.stall_q_r$_DFF_P_/D), 11 stall_q paths: FAIL
    stall_q report: 20 exceptions, 2 on the stall path, 2 on the asynchronous reset alone: FAIL

    make stall-report ... STALL_SDC=tests/cases/stall_exception/stall_mcp_out.sdc

    func  tests/cases/stall_exception/stall_mcp_out.sdc:6  set_multicycle_path 2 -setup -from {u_sequencer.stall_q_r$_DFF_P_/CLK}
        3377 endpoints (scan_out[4], u_above.u_gate_product.u_icg/ENA and 3375 more), 3377 stall_q paths: FAIL
            setup stall_q -> u_above.u_gate_product.u_icg/ENA: 237.4 ps without exceptions, 1126.3 ps with
    stall_q report: 20 exceptions, 2 on the stall path, 2 on the asynchronous reset alone: FAIL

The hold partner leaves the hold check where it was, so its timing does not
move, and it is still caught because its pattern fits the stall paths.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Worst setup into ``stall_q``
     - Worst setup out
     - Exceptions on the stall path
     - Verdict
   * - functional
     - +322.1 ps
     - +103.9 ps
     - 0
     - PASS, exit 0
   * - with ``stall_mcp.sdc``
     - +532.6 ps (``rst_core_n``), +1211.0 ps from registers
     - +103.9 ps
     - 2
     - FAIL, exit 1
   * - with ``stall_mcp_out.sdc``
     - +322.1 ps
     - +992.8 ps
     - 2
     - FAIL, exit 1

A missing layout, SPEF or constraints file stops the check with a FAIL line
(exit 2). That was seen for each of the three. The stops for a missing
``stall_q`` register, an empty path list and unannotated tree nets were not
exercised on a bad input. The check does not fail on negative slack, because
the sign-off's slack check judges setup. It times the slow corner only, and
it does not judge whether a reset exception is itself true.

Final layout (run 9)
--------------------

The report was run again on run 9's layout, with the SS parasitics of run 9's
sign-off (``make stall-report THREADS=3 STALL_REPORT=build/stall/stall_report.txt``
in the clean checkout).

.. code-block:: text

    register    u_sequencer.stall_q_r$_DFF_P_ (SDFHx1_ASAP7_75t_L)
    clock       core_clk, period 888.9 ps, setup uncertainty 27.0 ps, late derate 1.050

    Into stall_q/D, worst setup path from each start
       slack ps  unit           start
          368.9  u_packer       u_packer.count_q[3]$_DFF_P_
          535.8  u_sequencer    u_sequencer.p0_valid_q$_DFFE_PP_
          542.6  u_core_reset   u_core_reset.logic_q$_DFF_P_
          616.2  (ports)        rst_core_n (path delay)

    Out of stall_q
      tree        176 buffers and inverters in 10 levels, 1 load on the register's own net
      fanout      2308 cell inputs off the tree, 3377 timed endpoints (3285 D, 81 ENA, 10 ce_in, 1 SI)
      slowest load by unit
       slack ps  unit            loads  endpoint
          176.6  u_segment         157  u_segment.u_gate_before.u_icg/ENA
          186.5  u_ring_mem[4]       1  u_ring_mem[4].u_macro/ce_in
          206.9  u_tracker         444  u_tracker.u_state_capture.u_gate_skid.u_icg/ENA
          210.6  u_flow_buffer    2054  u_flow_buffer.level1_q[14][9]$_DFFE_PP_/D

      func: 10 exceptions, 6776 stall paths timed, 2 moved by the exceptions
      shift: 8 exceptions, 6776 stall paths timed, 0 moved by the exceptions
    stall_q report: 18 exceptions, 0 on the stall path, 2 on the asynchronous reset alone: PASS

The stall path meets setup at SS with +368.9 ps into ``stall_q`` and +176.6 ps
out of it, with no exception on it. The two reset exceptions reach only the
path from the asynchronous pin ``rst_core_n``, as on run 5.
