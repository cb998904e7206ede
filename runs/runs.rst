Runs
====

Each row is one layout run of the full design at SS. Timing is the flow's own
estimate unless the stage is sign-off, which extracts parasitics. Cells and
utilization count logic, flops, taps, clock tree, hold and repair cells, and
leave out filler and decap cells. Records of the runs that decided something
are beside this file. Trials that went only to global routing are in the
record of run 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - GR overflow (tracks)
     - router DRC
     - cell area (um2)
     - cells
     - hold cells
     - utilization
     - record
   * - 1
     - synthesis
     - +23 (estimate)
     -
     -
     -
     -
     - 9,824
     - 62,302
     -
     -
     - r01_first_synthesis.rst
   * - 2
     - placement, no repair
     - -51.7
     - -577
     - -9.0
     -
     -
     - 10,137
     -
     -
     -
     - r02_placement.rst
   * - 2b
     - placement, setup repair
     - 0.0
     - 0.0
     - -11.6
     -
     -
     - 10,160
     -
     -
     -
     - r02_placement.rst
   * - 3a
     - global route, first tree
     - -84
     - -1,250
     - -404
     - 2,581
     -
     - 13,100
     -
     -
     -
     - r03_clock_tree.rst
   * - 3b
     - global route, fixed tree
     - -7.5
     - -7.5
     - +10
     - 2,689
     -
     - 12,900
     -
     -
     -
     - r03_clock_tree.rst
   * - 4
     - sign-off (extracted)
     - +20.5
     - 0
     - -341 (shift, one crossing)
     - 2,689
     - 0
     - 12,851
     -
     -
     -
     - r04_first_signoff.rst
   * - 5
     - sign-off (extracted)
     - +23.2
     - 0
     - +3.3 func; -44.4 shift (one synchronizer input)
     - 2,415
     - 0
     - 12,803
     - 81,987
     - 9,545
     - 59.4%
     - r05_second_signoff.rst
   * - 6
     - global route (stopped)
     - -167
     - -1,323
     - +4.3
     - 2,681
     -
     -
     -
     - 5,664 so far
     -
     - r08_closure.rst
   * - 7
     - global route (stopped)
     - 0.0
     - 0.0
     - +3.0
     - 465
     -
     -
     -
     - 6,399 so far
     -
     - r08_closure.rst
   * - 8
     - sign-off (extracted)
     - +5.6
     - 0
     - -4.0 (FF, 68 ends)
     - 30
     - 0
     - 12,276
     - 79,478
     - 2,165
     - 56.1%
     - r08_closure.rst
   * - 9
     - sign-off (extracted), clean checkout
     - +8.4
     - 0
     - +1.4 (FF)
     - 30
     - 0
     - 12,298
     - 79,850
     - 2,535
     - 56.2%
     - r10_clean_rebuild.rst
   * - 10
     - sign-off (extracted), clean checkout, SIGNOFF PASS
     - +8.4
     - 0
     - +1.4 (FF)
     - 30
     - 0
     - 12,298
     - 79,850
     - 2,535
     - 56.2%
     - r11_signed_off.rst
   * - 11
     - release: clean checkout, ``make signoff`` and ``signoff run --release``, both SIGNOFF PASS
     - +8.4
     - 0
     - +1.4 (FF)
     - 30
     - 0
     - 12,298
     - 79,850
     - 2,535
     - 56.2%
     - r12_release.rst
   * - 12
     - release 1.1 ECO on the run-11 database, sign-off (extracted), SIGNOFF PASS
     - +5.7
     - 0
     - +1.4 (FF)
     - 30 (run 11's; the ECO routes incrementally)
     - 0
     - 12,306
     - 79,935
     - 2,535
     - 56.3%
     - r13_eco_1v1.rst
   * - 13
     - release 1.1: clean checkout, ``make signoff`` (1.0 and the ECO) and ``signoff run --release`` of the ECO, all SIGNOFF PASS
     - +5.7
     - 0
     - +1.4 (FF)
     - 30 (run 11's)
     - 0
     - 12,306
     - 79,935
     - 2,535
     - 56.3%
     - r13_eco_1v1.rst
   * - 14
     - release 1.2, first layout of the gated RTL, post-route repair (flow's
       estimate); own skew check 84.2 ps at SS (fails), pins re-placed by the
       pin placer (sign-off ``frozen`` fails)
     - +1.8
     - 0
     - +5.1
     - 40
     - 0
     - 11,960
     - 74,053
     - 2,941
     - 54.7%
     - r15_gating_1v2.rst
   * - 15
     - as 14, the SRAM target held within the skew limit (flow's estimate);
       skew 51.9 ps, pins still re-placed
     - +1.0
     - 0
     - +5.1
     - 38
     - 0
     - 11,948
     - 73,880
     - 2,663
     - 54.7%
     - r15_gating_1v2.rst
   * - 16
     - as 15, pins of release 1.0's floorplan; sign-off of every check but
       mutants and DRC, then stopped (the same layout as run 17)
     - +31.3
     - 0
     - +2.8 (FF)
     - 96
     - 0
     - 11,991
     - 74,121
     - 2,933
     - 54.8%
     - r15_gating_1v2.rst
   * - 17
     - release 1.2: clean checkout of 9b4b00a, ``make signoff`` (1.0 and 1.1
       sign-off runs failed, see the record), ``signoff run --record --only``
       and ``signoff run --release`` of 1.2, SIGNOFF PASS
     - +31.3
     - 0
     - +2.8 (FF)
     - 96
     - 0
     - 11,991
     - 74,121
     - 2,933
     - 54.8%
     - r15_gating_1v2.rst
   * - 18
     - release 1.3, first layout: 1.2's scripts at 833.3 ps; sign-off of
       slack, electrical, clocks and power; own skew check 160.1 ps, FAIL
     - -0.6
     - -0.6
     - +3.0 (FF)
     - 310
     - 0
     -
     - 76,022
     -
     -
     - r16_speed_1v3.rst
   * - 19
     - as 18, a copy of each clock gate whose flops lie on both sides of
       the keep-out; sign-off of slack, electrical, clocks, power and
       equivalence, then the record
     - +10.4
     - 0
     - +1.0 (FF)
     - 355
     - 0
     - 12,008
     - 74,598
     - 2,080
     - 54.9%
     - r16_speed_1v3.rst
   * - 20
     - release 1.3: ``signoff run --release`` on 5676011 with the run-19
       layout, SIGNOFF PASS (the first, on ab6443a, failed crossings only)
     - +10.4
     - 0
     - +1.0 (FF)
     - 355
     - 0
     - 12,008
     - 74,598
     - 2,080
     - 54.9%
     - r16_speed_1v3.rst
   * - 21
     - release 1.4: 79 spare groups on the run-19 database, 1.3's fill and
       finish; ``signoff run --record`` on d2f6ad7, SIGNOFF PASS (a first
       layout of 64 groups failed the spare check on blockages and reach)
     - +10.35
     - 0
     - +1.03 (FF)
     - 468 (afresh; 1.3 afresh 434)
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r17_spare_1v4.rst
   * - 22
     - release 1.4: ``signoff run --release`` on the run-21 layout with the
       record of 2740efb, SIGNOFF PASS (30 passed, release true)
     - +10.35
     - 0
     - +1.03 (FF)
     - 468 (afresh)
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r17_spare_1v4.rst
   * - 23
     - release 1.4.1: 20 spares and 9 pins of 1.4 rewired on 1.4's final
       database, 48 nets routed (f88b331); ``signoff run --record --only``
       the layout checks, all passed, ``goals`` failed on the bench figures
       that it did not run
     - +10.35
     - 0
     - +1.03 (FF)
     - not rerun (no placement change)
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r18_metal_1v4v1.rst
   * - 24
     - release 1.4.1: ``signoff run --record --only design,bench`` on the
       1.4.1 copy of 4dc2924's sources, 8 cycles a pixel at each level
     -
     -
     -
     -
     -
     -
     -
     -
     -
     - r18_metal_1v4v1.rst
   * - 25
     - release 1.4.1: ``signoff run --release`` on the run-23 layout with the
       record of 1e65da0, SIGNOFF PASS (30 passed, release true)
     - +10.35
     - 0
     - +1.03 (FF)
     - not rerun
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r18_metal_1v4v1.rst
   * - 26
     - ``make signoff THREADS=8`` on a clean clone of 4a1872c: six layouts
       rebuilt, 84 released files equal, own checks of 1.0 to 1.4 and
       ``metal-signoff-steps`` (SIGNOFF PASS, 29 passed, 15 of 15 steps) in
       1 h 20 min, peak 17.7 GiB
     - +10.35
     - 0
     - +1.03 (FF)
     - not rerun
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r18_metal_1v4v1.rst
   * - 27
     - ``make signoff THREADS=8`` on a clean clone of 1b2e85c: six layouts
       rebuilt, 84 released files equal, own checks of 1.0 to 1.4 and
       ``metal-signoff-steps`` (SIGNOFF PASS, 29 passed, 15 of 15 steps) in
       1 h 01 min, peak 16.9 GiB
     - +10.35
     - 0
     - +1.03 (FF)
     - not rerun
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r18_metal_1v4v1.rst
   * - 28
     - ``make signoff-all THREADS=8`` in run 27's build folder (59a4c76): 84
       released files equal, the sign-off command and own checks of all six
       releases two at a time, SIGNOFF PASS for each (1.4.1's figures in
       this row), 2 h 01 min
     - +10.35
     - 0
     - +1.03 (FF)
     - not rerun
     - 0
     - 12,207
     - 76,336
     - 2,080
     - 55.8%
     - r18_metal_1v4v1.rst
