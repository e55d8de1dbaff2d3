Runs
====

Each row is one run of the flow on the committed sources, at 8 threads
unless its record says otherwise.
Timing is at SS with OCV and uncertainty; "868" columns use the ECO's
period (868.06 ps up to r08, 868.05 ps from r09), the others sign-off's
904.22 ps. Figures before the
clock tree use ideal clocks, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS / TNS (ps)
     - hold WNS (ps)
     - WNS 868 (ps), failing endpoints
     - overflow
     - DRC
     - cells, core
   * - r01 (trial synthesis, 4 lanes)
     - 4cc3a92
     - synthesis
     - not timed
     -
     -
     -
     -
     - 110,310
   * - 4-lane placement
     - 4cc3a92
     - detailed placement
     - +4.4 / 0
     - not repaired
     - -30.6, 18
     -
     -
     - 110,258, 243 x 162 um
   * - r02 (3 lanes)
     - 58199e6 (RTL), 35cd8d8 (flow)
     - detailed placement
     - +7.1 / 0
     - -11.7 (not repaired)
     - -28.0, 60
     -
     -
     - 84,716, 224.32 x 149.58 um
   * - r03 (3 lanes)
     - as r02
     - clock tree
     - +3.6 / 0
     - +9.5
     - -31.5, 38
     -
     -
     - 7,101 hold buffers added; 58% utilization
   * - r04 (Booth)
     - 0829227
     - detailed placement
     - +26.5 / 0
     - not repaired
     - -8.6, 6
     -
     -
     - 86,898, 225.29 x 150.39 um
   * - r05 (Booth)
     - 0829227
     - GDS, whole sign-off
     - +24.5 / 0 (extracted, sign-off)
     - -2.2 at FF, 5 endpoints
     - -17.3 at global route
     - 0
     - 0 (router); drc passes
     - 12,574 um2 cells, 57% utilization
   * - r07 (RTL names, closure stage)
     - c432ffa (flow), 58199e6 (RTL)
     - GDS, whole sign-off (OPEN, goal only)
     - +19.7 / 0 (extracted, sign-off)
     - +4.8 at FF, both modes
     - -16.5, 10 (extracted)
     - 0
     - 0 (router); drc passes
     - 12,796 um2 cells, 57.6% utilization
   * - r08 (ECO to 868.06 ps, rounds 1 and 2)
     - ad2e9a3
     - revision 2 GDS; sign-off of round 1 whole, of round 2 in part
     - at 868.06 ps: -2.0 / -2.0 after round 1, +0.9 / 0 after round 2
     - +4.9 at FF
     - +0.9, 0
     -
     - 0 (router); drc passes after round 1
     - 17 Vt swaps since revision 1 (0.02%)
   * - r09 (clock slew limit, HB hold cells, chains by domain)
     - 2ed34e0, 634f2ef
     - global route (stopped)
     - -43.7 / -393.2 at 868.05 ps, global route
     - +10.0
     - -43.7, 62 (global route)
     - 0
     -
     - 2,145 hold buffers at the tree stage (r07: 7,210)
   * - r10 (one clean make signoff, revision 1)
     - 59aa206
     - GDS, whole sign-off: SIGNOFF PASS
     - +17.6 / 0 (extracted, sign-off)
     - +4.8 at FF, both modes
     - -18.2, 12 (extracted)
     - 0
     - 0 (router); drc passes
     - 12,487 um2 cells, 56.6% utilization, 90,361 placed cells
   * - r10 (ECO rounds 1 and 2, revision 2)
     - 59aa206, round 2 with 00c024e
     - revision 2 GDS, whole sign-off
     - at 868.05 ps: -2.9 / -3.1 after round 1, -3.0 / -3.0 after round 2
     - +4.5 at FF
     - -3.0, 1
     -
     - 0 (router)
     - 47 instances since revision 1 (0.05%)
   * - r11 (grid at 10.24 um, leaf span, closure clock repairs; revision 1, stopped before the own checks)
     - 2ce561b
     - GDS, whole sign-off: SIGNOFF FAIL (hold, clock slew)
     - +22.9 / 0 (extracted, sign-off)
     - -3.3 at FF, 2 SI pins
     - not run
     - 0
     - 0 (router); drc passes
     - 88,722 placed cells, 55.9% utilization; 23 clock pins over 60 ps at TT; VDD drop 2.06%
   * - r12 (one clean make signoff: grid, tree span and size, closure clock repairs and useful skew)
     - f9ef1a3
     - GDS, whole sign-off: SIGNOFF PASS, every own check passing
     - +17.2 / 0 (extracted, sign-off)
     - +5.0 at FF, both modes
     - +0.3, 0 (extracted, own figures)
     - 0
     - 0 (router); drc passes
     - 12,451 um2 cells, 56.5% utilization, 89,822 placed cells; VDD drop 2.07%
   * - r12 (ECO rounds 1 and 2, revision 2)
     - f9ef1a3
     - revision 2 GDS; whole sign-off stopped before ir, drc, gatesim, mutants and rtl reported
     - at 868.05 ps: +0.3 / 0 before and after both rounds (own timing); sign-off's setup passes
     - +5.0 at FF
     - +0.3, 0
     -
     - 0 (router)
     - 0 instances changed since revision 1; VDD drop 2.14%
   * - r13 (one clean make signoff of both revisions, hand-off, release attempt; repeats r12 exactly)
     - e58e4a6
     - GDS of both revisions, whole sign-off of each: SIGNOFF PASS nsss and nsss-eco, every own check passing
     - +17.2 / 0 (extracted, sign-off); revision 2 +0.33 / 0 at 868.05 ps
     - +5.0 at FF, both modes, both revisions
     - +0.3, 0 (extracted, own figures)
     - 0
     - 0 (router); drc passes
     - 89,822 placed cells, 0 changed by the ECO; VDD drop 2.07% (revision 1), 2.14% (revision 2)
   * - r15 (release 1.0: one clean make signoff of both revisions, release runs, hand-off; repeats r13 exactly)
     - f6805a2
     - GDS of both revisions, whole sign-off and release run of each: SIGNOFF PASS nsss and nsss-eco, every own check passing
     - +17.2 / 0 (extracted, sign-off); revision 2 +0.33 / 0 at 868.05 ps
     - +5.0 at FF, both modes, both revisions
     - +0.3, 0 (extracted, own figures)
     - 0
     - 0 (router); drc passes
     - 89,822 placed cells, 0 changed by the ECO; VDD drop 2.07% (revision 1), 2.14% (revision 2)
   * - r16 (release 1.0 repeated on a second host; parts from r15 at detailed placement)
     - da38d46
     - GDS of both revisions, whole sign-off of each: SIGNOFF PASS nsss and nsss-eco, every own check passing
     - +16.4 / 0 (extracted, sign-off); revision 2 +3.85 / 0 at 868.05 ps
     - +5.2 at FF (revision 1), +4.37 at FF (revision 2)
     - -3.7, 4 before the ECO (revision 1)
     - 0
     - 0 (router); drc passes
     - 89,832 placed cells, 4 changed by the ECO; SLVT 15.0%
   * - r17 (release 1.1's first build: spares, reserve, revision 3; not a clean make signoff)
     - b08a327 (flow files)
     - GDS of revisions 1, 2 and 3: SIGNOFF PASS nsss; nsss-eco fails slack and the reserve goal; nsss-r3 fails slack and corner spacing (partial run)
     - revision 1 +21.7 / 0 (sign-off); revision 2 -2.5 / -2.5 at 868.05 ps
     - +6.3 (revision 1), +7.0 (revision 2), +6.7 (revision 3), all at FF
     - -3.6, 1 (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router) for revisions 1 and 2; drc passes for both
     - 90,747 placed cells with 910 spares; revision 3 on 36 spare gates and 1 spare flip-flop, 71 nets
   * - r18 (release 1.1 with the closure and metal-route fixes; r17's databases to the route, later stages by hand; not a clean make signoff)
     - 0cbd228
     - GDS of revisions 1, 2 and 3: SIGNOFF PASS nsss, nsss-eco and nsss-r3
     - revision 1 +20.0 / 0 (sign-off); revisions 2 and 3 +7.3 / 0 at 868.05 ps
     - +7.0 (revisions 1 and 2), +6.9 (revision 3), at FF
     - +7.3, 0 (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router) for every revision; drc and routing pass for all three
     - 90,753 placed cells with 910 spares; 0 ECO changes; revision 3 on 36 spare gates and 1 spare flip-flop, 71 nets
   * - r19 (release 1.1: one clean make release of all three revisions at 10 threads, hand-off; parts from r17's layout at the detailed route)
     - d9b70b7
     - GDS of revisions 1, 2 and 3: SIGNOFF PASS nsss, nsss-eco and nsss-r3 at the release bars
     - revision 1 +22.0 / 0 (sign-off); revisions 2 and 3 +6.8 / 0 at 868.05 ps
     - +6.8 (revisions 1 and 2), +6.2 (revision 3, shift mode), at FF
     - +6.8, 0 (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router) for every revision; drc and routing pass for all three
     - 90,756 placed cells with 910 spares; 0 ECO changes; revision 3 on 36 spare gates and 1 spare flip-flop, 71 nets
   * - r20 (wait-power baseline: the new own check on r19's layouts of release 1.1, by hand at 4 threads)
     - d9b70b7 layouts, check from the commit that adds it
     - own check only: FAIL wait_power for all three revisions (wait 0.554, idle after DONE 0.546, idle after reset 0.489 of the active window's standard-cell power, revision 1)
     - not timed
     -
     -
     -
     -
     - 55.22 mW standard cells active, 30.57 mW in the wait (revision 1, TT)
   * - r21 (release 1.2, first build of the gated design: make signoff at 10 threads, stopped in the closure)
     - 6c1fa16
     - routed with 0 violations; the closure's route stopped on DRT-1231 and its retry left 240 violations
     - +0.32 / 0 at 868.05 ps after the global route's repair
     - +10.0 at the tree stage (placement estimate)
     - not timed after the route
     - 0
     - 0 after the route, 240 in the closure
     - 89,318 cells after synthesis, 28 clock gates, 10,687 of 11,774 flip-flops gated; wait 0.078 of active on the routed layout (own check by hand)
   * - r23 (release 1.2, development: make signoff at 10 threads from r22's route, closure with one DRT-1231 reroute)
     - 1a21e4d
     - GDS of revisions 1, 2 and 3: SIGNOFF PASS nsss and nsss-eco; nsss-r3 failed only its frozen check on release 1.1's exceptions
     - revision 1 +43.8 / 0 (sign-off); revisions 2 and 3 +7.7 / 0 at 868.05 ps
     - +6.7 at FF (all three)
     - +7.7, 0 (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router) for every revision; drc and routing pass for all three
     - 91,116 placed cells with 910 spares and 28 clock gates; 0 ECO changes; wait 0.078 of active (own check, all three)
   * - r24 (release run of 1.2: make release at 10 threads on a clean clone; revision 3's sign-off killed for memory and repeated alone on the same build)
     - ab18aed
     - GDS of revisions 1, 2 and 3: SIGNOFF PASS nsss and nsss-eco at the release bars; nsss-r3 killed, then SIGNOFF PASS at the release bars in the repeat; make release rc 2
     - revision 1 +43.8 / 0 (sign-off); revisions 2 and 3 +7.7 / 0 at 868.05 ps
     - +6.7 at FF (all three)
     - +7.7, 0 (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router) for every revision; drc and routing pass for all three
     - r23's databases byte for byte; wait 0.078 of active (own check, all three)
   * - r25 (release 1.2: make release at 10 threads on a clean clone, then make handoff)
     - 77a5e84
     - GDS of revisions 1, 2 and 3: SIGNOFF PASS nsss, nsss-eco and nsss-r3 at the release bars; make release rc 0
     - revision 1 +43.8 / 0 (sign-off); revisions 2 and 3 +7.7 / 0 at 868.05 ps
     - +6.7 at FF (all three)
     - +7.7, 0 (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router) for every revision; drc and routing pass for all three
     - r24's final databases byte for byte; wait 0.078 of active (own check, all three)
   * - r26 (wait-power split on r25's layouts, release 1.2)
     - 5e4d57b (check), 77a5e84 (layouts)
     - own check on the final layouts of revisions 1 and 2
     - not timed
     -
     -
     -
     -
     - wait 0.078 of active, over the 0.05 bar of release 1.3 (expected baseline); 1.833 of 3.405 mW in the tree above the gates
   * - r27 (release 1.3 development, make signoff at 10 threads on a clean clone)
     - 1f96d9b
     - finish; revision 1's sign-off had ended all checks but faults and record
     - +17.0 / 0 (closure's extraction)
     - -7.5 at FF (closure); -7.2 at FF in sign-off, core_clk to the register file's hold branch
     - +4.3, 0 (closure's extraction)
     - 0
     - 0 (router)
     - 45 of 65 spare flip-flops gated; 32 clock gates in two levels
   * - r28 (release 1.3 with the register port repairs, make release at 10 threads on a clean clone, then make handoff)
     - c8705ed (revision 3's frozen exceptions from 65cc697)
     - GDS and hand-off views of revisions 1, 2 and 3; SIGNOFF FAIL nsss (record), nsss-eco (goals: hold reserve, record), nsss-r3 (routing, record)
     - revision 1 +11.2 / 0 (sign-off); revisions 2 and 3 +8.6 / 0 at 868.05 ps
     - +0.4 (revision 1), +0.65 (revision 2), +0.74 (revision 3) at FF
     - -1.4, 1 endpoint (revision 1, own figures on sign-off's SPEF)
     - 0
     - 0 (router); sign-off's routing check: 1 corner-spacing violation on M4 in revision 3
     - wait 0.032 of active (own check, all three); core_clk arrival spread 87.6 ps at SS (own clock report fails)
   * - r29 (release 1.3 with the mended delay-cell step and revision 3's route check, make release at 10 threads on a clean clone; stopped with the host)
     - 239f7ec (ae5ad69 from revision 1's sign-off on)
     - GDS of revisions 1, 2 and 3; SIGNOFF FAIL nsss (its pending row of the record only); revisions 2 and 3 not signed off before the host stopped
     - revision 1 +12.4 / 0 (sign-off); revision 2 +8.6 at 868.05 ps (own figures)
     - +6.7 (revision 1, sign-off), +6.9 (revision 2, own figures) at FF
     -
     - 0
     - 0 (router); revision 3's new route check failed one attempt on a corner-spacing violation on M2
     - record in r29_release13_interrupted.rst; build folder lost with the host
   * - r30 (release 1.3 with the write channels that transfer together, make release at 10 threads on a clean clone; stopped with the host)
     - aa59c95
     - GDS of revision 1; revision 1's sign-off had passed 25 items when the host stopped; revisions 2 and 3 not signed off
     - +14.3 at 904.22 ps, +1.6 at 868.05 ps (closure's extraction); revision 2 +7.2 at 868.05 ps (own figures)
     - +6.2 (closure), +6.5 (revision 2) at FF, own figures
     -
     - 0
     - 0 (router)
     - record in r30_release13_interrupted.rst; build folder lost with the host
   * - r31 (release 1.3 with every output from a flip-flop, make release at 10 threads on a clean clone, on a slower host; unfinished at landing)
     - 5623224
     - GDS of revision 1; its sign-off had passed 21 items and failed none when recorded; ECO rounds, revision 3 and the other sign-offs not reached
     - revision 1 +18.6 / 0 (sign-off, not finished)
     - +6.0 at FF (revision 1, sign-off)
     -
     - 0
     - 0 (router)
     - record in r31_release13_partial.rst, with the traced cause of the clock report's spread on its tree database
   * - r32 (release 1.3, a repeat of r31: make release at 10 threads on a clean clone and an empty build folder, on a host of r31's kind; unfinished at landing)
     - 5d61352
     - SIGNOFF PASS of revision 1 at the release bars (own checks not ended), its hand-off views, ECO rounds 1 and 2; revision 3 not finished, revisions 2 and 3 not signed off
     - revision 1 +18.6 / 0 (sign-off)
     - +6.0 at FF (revision 1, sign-off)
     - +5.2, 0 (closure's extraction)
     - 0
     - 0 (router)
     - 88,533 after synthesis, 90,617 placed; record in r32_release13_partial.rst
   * - r33 (release 1.3, a repeat of r31 and r32: make release at 10 threads on a clean clone and an empty build folder; revision 1's sign-off at 9 jobs; unfinished at landing)
     - 0c4eb63
     - SIGNOFF PASS of revision 1 at the release bars and its own checks, of which the clock report fails on one figure (listed pending); its hand-off views; ECO rounds and revision 3 not run
     - revision 1 +18.6 / 0 (sign-off)
     - +6.0 at FF (revision 1, sign-off)
     - +5.9, 0 (sign-off's parasitics, own figures)
     - 0
     - 0 (router), sign-off's drc passed
     - 88,533 after synthesis, 90,617 placed; record in r33_release13_partial.rst
