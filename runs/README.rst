Runs
====

One row per flow run that decided something. Timing is at SS (0.63 V,
100 C) with 5% OCV, 10% on the SRAMs, the specification's uncertainty, scan
flops and clock gates, and ideal clocks before the clock tree. Hold is the
worst hold slack that the flow reported. Overflow is from global routing or
its estimate. A dash means not measured at that stage. Records of the runs
are the .rst files beside this one. The long BEST_ITER simulations of
release 1.1 are not flow runs and have no row; runs/014 records them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - cell area um2
     - utilization
   * - p1
     - work tree before de7f20a
     - partition
     - detailed placement
     - -50.3
     - -1,328
     - -
     - -
     - -
     - 68,042
     - 8,646
     - 50.2%
   * - p2
     - work tree before de7f20a
     - partition
     - detailed placement
     - +8.9
     - 0
     - -1.8
     - 0 (estimate)
     - -
     - 83,242
     - 9,262
     - 49.6%
   * - p3
     - trial of de7f20a's synthesis
     - partition
     - detailed placement
     - +65.9
     - 0
     - -
     - -
     - -
     - 57,451
     - 6,805
     - 50.5%
   * - t1
     - work tree of f6155e6, stand-in partition
     - top
     - detailed placement
     - 0 (+176 worst)
     - 0
     - -
     - -
     - -
     - 16,942
     - 2,136
     - 84.2% with macros
   * - p4
     - 94e07bf
     - partition
     - detailed placement
     - +48.1 (worst)
     - 0
     - -
     - -
     - -
     - 58,076
     - 6,839
     - 50.6%
   * - t2
     - 84b1e65
     - top
     - detailed placement
     - +177 (worst)
     - 0
     - -
     - -
     - -
     - 21,271
     - 2,445
     - 84.4% with the partitions
   * - p5
     - 84b1e65
     - partition
     - global route
     - +1.9
     - 0
     - +10.0
     - 0
     - 2,415 after the 1st router pass
     - 61,666
     - 7,221
     - 51.6%
   * - p6
     - 84b1e65's flow, rebuilt at 6943b6f
     - partition
     - final (GDS)
     - +6.7
     - 0
     - +0.7
     - 0
     - 0 after 7 router passes
     - 61,666
     - 7,221
     - 51.6%
   * - t3a
     - 6943b6f with the changes of 807d8c7
     - top
     - clock tree with the placed partition's views (about 2 ns of delay cells)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - t3b
     - 807d8c7
     - top
     - clock tree (stopped in hold repair)
     - -
     - -
     - -34 at stage 2 before repair
     - -
     - -
     - -
     - -
     - -
   * - t3c
     - 430a59d
     - top
     - clock tree, before repair (stream insertion 337.3 ps)
     - -
     - -
     - -97 worst, 1,871 endpoints before repair
     - -
     - -
     - -
     - -
     - -
   * - g1
     - 733e200
     - top
     - power grid on the placed top (shift IR 1.117% VDD, 1.022% VSS)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - t4
     - c64f845
     - top
     - clock tree (p6 views; routing stopped in the second pass)
     - +30.4 at global route
     - 0
     - +6.6 at global route
     - 0
     - 6,974 after the first pass
     - 23,633 at global route
     - -
     - -
   * - t5
     - c395ef7 (density 0.35 before its commit)
     - top
     - clock tree (p6 views)
     - -
     - -
     - +15 (margin)
     - -
     - -
     - -
     - -
     - -
   * - p7
     - c395ef7, ECO stage 3196e3e
     - partition
     - final, after the ECO
     - +5.2
     - 0
     - +2.9
     - 0
     - 0
     - 62,176
     - 7,262
     - 51.7%
   * - t6
     - 3196e3e (p7's views)
     - top
     - final (12 router violations left)
     - +24.7
     - 0
     - -11.5
     - 0
     - 12
     - 23,677
     - 2,830
     - -
   * - t6 ECO trial
     - work tree before 530f271, on t6's routed database
     - top
     - ECO, stopped in detailed routing
     - +24.7 before
     - -
     - -11.5 before
     - -
     - 1,552 after the first pass
     - -
     - -
     - -
   * - t7, first attempt
     - work tree before 2521637 (resets with 1,250 ps input delay)
     - top
     - clock tree, stopped in global routing
     - -1,105.9
     - -51,569.6
     - -28.6
     - -
     - -
     - -
     - -
     - -
   * - t7
     - 2521637 (p7's views)
     - top
     - final
     - +75.2
     - 0
     - +4.4
     - 0
     - 0
     - 25,279
     - 3,147
     - -
   * - t7 with its ECO
     - b21f060 (final stage only)
     - top
     - final, after the ECO
     - +74.9
     - 0
     - +4.6
     - 0
     - 0
     - 25,281
     - 3,147
     - -
   * - p8 first attempt (stopped)
     - 6aec95d, run of record
     - partition
     - clock tree, hold repair stalled at a 20 ps hold margin
     - +22.4
     - 0
     - -44.8
     - -
     - -
     - -
     - -
     - -
   * - p8
     - 7106833, run of record
     - partition
     - final, after the ECO
     - +18.9
     - 0
     - +5.2
     - 0
     - 0 after 8 router passes
     - 62,291
     - 7,274
     - 51.8%
   * - t8
     - 8933052, then 79f3df5 from global route; p8's views; run of record
     - top
     - final (GDS); the ECO stage had nothing to do
     - +73.9
     - 0
     - +0.8
     - 0
     - 0 after 5 router passes
     - 25,055 with taps
     - 2,982
     - -
   * - t8
     - sign-off at 744f7da, same databases
     - top
     - sign-off, every mode and corner
     - +143.4
     - 0
     - +0.8 (FF)
     - -
     - SIGNOFF PASS
     - 20,329 placed
     - 2,982
     - -
   * - p8, t8 rebuilt
     - e0e3ddf, fresh clone on a new machine
     - both
     - final (GDS), no sign-off run
     - +18.9 and +73.9
     - 0
     - +5.2 and +0.8
     - 0
     - not read
     - as p8 and t8
     - as p8 and t8
     - -
   * - p8, t8 rebuilt again
     - 9d043aa, on the next new machine
     - both
     - final (GDS); partition sign-off without --record
     - +18.9 and +73.9
     - 0
     - +5.2 and +0.8
     - 0
     - partition sign-off PASS
     - as p8 and t8
     - as p8 and t8
     - -
   * - e1
     - be55104
     - top, ECO on t8
     - detailed route, final
     - -
     - -
     - -
     - -
     - 0 (7 passes)
     - 20,436 placed
     - -
     - 536 nets rerouted
   * - e2 to e6
     - b95a0ea to 4a7408f
     - top, ECO on t8
     - detailed route with the other wires held
     - -
     - -
     - -
     - -
     - 7 or 14 shorts, or stopped
     - -
     - -
     - no routed database
   * - e7
     - 4a7408f
     - top, ECO on t8 (release 1.1)
     - final (GDS), sign-off
     - +136.5
     - 0
     - +0.7
     - 0
     - 0
     - 20,436 placed
     - 2,997
     - 536 nets rerouted
   * - e8
     - f54b2dd's scripts, no freed net
     - top, ECO on t8, patch routed with 1.0's wires held (runs/013)
     - detailed route in the scratch session
     - -
     - -
     - -
     - -
     - 7 M2 shorts after 64 passes
     - -
     - -
     - not spliced
   * - e9
     - f54b2dd
     - top, ECO on t8, 6 nets freed
     - final (GDS), sign-off without --record
     - +139.2
     - 0
     - +1.1
     - 0
     - router 0; sign-off routing 130, LVS 25 shorts
     - 20,436 placed
     - 2,997
     - 185 nets rerouted
   * - e10
     - b9fb2af's free list, e9's scripts
     - top, ECO on t8, 96 nets freed
     - final (GDS), routing, LVS, frozen, goals, slack
     - +141.6
     - 0
     - +1.1
     - 0
     - router 0; sign-off routing 14, LVS clean
     - 20,436 placed
     - -
     - 245 nets rerouted; flat shift hold -1.4 ps
   * - e11
     - b9fb2af
     - top, ECO on t8, 110 freed, held rule-spaced wires grown, one hold cell
     - final (GDS), routing, LVS, frozen, goals, slack
     - +142.5
     - 0
     - +1.1
     - 0
     - router 0; sign-off routing 16, LVS clean
     - 20,437 placed
     - -
     - 260 nets rerouted
   * - e12
     - b9fb2af and a repair route (not kept)
     - top, ECO on t8
     - repair route of the whole top after the splice
     - -
     - -
     - -
     - -
     - 394 at the first pass; stopped
     - -
     - -
     - -
   * - e13
     - 9392cb6
     - top, ECO on t8, 124 nets freed
     - final (GDS), sign-off --record stopped after LVS and routing
     - -
     - -
     - -
     - 0
     - router 0; sign-off routing 4, LVS clean
     - 20,437 placed
     - -
     - 260 nets rerouted (own count)
   * - e14
     - 617495f
     - top, ECO on t8, 128 nets freed
     - final (GDS), sign-off --record stopped after LVS and routing; own checks
     - -
     - -
     - -
     - 0
     - router 0; sign-off routing 1, LVS clean
     - 20,437 placed
     - 2,997
     - 261 nets rerouted (own count)
   * - e15
     - ffdd52d
     - top, ECO on t8, 129 nets freed
     - final (GDS), sign-off --record (SIGNOFF FAIL, 28 passed), own checks, views
     - +145.6
     - 0
     - +0.8
     - 0
     - router 0; sign-off routing and DRC 1 (corner spacing, M3), LVS clean
     - 20,437 placed
     - 2,997
     - 268 nets rerouted
   * - e16
     - (b6567a5)
     - top, ECO on t8, 130 nets freed
     - final (GDS), routing check
     - -
     - -
     - -
     - -
     - router 0; sign-off routing 4 (corner spacing, M2 and M3)
     - 20,437 placed
     - -
     - -
   * - e17
     - b6567a5
     - top, ECO on t8, e16 and local round 01 (7 nets); release 1.1, what make eco builds (runs/013)
     - final (GDS), sign-off --record and --release (SIGNOFF PASS), own checks, views twice
     - +144.75
     - 0
     - +0.814
     - 0
     - router 0; sign-off routing, DRC and LVS clean
     - 20,437 placed
     - 2,997
     - 272 nets rerouted
   * - g1
     - work tree before e397fd0 (no grade patch)
     - partition, 1.0 GHz grade, release 1.1's RTL (runs/015)
     - detailed placement, no timing repair
     - -5.9
     - -
     - -
     - -
     - -
     - 53,994 synthesized
     - 6,420 synthesized
     - -
   * - g2
     - e397fd0
     - partition, 1.0 GHz grade, lane control copies (runs/015)
     - final (GDS), views
     - +16.6
     - 0
     - +4.3
     - 0
     - 0 after 7 passes
     - 66,160
     - 7,661
     - 52.9%
   * - g3
     - 899ceda (reset hold budget only)
     - top, 1.0 GHz grade, from g2's clock-tree views (runs/016)
     - clock tree
     - -20.9 after repair (stream input)
     - -
     - +15.0
     - -
     - -
     - -
     - -
     - branch offset 388 ps with these views
   * - g4
     - 8dc09d2
     - top, 1.0 GHz grade, from g2's final views (runs/016)
     - detailed route, flow's ECO stopped
     - -22.9 routed
     - -25.0
     - +5.2
     - 0
     - 0
     - -
     - -
     - offset 305.6 ps at the tree (estimates)
   * - g5
     - work tree before 62530ce (setup repair in the flow's ECO)
     - top, 1.0 GHz grade, g4's route
     - final ECO, stopped with DRT-1231
     - -
     - -
     - -
     - -
     - 363 after 2 ECO passes
     - -
     - -
     - -
   * - g6
     - 62530ce's VT ECO on g4's route
     - top, 1.0 GHz grade, g4 and the VT ECO (runs/016)
     - final (GDS), sign-off without rebuilt
     - +8.2
     - 0
     - +5.2
     - 0
     - 0
     - -
     - -
     - pins differ from 1.0's (229); offset 287.8 ps routed
   * - g7
     - 62530ce
     - top, 1.0 GHz grade, 1.0's pins kept (runs/016)
     - detailed route; finishing not run
     - -
     - -
     - -
     - 0
     - 0
     - -
     - -
     - -
   * - g8
     - 4871a1f
     - top (1.0 GHz)
     - ECO (VT only)
     - +37.4
     - -
     - -2.9
     - none
     - 0 router violations
     - -
     - -
     - -
   * - t13a
     - 4871a1f
     - top (850 MHz, release 1.3)
     - clock tree
     - +2.0
     - -
     - -61.9
     - -
     - -
     - -
     - -
     - -
   * - g8 final
     - 7fc1fe1 (from g8's routed database)
     - top (1.0 GHz)
     - final, sign-off
     - +37.4
     - -
     - +4.7
     - none
     - 0 (sign-off DRC pass)
     - -
     - 3,083.1
     - -
   * - t13b
     - 65b392c
     - top (850 MHz, release 1.3)
     - global route
     - +4.0
     - -
     - +15.0
     - none
     - -
     - -
     - -
     - -
   * - t13b final
     - 65b392c (route and final at 76b1dd1)
     - top (850 MHz, release 1.3)
     - final, sign-off
     - +9.9
     - -
     - +7.4
     - none
     - 0 (sign-off DRC pass)
     - -
     - 3,026.6
     - -
   * - g9 final
     - e006fae (g8's route, final stage again)
     - top (1.0 GHz)
     - final, sign-off
     - +37.4
     - -
     - +4.7
     - none
     - 0 (sign-off DRC pass)
     - -
     - 3,083.1
     - -
   * - t13c final
     - e006fae (t13b's route, final stage again)
     - top (850 MHz, release 1.3)
     - final, sign-off
     - +9.9
     - -
     - +8.2
     - none
     - 0 (sign-off DRC pass)
     - -
     - 3,026.6
     - -
