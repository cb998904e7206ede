Sustained workload on the run-8 netlist
=======================================

Result 2 of the design is that the engine keeps its rate of 8 cycles a pixel
through a long stream with random gaps in the feature input and random
back-pressure on the flow output, and that every flow word stays right. An
unstalled row takes exactly 8 W cycles. The bench's ``workload`` run plays
10,533 feature beats over the three levels and compares each of the 9,408 flow
words with the model's vectors. It times the spacing of row ends only where
neither stream can have stalled the engine, and prints the mean over those rows
as ``FIGURE cycles_per_pixel`` and one figure for each level. A miss of 8 W on
any measured row fails the run.

The run also prints two stall shares, both counted over all core cycles after
reset:

.. list-table::
   :header-rows: 1

   * - Share
     - Counted when
   * - feature gaps
     - ``feat_valid`` is low while the script still has beats to offer
   * - flow back-pressure
     - ``flow_ready`` is low

Netlist and command
-------------------

The netlist is ``build/pnr/8_finish.v`` of the run-8 layout (sha256
``1018b6a780eab52abacd54c16678a2597561a933272b4b7abd92a1648c4ee93e``), the
layout whose ``8_finish.def`` (sha256 ``07b094f3...``) the sign-off run of run 8
judged. It holds the scan flops, the clock tree, the hold and repair buffers
and the stitched chains. It was copied to ``build/gatesimwork`` before the
first run, and every figure below comes from the copy. The bench ties
``scan_en`` and ``test_mode`` to 0.

.. code-block:: text

    make gatesim-final GATESIM_FINAL_NETLIST=build/gatesimwork/8_finish.v \
        GATESIM_FINAL_DIR=build/gatesimwork/final THREADS=3

The target takes the plusargs of the workload entry in the design file and the
core period (``+test=workload +seed=1 +period_ns=0.8889``), and runs the bench
unchanged in the four-state simulator with the kit's cell models, from an
unknown start, with no cell delays. The low and super-low threshold cells run
on wrappers of the regular-threshold models, and the SRAMs on the project's
own models. It passes only on ``BENCH PASS`` with exit 0, and a run that is
still going after 30 minutes fails. The whole target took 61 to 78 seconds
with the machine under load, of which 60 to 76 seconds were the simulation,
in about 340 MB.

.. code-block:: text

    ofe_tb: 98843 cycles, feature gaps 18.0% of cycles, flow back-pressure 25.3% of cycles
    ofe_tb: 30 unstalled rows measured: L0 19, L1 7, L2 4
    FIGURE cycles_per_pixel 8.000
    FIGURE cycles_per_pixel_l0 8.000
    FIGURE cycles_per_pixel_l1 8.000
    FIGURE cycles_per_pixel_l2 8.000
    ofe_tb: 10533 beats, 9408 flow words, 98843 cycles
    BENCH PASS
    simulator exit 0 after 76 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL, sign-off bench run (Verilator)
     - RTL, four-state simulator
     - Final netlist, four-state simulator
     - Final netlist, sign-off activity run (Verilator)
   * - core cycles
     - 99,722
     - 98,843
     - 98,843
     - 98,232
   * - feature gaps
     - 17.1%
     - 18.0%
     - 18.0%
     - 17.5%
   * - flow back-pressure
     - 25.7%
     - 25.3%
     - 25.3%
     - 24.9%
   * - rows measured (L0, L1, L2)
     - 19, 7, 4
     - 19, 7, 4
     - 19, 7, 4
     - 19, 7, 4
   * - cycles per pixel (all, L0, L1, L2)
     - 8.000 at each
     - 8.000 at each
     - 8.000 at each
     - 8.000 at each
   * - beats, flow words
     - 10,533, 9,408
     - 10,533, 9,408
     - 10,533, 9,408
     - 10,533, 9,408
   * - verdict
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

The gaps and the back-pressure are drawn with ``$urandom``, whose sequence
belongs to the simulator, so each simulator plays a slightly different stall
pattern and the cycle count moves with it. Under one simulator and one seed
the RTL and the final netlist ran the same 98,843 cycles with the same shares,
so the netlist follows the RTL cycle for cycle on this stimulus. The RTL
column on the left is sign-off's bench run, from
``build/signoff/palmela_ofe/bench/run.test=workload,seed=1.log``.

Activity for power
------------------

Sign-off's power check annotates
``build/signoff/palmela_ofe/activity/activity.tcl``, the toggle counts
of the workload run (``test=workload,seed=1``) on sign-off's own export of the
final netlist in Verilator. That run is the right-hand column of the table
above (``activity/run.log``, 87.3 us of simulated time). The power check gives:

.. code-block:: text

    annotated  100 % (at least 95), of 313764 pins
    total      100.2 mW on the run test=workload,seed=1, mode func, corner TT

Of the 100.2 mW, the SRAM macros take 57.3 mW and the clock network 10.8 mW.
The activity comes from a run with no cell delays, so glitch power is left
out.

Simulator
---------

A Verilator build of the same netlist with the same kit models
(``--binary --timing --x-initial unique --x-assign unique``) was tried first in
the build folder. It wrote 242 MB of C++, which had not compiled after 18
minutes at the default optimization and compiled in 4 minutes at ``-O0``. That
build ran at 25 ns of simulated time a second, so the 88 us workload would
take about an hour. It also failed at flow word 5 (cycle 3,470), where the RTL
and the four-state run pass:

.. code-block:: text

    error: flow word 5: expected 01011121 (x 4, y 1, peak 4385, level 2, sof 0, eol 0),
        seen 01091121 (x 4, y 9, peak 4385, level 2, sof 0, eol 0)
    BENCH FAIL

It failed the same way from a random start and from all zeros, which points
to the evaluation order of the zero-delay build rather than the start state.
We did not trace it further. The four-state simulator runs the kit's models as
they are and matched the RTL cycle for cycle, so the target uses it.

Failing run
-----------

To see the target fail, one cell of a copy of the netlist was changed. The
``AND2x2_ASAP7_75t_L`` instance ``_072561_``, whose output drives the D pin of
``u_lane[1].product_q[0]`` (bit 0 of the first channel product of lane 1), was
made an ``OR2x2_ASAP7_75t_L``. The copy is
``build/gatesimwork/fault/8_finish_or2.v`` and is not kept in the repository.

.. code-block:: text

    error: flow word 2043: expected 000501f5 (x 0, y 5, peak 501, level 0, sof 0, eol 0),
        seen 000501f6 (x 0, y 5, peak 502, level 0, sof 0, eol 0)
        (test workload, cycle 21371, time 18999000, word 2043, beat 3436)
    BENCH FAIL
    simulator exit 0 after 17 s
    make: *** [tools/verify.mk:108: gatesim-final] Error 1

Note that the simulator exits 0 here, so only the check for ``BENCH PASS``
fails the target. A run stopped by a 20-second limit (exit 124) and a missing
netlist also failed it.

Not covered
-----------

The run has no cell delays, so it shows function and cycle count, and timing
is left to sign-off's slack check. It covers one seed and one stall pattern.
The other bench runs, and the workload from three random starts and from all
ones, ran on the final netlist in sign-off's gate-level check, which passed 22
of 22 items on this layout. After these runs a later layout replaced
``build/pnr/8_finish.v`` (sha256 ``6ed47c5c...``). A copy of it gave the same
lines and ``BENCH PASS``, but this record is of run 8.
