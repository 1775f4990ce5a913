Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - quadrant, depth 32 (quadrant_placement)
     - placement
     - -0.59
     - -266.93
     - 0.05
     - not routed
     - not routed
     - 486,743
   * - quadrant, depth 16 (quadrant_placement)
     - placement
     - -0.20
     - -23.10
     - 0.05
     - 0 (global route outside the flow)
     - not routed
     - 325,372
   * - quadrant, depth 16, later RTL (quadrant_placement)
     - placement
     - -0.23
     - -3.80
     - 0.05
     - not routed
     - not routed
     - 323,328
   * - quadrant, depth 16, ``rst_n`` at 6.0 ns (quadrant_placement)
     - placement
     - -0.15 (functional mode)
     - -0.26
     - 0.05
     - not routed
     - not routed
     - see record
   * - top (hit_buffer_placement)
     - placement, global route
     - -0.47 (flow view, ``scan_en`` free); -0.15 functional
     - -0.70
     - 0.05
     - 0
     - not routed
     - 4,934,736 with macros (cells 151,559)
   * - top clock tree, first version (hit_buffer_clock_tree)
     - clock tree, placement parasitics
     - -0.05
     - -0.05
     - 0.02 at ff
     - not routed
     - not routed
     - 4,946,998 with macros
   * - quadrant, clock tree at density 0.60 placement (quadrant_clock_tree)
     - clock tree
     - -0.01 (flow view)
     - -0.04
     - 0.05
     - not routed
     - not routed
     - 356,778
   * - quadrant, density 0.60, first global route (quadrant_routing)
     - global route
     - not reached
     - not reached
     - not reached
     - stopped, not clearing
     - not routed
     - 356,778
   * - quadrant, density 0.50 routability-driven, tree without wider spacing (quadrant_routing)
     - global route
     - -0.18 (flow view)
     - -0.80
     - 0.04
     - 0
     - not routed
     - 366,938
   * - quadrant, first finished run (quadrant_signoff)
     - sign-off
     - -0.43 (extracted, func, ss)
     - -12.7
     - 0.036 (ff)
     - 0
     - 0 (2 antenna nets)
     - 358,130 (cells)
   * - quadrant, margins at the tree and global route (quadrant_signoff)
     - sign-off
     - -0.25 (extracted, func, ss)
     - -6.6
     - 0.049 (ff)
     - 0
     - 0
     - 361,340 (cells)
   * - quadrant, route repair on extracted wires (quadrant_signoff)
     - sign-off, SIGNOFF PASS
     - 0.078 (extracted, func, ss)
     - 0
     - 0.049 (ff)
     - 0
     - 0
     - 361,611 (cells)
   * - quadrant, wider core for 48% (quadrant_signoff)
     - sign-off, clocks fail
     - 0.336 (extracted, func, ss)
     - 0
     - 0.046 (ff)
     - 0
     - 0
     - 362,490 (cells)
   * - top, H-tree second version, views of the placed quadrant (hit_buffer_clock_tree)
     - clock tree
     - -0.22 (flow view)
     - -0.22
     - 0.04 (ff)
     - not routed
     - not routed
     - 4,948,021 with macros
   * - quadrant, narrower core rebuilt, sharper bench (quadrant_signoff)
     - sign-off, SIGNOFF PASS
     - 0.078 (extracted, func, ss)
     - 0
     - 0.049 (ff)
     - 0
     - 0
     - 361,611 (cells)
   * - quadrant, wider core, port registers held to the mean, flow copy (quadrant_signoff)
     - sign-off, all design checks pass, utilization 50.02%
     - 0.289 (extracted, func, ss)
     - 0
     - 0.049 (ff)
     - 0
     - 0
     - 364,737 (cells)
   * - top, development database routed to GDS (hit_buffer_routing)
     - GDS, partial sign-off
     - -0.926 (extracted, func, ss)
     - -1.32
     - -0.005 (ff)
     - 0
     - 0 routing, 3 antenna nets, DRC not run
     - 191,010 (cells)
   * - top, committed flow with tie cells split at global route (hit_buffer_routing)
     - global route, stopped (GRT-0232)
     - not reached
     - not reached
     - not reached
     - too high after repair
     - not routed
     - not recorded
   * - quadrant, core sized for 48% with taps, branch quadrant-wider-core (quadrant_signoff)
     - sign-off, all design checks pass, utilization 46.86%
     - 0.106 (extracted, func, ss)
     - 0
     - 0.041 (ff)
     - 0
     - 0
     - 360,700 (cells)
   * - top, tie cells before placement, ring_clk root buffer, third attempt (hit_buffer_routing)
     - detailed route, antenna rounds running
     - -0.17 on clk at global route (flow view -0.43)
     - -0.33
     - -0.18 (ff)
     - 0
     - 0 after each route, 10 antenna nets after two rounds
     - not recorded
   * - top, wider quadrant, owner copy, pipelined count, fourth attempt (hit_buffer_routing)
     - sign-off: FAIL electrical, slack, clocks, ir; DRC and LVS pass
     - +0.594 (flow view, extracted), -0.553 at sign-off (shift output)
     - 0
     - +0.016 (ff)
     - 0
     - 0 routing, 0 antenna nets, DRC clean
     - not recorded
   * - top, views with wires, arm to ring root, output registers at pins, sixth attempt (hit_buffer_routing)
     - sign-off: 28 checks pass; FAIL electrical, clocks
     - +0.449 (flow view, extracted); sign-off slack passes
     - 0
     - -0.033 repaired (ff)
     - 0
     - 0 routing, 0 antenna nets, DRC clean
     - not recorded
   * - quadrant, rebuilt from an empty build folder (quadrant_signoff, ninth run)
     - sign-off, all design checks pass, utilization 46.86%
     - 0.106 (extracted, func, ss)
     - 0
     - 0.041 (ff)
     - 0
     - 0
     - 360,700 (cells)
   * - top, tree within the clock slew limit, ring registers held back, seventh attempt (hit_buffer_routing)
     - sign-off: 28 checks pass; FAIL clocks, electrical
     - +0.374 (flow view, extracted); sign-off slack passes
     - 0
     - -0.036 repaired (ff)
     - 0
     - 0 routing, 0 antenna nets, DRC clean
     - 5,346,817 (design area with macros)
   * - top, six-stage trunk laid out for delay, edge repair before balancing, legs through the band, eighth attempt (hit_buffer_routing)
     - sign-off: FAIL clocks (4 pins at 152 ps at tt), electrical (1 clock buffer input), slack (setup -0.033 ns, one path)
     - -0.893 (flow view, ``scan_en``), -0.033 at sign-off
     - not recorded
     - +0.023 (ff)
     - 0
     - 0 routing, 0 antenna nets
     - 5,353,010 (design area with macros)
   * - both levels, one ``make signoff`` from an empty build folder at fe71921, 3 h 56 min (make_signoff_clean)
     - quadrant SIGNOFF PASS; top repeats the seventh attempt (FAIL clocks, electrical)
     - quadrant +0.106, top +0.459 (sign-off)
     - 0
     - quadrant +0.041, top +0.049
     - 0
     - 0 routing, 0 antenna nets, DRC clean
     - as the seventh attempt
   * - top, clock nets without clock pins on a triple-width met3/met4 rule, seven trunk stages, a branch for each far group, ninth attempt (hit_buffer_routing), not adopted
     - routed, 0 violations; both extractions leave 64 wide-rule clock nets with loads missing (sign-off parasitics FAIL)
     - not judged (broken clock networks)
     - not judged
     - not judged
     - 0
     - 0 routing
     - not recorded
   * - both levels, one ``make signoff`` from an empty build folder at 790eb78, 4 h 3 min, release build (make_signoff_clean)
     - quadrant SIGNOFF PASS; top SIGNOFF FAIL, electrical only (2 pins, 1.014 ns at ss)
     - quadrant +0.106, top +0.267 (sign-off)
     - 0
     - quadrant +0.041, top +0.038
     - 0
     - 0 routing, 0 antenna nets, LVS clean
     - 204,696 (top cells)
   * - top, release build with the route repair of far clock loads at 2d64220 (hit_buffer_routing, section Release build)
     - SIGNOFF PASS, both levels (top 29 checks, DRC and LVS clean)
     - +0.268 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 routing, 0 antenna nets
     - 204,819 (top cells)
   * - both levels, one ``make signoff`` from an empty build folder at the release commit a4154cf, 4 h 9 min (make_signoff_clean, section Release commit a4154cf)
     - SIGNOFF PASS, both levels (top 31 checks); exit 2 on the tap report and the clock-path transition check
     - quadrant +0.106, top +0.268 (sign-off)
     - 0
     - quadrant +0.041, top +0.051
     - 0
     - as the release build
     - as the release build
   * - quadrant, scripted riser and met3 spines, clock gates copied per cluster, at 2f07d9f (quadrant_clock_tree)
     - sign-off: every check but the record (28 passed); the record was not written, as the database was mended after a detailed route that preceded the riser fix
     - +0.122 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 361,658 (cells)
   * - top, trunk and splits laid on met5 and met4 with paired drivers, release 1.0 partition, tenth attempt at 2bf617d (hit_buffer_routing)
     - detailed route, 0 violations; taps 3.41 to 3.47 ns at ss, insertion 6.322 ns, skew 0.803 ns; not signed off
     - not judged
     - not judged
     - not judged
     - 0
     - 0 routing, 0 antenna nets
     - not recorded
   * - top, laid trunk with two branches on each first split, on the rebuilt partition's tree-stage views, integration build at 6df2956 (hit_buffer_routing, section Top tree stage with the rebuilt partition)
     - global route; tree stage insertion 5.297 ns, taps 1 ps apart, skew 0.592 ns at ss
     - +0.30 (estimates)
     - not recorded
     - met (estimates)
     - 0
     - not routed at the record
     - not recorded
   * - top, the same integration build routed, repaired, filled and extracted, tap report with the routed quadrant's views, at 6df2956 (hit_buffer_routing, section Top tree stage with the rebuilt partition)
     - extracted; insertion 5.820 ns, taps 80 ps apart, skew 0.660 ns at ss; 19 tree pins over 0.55 ns at ss, 3 clock pins over 150 ps at tt; not signed off
     - +0.53 (flow, after repair)
     - not recorded
     - +0.05 (flow, after repair)
     - 0
     - 0 routing
     - not recorded
   * - top, release 1.1 build, first sign-off at c4e6678: first split in two pair stages, groups held back to their latest flip-flop (make_signoff_clean, section Release 1.1, first run)
     - signed off (SIGNOFF PASS, 30 passed); insertion 5.987 ns, taps 45 ps apart, skew 0.869 ns at ss
     - +0.744 (sign-off)
     - 0
     - +0.046 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 208,474 (cells)
   * - top, hold-back trim on a copy of that route, outside make (hit_buffer_routing, section Hold-back chains trimmed at the route repair)
     - extracted; insertion 5.806 ns, taps 44 ps apart, skew 0.646 ns at ss; not signed off
     - +0.697 (flow)
     - not recorded
     - +0.047 (flow)
     - 0
     - 0 routing
     - not recorded
   * - top, release 1.1 build, the trim on a copy of the first run's folder at bc2b90a (make_signoff_clean, section Release 1.1 build)
     - signed off (SIGNOFF PASS, 30 passed, both levels); insertion 5.806 ns, taps 44 ps apart, skew 0.646 ns at ss
     - +0.736 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 208,780 (cells)
   * - both levels, one ``make signoff`` from an empty build folder at the release commit 8af52c6, 3 h 44 min (make_signoff_clean, section Release 1.1, clean run)
     - signed off (SIGNOFF PASS at both levels, also with the release bars); every own check passes; same databases as the release 1.1 build
     - quadrant +0.081, top +0.736 (sign-off)
     - 0
     - quadrant +0.053, top +0.051
     - 0
     - 0 routing, DRC and LVS clean
     - 208,780 (cells)
   * - top, release 1.2 ECO on the route repair output of the release 1.1 clean run, at 224756d (hit_buffer_eco)
     - signed off (SIGNOFF PASS, 31 passed); 76 cells added, 0 moved; insertion 5.806 ns, taps 44 ps apart, skew 0.646 ns at ss
     - +0.572 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 209,649 (cells)
   * - all three configurations, one ``make signoff`` from an empty build folder at the release 1.2 commit c58b133, 4 h 19 min, with the ECO's sign-off run again on the same build after the kernel killed it for want of memory (make_signoff_clean, section Release 1.2, clean run)
     - signed off (SIGNOFF PASS at the quadrant, the top and the ECO, each also with the release bars); every own check passes; the same databases as the release 1.1 build and the ECO build
     - quadrant +0.081, top +0.736, ECO +0.572 (sign-off)
     - 0
     - quadrant +0.053, top +0.051, ECO +0.051
     - 0
     - 0 routing, DRC and LVS clean
     - 209,649 (cells)
   * - quadrant, release 1.3 ECO with the xor gates amid the arbiter, at 78d5dc8 (quadrant_eco, section First attempts)
     - routed, sign-off failed on setup alone (28 passed)
     - -0.622 (sign-off)
     - -0.821
     - +0.053 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 361,980 (cells)
   * - quadrant, release 1.3 ECO on the route repair output of the release 1.1 clean run, at 8c8324e (quadrant_eco)
     - signed off (SIGNOFF PASS, 29 passed); 52 cells added, 0 moved; LEF unchanged
     - +0.038 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 361,970 (cells)
   * - top, release 1.3: release 1.2's final top with the first quadrant ECO (xor gates amid the arbiter), at a58131e (hit_buffer_eco2)
     - SIGNOFF FAIL (30 passed): levels, on the quadrant ECO's report, and the record; frozen 9 of 9 with no change; own checks pass but flat timing, -0.003 ns at ss inside the patched quadrant
     - +0.572 (sign-off), -0.003 (flat)
     - 0 (sign-off), -0.012 (flat)
     - +0.051 (sign-off), +0.052 (flat)
     - 0
     - 0 routing, DRC and LVS clean
     - 209,649 (cells)
   * - top, release 1.3: release 1.2's final top with the signed-off quadrant ECO of 8c8324e, at 0c1faf8 (hit_buffer_eco2)
     - signed off (SIGNOFF PASS, 31 passed); frozen 9 of 9 with no change; every own check passes
     - +0.572 (sign-off), +0.091 (flat)
     - 0
     - +0.051 (sign-off), +0.052 (flat)
     - 0
     - 0 routing, DRC and LVS clean
     - 209,649 (cells)
   * - quadrant, release 1.4: laid out again from ``rtl/`` with the ring node and matcher mended, in ``make signoff`` on the working tree of c203dd8, sign-off at 44c87a9 (release_1_4)
     - signed off (SIGNOFF PASS, 28 passed); tree, clock-path transition, scan flush and four-state check pass
     - +0.241 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 routing, DRC and LVS clean
     - 369,184 (cells)
   * - top, release 1.4, same ``make signoff`` (release_1_4, section Top)
     - global route failed: EST-0005 after the antenna repair, the repair route congested
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not recorded
   * - top, release 1.4, full global route after the antenna repair, 85d054d (release_1_4, section Top)
     - detailed route stopped in its third antenna round (988, 120 and 56 antenna nets, 5,863 diodes in the first)
     - -1.01 (flow view, ``scan_en``)
     - not recorded
     - +0.06 at ff (flow view)
     - 1 in single gcells after the repair route
     - not finished
     - not recorded
   * - top, release 1.4, full global route in place of the repair route (release_1_4, section Top)
     - global route failed: GRT-0116, overflow 1 at one gcell
     - not reached
     - not reached
     - not reached
     - 1
     - not routed
     - not recorded
   * - top, release 1.4, empty incremental route after the antenna repair, abeb47e (release_1_4, section Top)
     - routed; sign-off failed on clocks (150.93 ps at tt at four pins); tap report failed at ss (insertion 6.219 ns, skew 1.006 ns)
     - passed in sign-off's slack check
     - 0
     - passed in sign-off's slack check
     - 1 in single gcells after the repair route, cleared by detailed routing
     - 0 routing; DRC and LVS not reached
     - not recorded
   * - top, release 1.4, hold-back chain ends sized, 2ee6d55 (release_1_4, section Clock targets at ss)
     - routed; clocks passed in sign-off; tap report failed at ss (6.219 ns, 1.006 ns); sign-off stopped
     - passed in sign-off's slack check
     - 0
     - passed in sign-off's slack check
     - as above
     - 0 routing; DRC not reached
     - not recorded
   * - top, release 1.4, far dummy loads moved and twin drivers, f1e7816 (release_1_4, section Sign-off and checks of the top)
     - signed off (SIGNOFF PASS, 29 passed); tap report, flat timing, clock-path transition, scan flush, views and targets pass
     - +0.076 (sign-off), +0.074 (flat)
     - 0
     - +0.022 (sign-off), +0.022 (flat)
     - as above
     - 0 routing, DRC and LVS clean
     - 211,958 (cells)
