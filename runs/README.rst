Runs
====

Each row is one run of the flow on the complete RTL, named by its date and a
short label, with the commit it was built from. Timing is func mode at the SS
corner with 5% OCV and the SDC's uncertainty, on estimated wire parasitics,
with ideal clocks up to placement and the built tree after it. Hold is the
flow's own estimate over both corners. Area is standard-cell area without taps
and fill. A record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold
     - Overflow (GPL, or GRT where named)
     - DRC
     - Cells
     - Cell area (um2)
   * - 2026-12-22 first placement
     - 089497b
     - detailed placement
     - -838.4
     - -548.1
     - not run
     - 2.08 (55 tiles)
     - not routed
     - 132,275
     - 17,209
   * - 2026-12-22 second placement
     - 45e420e
     - detailed placement
     - -640.8
     - -209.9
     - not run
     - 0.19 (9 tiles)
     - not routed
     - 130,620
     - 17,270
   * - 2026-12-22 third placement
     - 4e4616d
     - detailed placement, LVT timing repair
     - -131.9
     - -3.9
     - not run
     - 0.97 (29 tiles)
     - not routed
     - 134,640
     - 17,877
   * - 2026-12-22 fourth placement
     - see record
     - detailed placement, LVT then SLVT timing repair
     - -20.0
     - -0.16
     - not run
     - 0.97 (29 tiles)
     - not routed
     - 134,699
     - 17,883
   * - 2026-12-23 clock tree, second pass
     - see record
     - clock tree with hold repair
     - 0.0 at placement, not measured after the tree
     - 0.0 at placement
     - -183.9 ps after 21,722 buffers
     - not routed
     - not routed
     - 161,625
     - not measured
   * - 2026-12-23 global route
     - see record
     - global route with hold repair
     - -227.5 (before repair, setup not repaired)
     - -37.5
     - +10.0 ps after 2,239 more buffers
     - 0 (GRT, 24.5% usage)
     - not routed
     - 161,625
     - not measured
   * - 2026-12-23 first detailed route
     - 945fc94, with the stage's fix (see record)
     - detailed route, stopped in its second iteration
     - as global route, not repaired
     - as global route
     - as global route
     - 0 (GRT, 24.5% usage)
     - 45,620 after the first iteration
     - 161,625
     - not measured
   * - 2026-12-23 SRAM clock buffers
     - see record
     - global route with hold repair
     - -139.1 (before repair, setup not repaired)
     - -37.0
     - -88.4 ps after the tree's 17,816 buffers, +10.0 ps after 1,691 more
     - 0 (GRT, 24.2% usage)
     - not routed
     - 159,498
     - not measured
   * - 2026-12-23 second detailed route
     - 4b2ed8f (see record)
     - detailed route, stopped in its second iteration
     - -142.7 (global route, not repaired)
     - -39.2
     - -11.1 ps (global route, before repair)
     - 0 (GRT, 26.1% usage)
     - 37,530 after the first iteration
     - as SRAM clock buffers
     - not measured
   * - 2026-12-23 setup repair at global route
     - 8f4b3f4
     - global route with setup and hold repair
     - -52.6 (-157.6 before repair)
     - -9.6 (-42.8 before repair)
     - -88.4 ps after the tree's 17,313 buffers, +10.0 ps after 2,249 more
     - 0 (GRT, 26.0% usage)
     - not routed
     - 159,679
     - not measured
   * - 2026-12-23 scan order by clock arrival (rebuild from synthesis)
     - a9f0dc7
     - clock tree with the scan reorder and hold repair
     - not measured at the tree
     - not measured at the tree
     - +10.0 ps after 9,298 buffers (17,312 and -88.4 ps without the reorder)
     - not routed
     - not routed
     - not measured
     - not measured
   * - 2026-12-23 global route after the scan reorder
     - a9f0dc7
     - global route with setup and hold repair
     - -53.9 (-263.1 before repair)
     - -9.6 (-75.7 before repair)
     - +10.0 ps after 767 more buffers, 10,065 in all
     - 0 (GRT, 26.45% usage)
     - not routed
     - 150,293
     - not measured
   * - 2026-12-23 detailed route bound
     - 4ceb8fe
     - detailed route, stopped in its second iteration
     - as global route
     - as global route
     - as global route
     - 0 (GRT, 26.45% usage)
     - 38,945 after the first iteration
     - 150,293
     - not measured
   * - 2026-12-24 first sign-off
     - d86b222
     - detailed route (first iteration), fill, GDS, full sign-off run
     - -97.0 (sign-off, func SS, extracted)
     - -7.5
     - -1.9 ps at func FF (sign-off, extracted); shift -208.0 ps
     - 0 (GRT, 26.45% usage)
     - 38,945 after the first iteration; sign-off: 25,211 router violations, 1,898 LVS shorts, 14 DRC rules
     - 150,293
     - 19,783 (sign-off)
   * - 2026-12-24 place density 0.50
     - d86b222 with place_density 0.50 (see record)
     - detailed route, first iteration
     - -64.2 (global route, after setup repair)
     - -8.2
     - as the tree stage, 777 more buffers at global route
     - 0 (GRT, 28.40% usage)
     - 35,634 after the first iteration
     - not measured
     - not measured
   * - 2026-12-24 four-lane rebuild
     - 4b86401 RTL, 5aa1e05 flow
     - detailed route, stopped at 70% of its second iteration
     - -111.8 (global route, after setup repair)
     - -10.8
     - 1,843 buffers at the tree stage, 572 at global route
     - 0 (GRT, 26.19% usage)
     - 33,260 after the first iteration, 18,981 at 70% of the second
     - 128,598 at placement
     - 17,061.4 at placement
   * - 2026-12-24 route in steps and rounds
     - 4b86401 RTL, e03fb25 and 3d6d44f route stage
     - detailed route, first iteration, first targeted step stopped at 20%
     - as the four-lane rebuild
     - as the four-lane rebuild
     - as the four-lane rebuild
     - 0 (GRT, 26.19% usage)
     - 33,260 after the first iteration
     - as the four-lane rebuild
     - as the four-lane rebuild
   * - 2026-12-24 ECO probe
     - d86b222 database, 6dd2e65 ECO stage cut before its route
     - ECO extraction and repair, stopped in setup repair
     - -97.0 before, -22.3 after 190 repair iterations (SS, extracted)
     - -7.5 before, -7.0 after
     - -2.6 ps at FF before repair
     - not run
     - not run
     - 150,293
     - not measured
   * - 2026-12-24 route resume
     - 4b86401 RTL, a19565e and 4a8b85a route stage
     - detailed route, saved round resumed: incremental step and one targeted step
     - as the four-lane rebuild
     - as the four-lane rebuild
     - as the four-lane rebuild
     - 0 (GRT, 26.19% usage)
     - 29,712 after the resumed incremental step, 1,969 after the targeted step
     - as the four-lane rebuild
     - as the four-lane rebuild
   * - 2026-12-25 route converged
     - 4b86401 RTL, 4a8b85a route round, 93ffb94 route end
     - detailed route and fill (route.odb); ECO not yet run
     - as the four-lane rebuild
     - as the four-lane rebuild
     - as the four-lane rebuild
     - 0 (GRT, 26.19% usage)
     - 11,140 after the resumed incremental step, 7 after nine more steps, left to the ECO stage
     - as the four-lane rebuild
     - as the four-lane rebuild
   * - 2026-12-25 ECO route
     - 795b578
     - ECO repair and its route; stopped in the incremental step (segmentation fault)
     - not measured
     - not measured
     - not measured
     - 0 (GRT, 26.19% usage)
     - 4,007,605 after the incremental step, from wires that extraction had rewritten
     - as the route converged
     - as the route converged
   * - 2026-12-25 sign-off of the routed database
     - 795b578 (database of 93ffb94)
     - full sign-off run and own checks on route.odb, views
     - -93.4 (sign-off, func SS, extracted)
     - -6.67
     - -3.7 ps at FF in func and shift (sign-off, extracted)
     - 0 (GRT, 26.19% usage)
     - sign-off: 6 router violations, 2 LVS shorts, 6 DRC markers on M4
     - 135,414 standard cells
     - 18,113.5 (sign-off)
   * - 2026-12-25 ECO route in rounds
     - 0fe339d (repair of 54f3c0c)
     - ECO route of the repaired database; stopped in its third step with DRT-1231, nothing saved
     - not measured
     - not measured
     - not measured
     - 0 (GRT, 26.19% usage)
     - 22,625 after the incremental step, 942 after the first targeted step
     - as the route converged, with 69 slew and 1,708 hold buffers
     - not measured
   * - 2026-12-26 ECO route, second round
     - c9a4cff (repair of 54f3c0c)
     - ECO route of the repaired database, resumed; saved after step 9 with 19 violations (stop file)
     - not measured
     - not measured
     - not measured
     - 0 (GRT, 26.19% usage)
     - 20,784 after the incremental step, 19 after eight more steps
     - as the route converged, with 69 slew and 1,708 hold buffers
     - not measured
   * - 2026-12-26 ECO route finished, and threshold-voltage swaps
     - 46a14a2 (repair of 54f3c0c)
     - ECO route ended at 19 violations under the new end rule; 2,053 LVT cells swapped to SLVT on the routed database
     - -238.8 after the route, -72.5 after the swaps (flow, extracted)
     - -5.81 after the route, -0.30 after the swaps
     - -6.5 ps at FF, one endpoint (flow, extracted)
     - 0 (GRT, 26.19% usage)
     - 19 router violations left
     - as the route converged, with 69 slew and 1,708 hold buffers
     - not measured
   * - 2026-12-26 sign-off of the ECO
     - 46a14a2
     - full sign-off run and own checks on final.odb, views
     - -72.5 (sign-off, func SS, extracted)
     - -0.30
     - -6.5 ps at FF in func, one endpoint (sign-off, extracted)
     - 0 (GRT, 26.19% usage)
     - sign-off: 11 router violations, 1 LVS short, 6 DRC markers on M4
     - 137,189 standard cells
     - 18,249.6 (sign-off)
   * - 2026-12-26 probe, stored access points
     - 6f7d594 (saved round of the ECO route)
     - incremental router step with -no_pin_access and no net stripped: stopped at 20% of its windows, then run whole at 8 threads (1 h 41 min)
     - not measured
     - not measured
     - not measured
     - 0 (GRT, 26.19% usage)
     - 1,923 after the whole step (1,902 of them M1 and M2 spacing), no DRT-1231
     - as the route converged, with 69 slew and 1,708 hold buffers
     - not measured
   * - 2026-12-26 fresh clone, first stages
     - 18cb9c7
     - synthesis to global route from an empty build/, then ended
     - -111.8 after the global route's repair (flow, estimated)
     - -10.98 (the release build: -10.78)
     - not measured
     - 0 (GRT, 26.19% usage)
     - not measured
     - 135,409 after the global route's repair (the release build: 135,414)
     - not measured
   * - 2026-12-26 layout of the reset mend
     - e8037a6
     - synthesis to detailed route from an empty build/ (three rounds), then the ECO stage's repair; part of sign-off on the routed database
     - -122.9 on the routed database before the ECO (sign-off); -78.3 after the global route's repair (flow, estimated)
     - -4.81 (sign-off, routed)
     - -2.9 ps at SS on 9 endpoints (sign-off, routed)
     - 0 (GRT, 25.47% usage before repair)
     - 15 router violations left after the route; LVS 1 short
     - 127,273 synthesized
     - not measured
   * - 2026-12-27 clock balance check
     - 55740d9
     - the ECO stage again on the routed database of the reset mend, with the clock balance check mended, to its final database; part of sign-off
     - -19.6 on the final database (sign-off; the ECO's first repair estimated -171.7)
     - -0.02 (sign-off)
     - -11.0 ps at SS on 5 SRAM read-data endpoints, FF met (sign-off)
     - not measured
     - 11 router violations left after the ECO route
     - not measured
     - not measured
   * - 2026-12-27 sign-off of the reset mend
     - a9a4538
     - the ECO stage's last step again on the reset mend's routed ECO, with the cfg_clk trim and 26 swap passes, to its final database; whole sign-off (release 1.1)
     - -6.7 on the final database (sign-off)
     - -0.01 (sign-off)
     - -11.0 ps at SS on 5 SRAM read-data endpoints, FF met (sign-off)
     - not measured
     - 6 violations in sign-off's router check, 1 LVS short, 1 DRC marker
     - 139,360 in the final database
     - 18,475 (sign-off)
