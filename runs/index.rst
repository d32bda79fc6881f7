Runs
====

One row per run that decided something. Setup figures are at SS with 5%
derates and 28 ps of uncertainty; until the clock tree is built they use ideal
clocks and placement parasitics. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place_tru_bank
     - tru_bank
     - 0bf0335
     - detailed placement
     - +229.1
     - 0
     - not run
     - not run
     - not run
     - 4,682
   * - place_tru_tx
     - tru_tx
     - 0bf0335
     - detailed placement
     - +181.4
     - 0
     - not run
     - not run
     - not run
     - 3,856
   * - place_tru_top (routability-driven placement)
     - tru_top
     - before 0bf0335
     - detailed placement
     - -450.4
     - -45,700
     - not run
     - about 1,150 at global placement
     - not run
     - not recorded
   * - place_tru_top
     - tru_top
     - 0bf0335
     - detailed placement
     - +90.2
     - 0
     - not run
     - not run
     - not run
     - 2,632 own cells
   * - route_tru_bank (rebuild, sign-off)
     - tru_bank
     - 4aaa612
     - GDS and sign-off (SIGNOFF PASS)
     - +71.4
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,956 (1,756 cells)
   * - route_tru_tx (rebuild, sign-off)
     - tru_tx
     - 4aaa612
     - GDS and sign-off (SIGNOFF PASS)
     - +73.7
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 4,256 (3,741 cells)
   * - route_tru_top, first tree (rebuild)
     - tru_top
     - 386a8c3
     - global route, stopped (not converging)
     - -113.8 (sign-off reading of the tree)
     - not recorded
     - +62.9 (FF, flow report)
     - over 100 passes, not converging
     - not run
     - 3,109 own cells
   * - route_tru_top, second tree (rebuild)
     - tru_top
     - 34fd0ca
     - global route
     - -104.4 (flow report of the tree)
     - -611.6 (flow report)
     - +62.9 (FF, flow report)
     - 468 after 30 passes
     - not run
     - 3,109 own cells
   * - route_tru_top, to GDS and sign-off
     - tru_top
     - ef5375a (sign-off at f8ad308)
     - GDS and sign-off (SIGNOFF FAIL)
     - -1,883.6
     - -185,200 (558 endpoints)
     - -271.3 (FF)
     - 468 after 30 passes; 13 router markers after detailed routing
     - 6 (M6.AUX.3)
     - 2,953 own cells (sign-off)
   * - grt_bands_tru_top, trial 1 (22.95 um bands, old partitions)
     - tru_top
     - dd4ef49 (working tree)
     - global route, stopped by GRT-0116
     - not reached
     - not reached
     - -13.5 (SS, flow report of the stock tree)
     - 55 after 30 passes
     - not run
     - not recorded
   * - grt_bands_tru_top, trial 2 (layer adjustment 0.15)
     - tru_top
     - dd4ef49 (working tree)
     - global route, stopped by GRT-0116
     - not reached
     - not reached
     - not reached
     - 91 after 30 passes
     - not run
     - not recorded
   * - grt_bands_tru_top, trial 3 (snoop queue region, trunk)
     - tru_top
     - efb0d48 (worktree)
     - global route, stopped at pass 15
     - -204.1 (flow report of the tree)
     - -20,436.7
     - +36.1 (FF)
     - 7,045 congested gcells at pass 15
     - not run
     - 3,583 cells
   * - route_tru_bank, 78.84 um rebuild
     - tru_bank
     - e48c908 (sign-off at 29b06e1)
     - GDS and sign-off (SIGNOFF PASS)
     - +104.2
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 4,921 (1,721 cells)
   * - route_tru_tx, 78.84 um rebuild
     - tru_tx
     - e48c908 (sign-off at 29b06e1)
     - GDS and sign-off (SIGNOFF PASS)
     - +122.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 4,174 (3,659 cells)
   * - grt_bands_tru_top, new shape
     - tru_top
     - 126c70c
     - global route with repair, stopped in hold repair
     - -278.9 (after repair at global routing, 31 endpoints)
     - -685.5 (endpoints)
     - -132 (into repair at global routing)
     - 0 after 30 passes
     - not run
     - 3,428 cells after the tree
   * - grt_bands_tru_top, new shape, joint receive and snoop region
     - tru_top
     - 79d6434
     - clock tree repair, stopped
     - -649.1 (repair pass 910 of the tree stage)
     - -58,665 (start points)
     - not reached
     - not reached
     - not run
     - not recorded
   * - grt_bands_tru_top, channels closed to placement
     - tru_top
     - 7b94735
     - global route, stopped (overflow after 30 passes)
     - -219.1 (placement); -136.3 after the tree
     - -1,915.7 after the tree
     - -39.2 (FF, after the tree)
     - 2,673 after 3 passes (a route of its own)
     - not run
     - 3,708 cells after the tree
   * - grt_bands_tru_top, channels open, balance to the latest root
     - tru_top
     - 4e46ef5
     - global route with repair, stopped in setup repair
     - +44.9 (placement); met after the tree; -477.1 (after 1,235 repair passes at global routing)
     - 0 after the tree
     - +31.9 (FF, after the tree)
     - 0 after 28 passes
     - not run
     - 3,442 cells after the tree
   * - grt_bands_tru_top, snoop registers in the centre channel
     - tru_top
     - 4e46ef5 with a trial region
     - placement
     - -1,106.6
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - grt_bands_tru_top, snoop output registers in the centre channel
     - tru_top
     - 4e46ef5 with a trial region
     - global route, stopped (overflow after 30 passes)
     - -189.6 (placement); no miss after the tree (the hold refit's count)
     - not recorded
     - no miss after the tree (the hold refit's count)
     - not cleared after 30 passes
     - not run
     - not recorded
   * - eco_tru_bank, second round (slew margin 10%)
     - tru_bank B
     - 1adb490
     - B GDS and sign-off (SIGNOFF PASS)
     - +97.4
     - 0
     - +3.7 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 364 of 12,366 instances touched
   * - grt_bands_tru_top, fab_out pins 74 um west
     - tru_top
     - 4e46ef5 with pins.tcl changed
     - global route, stopped in repair (overflow)
     - +48.7 (placement); -12.3 after the tree (1 endpoint)
     - -12.3 after the tree
     - +26.0 (FF, after the tree)
     - 5,700 after 30 passes
     - not run
     - 3,294 cells after the tree
   * - grt_bands_tru_top, fab_out pins west and channels closed
     - tru_top
     - 4e46ef5 with pins.tcl and the channel rows of 7b94735
     - global route, stopped (overflow after 30 passes)
     - +29.0 (placement); met after the tree
     - 0 after the tree
     - +71.1 (FF, after the tree)
     - not cleared after 30 passes
     - not run
     - 3,493 cells after the tree
   * - grt_bands_tru_top, snoop queue at the east end of the north band (E)
     - tru_top
     - 29a7961 (run in a build of its own before the commit, same scripts)
     - global route with repair; detailed routing at 29 violations after 10 stubborn-tile passes, not finished; restarted with the trunk's M5 rule narrowed, stopped at 1,269 after its second pass for G
     - -49.4 (placement); met after the tree; -191.7 after repair at global routing (51 endpoints)
     - -3,804.8 at global routing
     - +43.4 (FF, global routing)
     - 0 after 100 passes (20 after 30)
     - not run
     - 3,705.6 cells at global routing
   * - grt_bands_tru_top, snoop queue in the south band east of bank 3 (Y)
     - tru_top
     - 29a7961 with release_tree.tcl changed
     - global route, stopped (overflow)
     - -116.9 (placement); -13.1 after the tree (1 endpoint)
     - -13.1 after the tree
     - +27.5 (FF, after the tree)
     - 654 after 20 passes
     - not run
     - 3,304.0 cells after the tree
   * - grt_bands_tru_top, snoop queue round the east end of bank 3 (C)
     - tru_top
     - 29a7961 with release_tree.tcl changed
     - global route, stopped (overflow)
     - -69.3 (placement); -11.4 after the tree (1 endpoint)
     - -11.4 after the tree
     - +56.4 (FF, after the tree)
     - 3,423 after 10 passes
     - not run
     - 3,319.4 cells after the tree
   * - grt_bands_tru_top, snoop queue in the north band and the east channel (C2)
     - tru_top
     - 29a7961 with release_tree.tcl changed
     - global route, stopped (overflow)
     - -98.6 (placement); -40.1 after the tree (16 endpoints)
     - -432.0 after the tree
     - -21.6 (FF, after the tree)
     - 280 after 15 passes
     - not run
     - 3,363.2 cells after the tree
   * - grt_bands_tru_top, 15% held back on M4 to M7 (G)
     - tru_top
     - 61bd397 (global route stage run in a build of its own on E's tree database before the commit, same scripts)
     - global route with repair
     - -57.6 after repair at global routing (17 endpoints)
     - -660.9 at global routing
     - +43.3 (FF, global routing)
     - 0 after 9 passes
     - not run
     - 3,436.0 cells at global routing
   * - route_tru_top, rebuild (G's global route)
     - tru_top
     - f098b12 (route stage, eight threads)
     - detailed route; final stage's route ECO, whose router stopped with DRT-1231 and rerouted every signal net
     - -49.3 on its own extraction before the route ECO (34 endpoints); -180.5 after it (41 endpoints)
     - -575.8 before the route ECO; -3,662.9 after it
     - -12.5 (FF) before the route ECO; -15.0 (FF) after it
     - 0 (global route)
     - 0 router violations after 7 passes; 0 after the ECO's full reroute (35 passes)
     - 3,471.9 cells after the route ECO
   * - route_tru_top, rebuild from an empty build, route ECO with retries (two passes)
     - tru_top
     - 3a417bf to 5439d49 (final stage by hand after the second pass stopped)
     - route ECO: first pass routed after one DRT-1231 retry; second pass stopped with DRT-0206
     - -161.3 after the first pass (37 endpoints)
     - -3,083.6
     - -8.3 (FF)
     - 0 (global route)
     - two clock trunk nets open (sign-off's parasitics check); database not kept as final
     - 3,471.9 cells after the first pass
   * - route_tru_top, sign-off of the rebuild without the route ECO
     - tru_top
     - 4afd856
     - final database, GDS, sign-off (SIGNOFF FAIL, 22 checks passed)
     - -49.3 (19 endpoints)
     - -575.8
     - -16.6 (FF); removal -83.4 in shift mode
     - 0 (global route)
     - 16 markers (M4.W.3, M6.W.3) on 167 of 832 windows; LVS passes
     - 3,436.0 cells
   * - route_tru_top, trial: clock trunk rule at three times the minimum width on M4 and M6
     - tru_top
     - fa18571 with pre_detail_route.tcl changed (build copy, not adopted)
     - detailed route, final, GDS, partial sign-off
     - -47.2 (19 endpoints)
     - -546.5
     - -23.6 (FF)
     - 0 (global route)
     - no marker on the 167 windows judged
     - 3,436.0 cells
   * - closure_tru_top, global route trials 1 to 5 (and 2' to 5' on the old grid)
     - tru_top
     - 70fb995 to 023938f (working tree)
     - global route with repair
     - -281.7 to +7.1 (trial 5)
     - -7,493.7 to 0
     - +15.1 (FF, trial 5)
     - 0 after 11 to 38 passes
     - not run
     - 3,470 cells at the tree
   * - closure_tru_top, routed with port buffers and the second repair
     - tru_top
     - 901e38a
     - final database, GDS, sign-off (SIGNOFF FAIL, 25 checks passed)
     - -13.9 (6 endpoints; -25.0 in the flow's report)
     - -77.2 (flow)
     - -31.7 (FF, 21 endpoints)
     - 0 (global route)
     - no marker on the 167 windows judged; LVS passes; IR 1.79%
     - 3,596.1 cells
   * - closure_tru_top, second repair at 40% with no timing repair after it
     - tru_top
     - f8f90d8
     - global route with repair (stopped in detailed routing)
     - -39.4 (10 endpoints)
     - -208.5
     - -11.9 (FF)
     - 0 (global route)
     - not run
     - 4,036.8 cells
   * - release, every level from an empty build (make signoff)
     - all
     - a1fdfca to ee68d82
     - sign-off of A at every level and of both partitions' B
     - +8.7 (top), +122.9 (tru_tx), +104.2 (tru_bank), as recorded before
     - 0
     - +3.8 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - as recorded before
   * - eco_tru_top, top's B with a plain global route of the touched nets
     - tru_top
     - eb374a7
     - detailed routing of the first pass
     - -12.3 before repair (ECO's timing, B's SDC and views)
     - not recorded
     - -1.2 (FF, B's 10 ps) before repair
     - 0 (7,460 nets)
     - 26,165 router violations after the first pass, 20 to 33 from the twelfth on, still routing when recorded
     - not recorded
   * - eco_tru_top, top's B: touched nets alone, 64 router passes, two passes and the setup step
     - tru_top
     - 7b5b832
     - B's sign-off (SIGNOFF FAIL: routing, DRC, LVS, parasitics on the clock trunk; electrical, 23 pins)
     - +18.4 (sign-off, B)
     - not recorded
     - +4.9 (FF, B's 10 ps)
     - 0 (864 nets)
     - first pass 0 router markers; after the second, one clock net open, 19 routing and 4 M4.W.5 markers on clock nets
     - 3,915.9 (cells)
   * - flat_timing_probe, u_bank0's clock later by 0 to 15 ps
     - all three
     - 6a25479
     - flat timing of the release build's finals
     - -8.8 to -13.5 (flat, func SS)
     - -18.5 to -38.4
     - +22.0 (SS)
     - not run
     - not run
     - as built
   * - eco_tru_top, top's B with the clock nets held while it routes (two passes)
     - tru_top
     - d8fdfb5
     - B's sign-off (SIGNOFF FAIL: routing 29 and DRC 24 markers between signal and clock wires; electrical, 19 pins)
     - +11.1 (sign-off, B)
     - not recorded
     - +3.4 (FF, B's 10 ps)
     - 0 (864 nets)
     - 29 routing markers; no net open
     - not recorded
   * - release, every level from an empty build (make signoff)
     - all
     - 58f87ef (d19ec4a at the top's B sign-off)
     - sign-off of A at every level and of both partitions' B; flat timing, scan shift and targets pass
     - +20.7 (top), +122.9 (tru_tx), +104.2 (tru_bank)
     - 0
     - +3.8 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 3,867.4 cells (top)
   * - eco_tru_top, top's B: clock nets held, then released from the second pass, three passes
     - tru_top
     - 58f87ef (scripts of 5d87ac3)
     - B's sign-off (SIGNOFF FAIL: routing 2, DRC 1; electrical, 22 pins)
     - +5.8 (sign-off, B)
     - not recorded
     - +3.1 (FF, B's 10 ps)
     - 0 (863 nets in the first pass)
     - 2 routing markers, 1 DRC; release left clock_trunk_3_net open in the third pass, held result kept
     - not recorded
   * - view_derate, tru_bank's views with and without the derate
     - tru_bank
     - 3d63372
     - views of the final database
     - not run
     - not run
     - not run
     - not run
     - not run
     - as built
   * - release, every level from an empty build with the mended RTL (make signoff, partitions' and top's sign-off by hand)
     - all
     - c9445b8 (2b2ce91 and b74854b for tru_bank and the feeds)
     - sign-off of A at both partitions and of tru_bank's B pass; the top's sign-off fails slack
     - -143.7 (top), +120.9 (tru_tx), +114.7 (tru_bank)
     - -568.0 (top, flow's final report)
     - -0.7 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 3,992.8 cells (top)
   * - release, every level from an empty build with the second offer, tag map and link_active copy (make signoff; the top's B and the release checks by hand)
     - all
     - df71d20
     - sign-off of A at both partitions and of tru_bank's B pass; the top's A fails electrical (1 pin) and slack (2 pins); tru_tx's B fails electrical (13 pins); scan shift and targets pass, flat timing fails
     - +4.5 (top, registers; -3.4 on scan_out[17]), +99.4 (tru_tx), +11.7 (tru_bank)
     - -3.4 (top, sign-off)
     - -9.6 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 3,952.2 cells (top)
   * - release, every level from an empty build with the top's repair mends (make signoff; the top from global routing, its sign-off, tru_tx's B and the release checks by hand)
     - all
     - 1fb3322 to 08d2d58
     - sign-off of A at both partitions and of B at both partitions pass; the top's A fails one hold pin (and the stale pending row of electrical); flat timing, scan chains and targets pass; the top's B not run
     - +22.1 (top), +99.4 (tru_tx), +11.7 (tru_bank)
     - 0 (top, sign-off)
     - -11.3 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 4,117 cells (top)
   * - release, every level from an empty build with every top-pin input of tru_tx delayed (make signoff, stopped before tru_tx's and the top's B)
     - all
     - cf12b43
     - sign-off of A passes every timing item at every level (the top failed only on a stale pending row); flat timing, scan shift and targets pass
     - +9.2 (top), +51.5 (tru_tx), +11.7 (tru_bank)
     - 0
     - +6.7 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 4,111 cells (top)
   * - release, every level from an empty build with pl_trdy delayed inside tru_tx (make signoff)
     - all
     - b8341ee, moved to 3503b66 before the top's sign-off
     - sign-off of A passes at every level, and of B at both partitions; flat timing fails setup at SS by 11.1 ps into u_bank0 (25.3 ps in B); the top's B sign-off fails routing, drc, electrical and slack; the touch report passes
     - +16.9 (top), +54.1 (tru_tx), +11.7 (tru_bank); flat -11.1
     - -11.1 (flat timing)
     - +7.2 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 4,126 cells (top)
   * - release, every level from an empty build on 81fb9ee's files for A (make signoff; the top's B restarted by hand after mends of its scripts)
     - all
     - 81fb9ee (A), scripts of B from 44f89a5 to c05654f
     - sign-off of A passes at every level, and of B at both partitions; flat timing fails setup at SS by 8.6 ps into u_bank0; scan shift and targets pass
     - +14.5 (top), +54.1 (tru_tx), +11.7 (tru_bank); flat -8.6
     - -8.6 (flat timing)
     - +3.8 (top, FF)
     - 0 (top global route)
     - no marker; LVS passes at every level
     - 4,126 cells (top)
   * - eco_tru_top, top's B with keep-outs from the router's check, estimates and setup repair in every pass, the slow clock net on M6-M7 (first pass)
     - tru_top
     - 81fb9ee (scripts of c05654f)
     - first pass of the ECO
     - +0.3 (ECO's own extraction, B)
     - not recorded
     - -1.2 (FF, B's 10 ps, ECO's own extraction)
     - 0 (641 nets)
     - 2 markers against held clock wiring left by the router's check (33 before the keep-out rounds)
     - not recorded
   * - eco_tru_top, the same ECO's second pass, signed off by hand (the third pass killed for want of memory)
     - tru_top
     - 81fb9ee (scripts of c05654f; sign-off in a worktree at 9178bab)
     - B's sign-off of the second pass's database (SIGNOFF FAIL: routing 2, DRC 2, electrical 4 pins up to 105.4 ps, setup -1.3 ps)
     - -1.3 (sign-off, B)
     - -1.3
     - +0.2 (FF, B's 10 ps)
     - 0 (164 nets in the second pass)
     - 2 routing markers, 2 DRC
     - not recorded
   * - release, the top on the partitions' tables views (three runs, stopped at global routing)
     - tru_top
     - 2cc5068, 19df8dd, 7d79bab (partitions kept from the build of 81fb9ee's files)
     - global route stage's repair; no layout finished
     - -130.1 and -223.0 (global routing, after the first repair)
     - -276.1 and -228.9 (endpoint TNS)
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - eco_tru_top, top's B on the tables views with three keep-out rounds, through sign-off, flat timing and the touch report (by hand)
     - tru_top
     - 81fb9ee for A (scripts of c619404 for the top's B, views of 2cc5068 for the partitions' B)
     - B's sign-off (SIGNOFF FAIL: electrical 1 pin at 101.3 ps, hold -0.24 ps at FF; routing and DRC clean); B's flat timing passes; touch 2.16%
     - +6.5 (sign-off, B); flat +5.2
     - 0
     - -0.24 (FF, B's 10 ps); flat +3.5
     - 0 markers against held clock wiring after three keep-out rounds (34, 4, 1)
     - no routing marker, no DRC error; LVS passes
     - 4,170.7 (top, cells)
   * - eco_tru_top, the finish step of 9d9cba5 run again on that database, B's sign-off twice (the second without the rows it asked to remove)
     - tru_top
     - 81fb9ee for A (scripts of c619404, finish step of 9d9cba5)
     - SIGNOFF PASS tru_top_b, 30 checks; B's flat timing passes; touch 2.17%
     - +6.5 (sign-off, B); flat +5.2
     - 0
     - +0.74 (FF, B's 10 ps); flat +3.5
     - 0 markers against held clock wiring
     - no routing marker, no DRC error; LVS passes
     - 4,170.7 (top, cells)
