Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 28 ps setup
uncertainty and 5% OCV (10% on the SRAM's typical-only view), with an ideal clock until the tree
is built. Hold is at FF. Area is the standard-cell and macro area over the core. Every figure
that includes the SRAM rests on its abstract, typical-only model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 9 9 9 9 6 14

   * - run
     - level and RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - pair-place-1
     - partition, RTL of 16:23
     - global route
     - -29.9
     - -237.8
     - not run
     - 0
     - not run
     - 8,735 um2, 53%
   * - pair-place-2
     - partition, RTL of 17:36
     - global route
     - -83.3 (placement +103.2)
     - -1,584 (placement 0)
     - -15.5, ideal clock
     - 0
     - not run
     - 8,733 um2, 53%
   * - pair-place-3
     - partition, RTL of 18:05 (local memory selects)
     - placement
     - +99.5
     - 0
     - not run
     - not run
     - not run
     - 8,735 um2, 53%
   * - pair-backend
     - partition, RTL of 18:05, scanned (6 chains of 855/856)
     - detailed route, GDS, timing views
     - -31.1 (extracted)
     - -215.9
     - 0.0
     - 0
     - 61
     - 9,544 um2, 58%
   * - top-synth-1
     - top, partitions black-boxed, first spine
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 104,340 cells, 11,879 um2
   * - top-synth-2
     - top, smaller GMP decoder and one-hot crossbar
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 75,636 cells (66,151 without buffers), 9,430 um2
   * - top-floorplan-1
     - top, scratch partition abstract
     - floorplan; placement stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - 689.9 x 140.9 um die
   * - pair-backend-2
     - partition, commit 57c9c09
     - detailed route, first ECO
     - +3.6 (extracted)
     - 0
     - +8.8
     - 0
     - 0
     - 9,628 um2, 58%
   * - pair-signoff-1
     - partition, commit f68c7c5 RTL, first ECO
     - whole sign-off, SIGNOFF FAIL
     - met
     - 0
     - -0.5
     - 0
     - 0 (drc passed)
     - 9,628 um2, 58%
   * - pair-signoff-2
     - partition, commit f68c7c5 RTL, second ECO
     - whole sign-off, SIGNOFF FAIL
     - -29.4
     - -113.4
     - +4.2
     - 0
     - 0 (drc passed)
     - 9,750 um2, 59%
   * - pair-signoff-3
     - partition, database of pair-signoff-2
     - whole sign-off run, SIGNOFF OPEN
     - -29.4
     - -113.4
     - +4.2
     - 0
     - 0 (drc passed)
     - 9,750 um2, 59%
   * - top-floorplan-2
     - top, RTL of commit c61f222
     - floorplan, 718 x 141 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - 76,031 cells, 9,454 um2 spine
   * - top-place-1 and top-place-2
     - top, RTL of commit c61f222
     - legalization failed (DPL-0036)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
   * - top-place-3
     - top, RTL of commit c61f222
     - placement, timing-driven
     - -3,011.6
     - -1,846,170
     - not run
     - not run
     - not run
     - 
   * - top-place-4
     - top, RTL of commit c61f222
     - placement
     - -286.6
     - -79,325
     - not run
     - not run
     - not run
     - 77,485 um2, 77% of the die
   * - top-place-5
     - top, RTL of commit c61f222, synthesis buffers removed
     - placement
     - -625.1
     - -277,378
     - not run
     - not run
     - not run
     - 77,127 um2, 76% of the die
   * - top-cts-1
     - top, RTL of commit c61f222, 24 chains
     - clock tree, bounded setup repair, hold repair
     - -1,974.9 (rst_n); -366 on registers
     - -67,827
     - +8.6
     - not run
     - not run
     - 78,758 um2, 78% of the die
   * - top-route-1
     - top, RTL of commit c61f222
     - global route; stopped in repair
     - -430.9
     - -184,800
     - -248.9
     - 0
     - not run
     - 
   * - top-route-2
     - top, scratch run without repair at global route
     - first detailed-route pass; stopped
     - not extracted
     - 
     - 
     - 0
     - 57,494 after pass 1
     - 
   * - top-groute-diag
     - top, commit c61f222, clock-tree database of top-cts-1
     - global route in a scratch session, paths reported
     - -430.9 (-366.2 before, placement parasitics)
     - 
     - -248.9 (partition clock nets on M2 and M3)
     - 0
     - not run
     - 
   * - top-cts-2
     - top, commit c61f222, a BUFx12 at each partition clock pin
     - clock tree, repair
     - -1,974.2 (rst_n, report only); -366 on registers
     - -67,001
     - +8.8 (shift +10.0)
     - not run
     - not run
     - 78,781 um2, 78% of the die
   * - top-route-3
     - top, commit c61f222, clock layers M6 and M7
     - global route; detailed route stopped after pass 13
     - -430.8 at global route
     - -186,676
     - -126.6 at global route (scan hops across the spine's tree)
     - 0
     - 59,442 after pass 0, 215 after pass 13
     - 
   * - top-synth-3
     - top, commit b6aed7e
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - spine 75,765 cells, 9,629 um2
   * - top-place-6
     - top, commit b6aed7e, routed partition's views
     - placement, electrical repair only
     - -227.9 (scan input before stitching); -196.3 on registers
     - -27,458
     - not run
     - not run
     - not run
     - 77,218 um2, 76% of the die
   * - top-place-7
     - top, commit b6aed7e, bounded setup repair at placement
     - placement
     - -7.8
     - -38.5
     - not run
     - not run
     - not run
     - 77,222 um2, 76% of the die
   * - top-synth-4
     - top, commit 67ab328
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - spine 73,527 cells
   * - top-place-8
     - top, commit 67ab328, 60 repair passes at placement
     - placement
     - +0.4
     - 0
     - not run
     - not run
     - not run
     - 77,162 um2, 76% of the die
   * - top-cts-3
     - top, commit b6aed7e, from top-place-7
     - clock tree, repair
     - -274.1 (scan lockup to partition scan input, functional mode)
     - -4,103
     - -2.8 (shift +10.0)
     - not run
     - not run
     - 
   * - top-cts-4
     - top, commit 67ab328, from top-place-8
     - clock tree, repair
     - -26.1
     - -135.4
     - +4.2 (shift +10.0)
     - not run
     - not run
     - 78,829 um2, 78% of the die
   * - top-route-4
     - top, commit 67ab328, scratch global route of top-cts-4
     - global route, ended with congestion
     - not read
     - 
     - not read
     - 313 edges (264 on M6)
     - not run
     - 
   * - top-place-9
     - top, commit 67ab328, ODU pins over the spine (commit 5a28ca1)
     - placement
     - +1.1
     - 0
     - not run
     - not run
     - not run
     - 77,248 um2, 76% of the die
   * - top-cts-5
     - top, commit 67ab328, own clk trunk to a tap beside the spine
     - clock tree, repair
     - -30.6
     - -386.1
     - +5.7 (shift +10.0)
     - not run
     - not run
     - 79,200 um2, 78% of the die
   * - top-route-5
     - top, commit 67ab328, from top-cts-5
     - detailed route, stopped after pass 17
     - -256.8 at global route
     - -22,365 at global route
     - -31.2 at global route
     - 0
     - 1,043 after pass 17 (323 after 16)
     - 
   * - top-route-6
     - top, commit 67ab328, flow of commit 5c3bb6c, from top-cts-5
     - final stage and GDS, detailed route stopped after pass 12, no ECO
     - -312.1 (extracted)
     - -45,527
     - -53.8
     - 0
     - 562
     - 79,200 um2, 78% of the die
   * - top-cts-6
     - top, commit 67ab328, spine clock delay and west repeaters, from top-place-9
     - clock tree, repair
     - -164.0
     - -1,668.7
     - +7.2 (shift +10.0)
     - not run
     - not run
     - 78,955 um2
   * - top-route-7
     - top, commit 67ab328, from top-cts-6
     - global route, stopped after 106 minutes without converging
     - not read
     - not read
     - not read
     - not converged
     - not run
     - 
   * - top-signoff-1
     - top, routed database of top-route-6
     - whole sign-off run, SIGNOFF FAIL
     - -312.1
     - -45,390
     - -52.1
     - 
     - 562 router markers, 62 shorts
     - 
   * - top-signoff-2
     - top, routed database of top-route-6, with --record
     - whole sign-off run, SIGNOFF OPEN
     - -312.1
     - -45,390
     - -52.1
     - 
     - 562 router markers, 62 shorts
     - 
   * - flat-1
     - both levels, top-route-6 and pair-backend-2
     - flat timing in sta, every mode at SS and FF
     - -449.2 (func), -1,808.6 (shift)
     - -64,310 (func)
     - -109.6 (func), -292.6 (shift)
     - 
     - 
     - 
   * - equiv-2, rtl-2
     - top, final netlist of top-route-6, partitions' scan inputs held at 0
     - sign-off equiv and rtl alone
     - 
     - 
     - 
     - 
     - 
     - both checks pass
   * - top-place-10
     - top, commit 786b2de (rows inside the die edges, ODU pins over the spine, repair margins)
     - placement and scan
     - -26.9 (place), -242.5 (scan, shift)
     - -228.9 (place), -62,739 (scan)
     - not run
     - 
     - 
     - 77,435 um2
   * - top-cts-8
     - top, commit 786b2de before keep_in_core
     - clock tree, stopped at legalization (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-cts-9
     - top, commit 786b2de
     - clock tree and repair
     - -48.6
     - -1,723.3
     - +8.4 (shift +10.0)
     - 
     - 
     - 79,051 um2
   * - top-route-8
     - top, from top-cts-9, M6 and M7 reserve 15%
     - global route, not converged after 50 extra iterations, stopped
     - 
     - 
     - 
     - 1,633 M6 edges (top-groute-9)
     - 
     - 
   * - pair-pdn
     - partition, commit a14545f with the grid, scan-enable tree, macro trunk buffer and ECO
       margins of its record (not on main)
     - whole sign-off run, SIGNOFF FAIL (ir and record on their pending rows)
     - +2.1
     - 0
     - -48.9
     - 0
     - 0
     - 9,746 um2, 59%; IR 0.20%
   * - top-groute-9a
     - top, from top-cts-9, no M6 and M7 reserve
     - global route alone
     - -235.2 (before repair)
     - 
     - 
     - 0
     - 
     - 
   * - top-route-9
     - top, commit ac564df, from top-cts-9, nine detailed-route passes, no timing ECO
     - final stage and GDS
     - -90.0 (extracted; -71.6 at global route after repair)
     - -12,701
     - -5.8
     - 0
     - 6,515 (5,535 in the spine's south-west corner)
     - 79,085 um2
   * - top-signoff-3
     - top, the routed top of top-route-9
     - whole sign-off run, SIGNOFF FAIL (only the stale grid row; 20 checks pass)
     - -90.0 (shift -1,345)
     - -12,680
     - -7.6 (shift -423)
     - 
     - 6,515
     - IR 3.43%
   * - flat-2
     - both levels, top-route-9 and pair-signoff-3
     - flat timing, every mode at SS and FF
     - -134.4 (shift -1,254.1)
     - -13,075.6
     - -53.6 at SS, -18.4 at FF
     - 
     - 
     - 
   * - top-place-11
     - top, scan twins before placement and ODU pins in order
     - placement, stopped at the scan stage (lane port buffers removed)
     - -51.5
     - -819.8
     - 
     - 
     - 
     - 78,285 um2
   * - top-cts-10
     - top, from top-place-12
     - clock tree and repair
     - -33.3
     - -582.0
     - +9.6 (shift -20.9 after 1,279 hold buffers on the AHB crossings)
     - 
     - 
     - 79,116 um2
   * - top-route-10
     - top, from top-cts-10
     - detailed route, stopped in pass 2
     - -391.8 (AHB crossings, after repair at global route)
     - -6,667.3
     - +10.0 (shift +10.0)
     - 0
     - 58,682 after pass 1 (top-route-9: 31,305)
     - global wire 1,447,272 um (top-route-9: 1,261,470)
   * - top-cts-10b
     - top, from top-place-12's scan database with the hclk delay of commit f86ad1c
     - clock tree and repair
     - -33.3
     - -582.0
     - +9.6 (shift +10.0 after 224 hold buffers)
     - 
     - 
     - 79,041 um2
   * - top-pins-1
     - top, three ODU pin orders on one floorplan of commit f86ad1c
     - global placement and global route
     - 
     - 
     - 
     - block order overflowed; name and bit order 0
     - 
     - wire 1,300,889 um (name), 1,305,012 um (bit)
   * - pair-pdn-2
     - partition, flow of commit 6741732 (working copy, then main)
     - whole sign-off run, SIGNOFF FAIL (ir and record on their rows only)
     - -2.5 (sign-off; -35.9 on the flow's extraction)
     - -8.8
     - -2.7
     - 0
     - 0
     - 9,690 um2, 59%; IR 0.17% / 0.20%
   * - pair-signoff-4
     - partition, the build of pair-pdn-2 on main, with --record
     - whole sign-off run, SIGNOFF OPEN (slack, electrical)
     - -2.5
     - -8.8
     - -2.7
     - 0
     - 0
     - 8 slew pins, worst 379 ps
   * - top-place-13
     - top, commit 6741732, with the partition of pair-pdn-2
     - placement and scan
     - -4.9
     - -4.9
     - 
     - 
     - 
     - 78,234 um2
   * - top-cts-11
     - top, commit 186ad0a, from top-place-13
     - clock tree and repair; route started
     - -16.7
     - -31.4
     - +8.6 (shift +10.0)
     - 
     - 
     - 79,095 um2
   * - top-route-11
     - top, from top-cts-11, 13 detailed-route passes, no timing ECO
     - global route, repair and detailed route
     - -28.4 after repair (-867.7 on the flow's extraction of the routed top)
     - -173.7
     - +10.0 (shift +10.0); -147.2 extracted
     - 0 (after 21 extra iterations)
     - 4,750
     - wire 1,404,908 um at global route; markers in the south band (x 400-420 um, 2,707)
   * - top-eco-1
     - top, commit aef5be6, one incremental ECO pass on top-route-11 with the partition of pair-pdn-4
     - ECO repair, stopped in its detailed route
     - 
     - 
     - 
     - 
     - 
     - 1,036 buffers, 1,137 resized, 18,153 hold buffers, 39,585 nets to route again
   * - pair-pdn-3
     - partition, the ECO with a third pass (from pair-pdn-2's route)
     - ECO, final stage, GDS, views
     - -41.6 (flow; pin swaps read on the estimate)
     - -164.9
     - +9.7
     - 
     - 0
     - 
   * - pair-pdn-4
     - partition, commit aef5be6 (60 um wire limit, no pin swaps in later passes)
     - ECO, final, GDS, views; whole sign-off run (-j 4)
     - +1.3 (sign-off; -0.7 on the flow's extraction)
     - 0
     - +14.8
     - 
     - 0
     - 17 slew pins, worst 534 ps; macro lead 29.4 ps at FF
   * - pair-pdn-5
     - partition, commit eefa64c (fourth ECO pass)
     - ECO, final, GDS, views
     - -0.7 (flow)
     - -0.7
     - +10.2
     - 
     - 0
     - 
   * - pair-pdn-6
     - partition, commit cf3ce25 (four passes and the detour pass)
     - ECO, final, GDS, views
     - -0.3 (flow)
     - -0.3
     - +10.0
     - 
     - 0
     - 13 loads buffered midway; macro lead 28.8 ps at FF
   * - pair-signoff-7
     - partition, the build of pair-pdn-6 on main, with --record
     - whole sign-off run, SIGNOFF FAIL (the electrical row only, since removed)
     - +3.3
     - 0
     - +14.1
     - 0
     - 0
     - no slew or capacitance miss; 77.141 mW
   * - pair-signoff-8
     - partition, the build of pair-pdn-6 on main, electrical row removed, with --record
     - whole sign-off run, SIGNOFF PASS (27 checks)
     - +3.3
     - 0
     - +14.1
     - 0
     - 0
     - 77.141 mW; IR within 0.3%
   * - top-signoff-4c
     - top, --only levels on the report of pair-signoff-8
     - levels
     - 
     - 
     - 
     - 
     - 
     - levels passes; its pending row removed
   * - pair-signoff-6
     - partition, the build of pair-pdn-5 on main, with --record
     - whole sign-off run, SIGNOFF FAIL (the slack row only, since removed) and OPEN (electrical)
     - +1.3
     - 0
     - +14.7
     - 0
     - 0
     - 17 slew pins, worst 534 ps; IR 0.18% / 0.19%
   * - top-signoff-4
     - top, the routed top of top-route-11 without an ECO, with the partition of pair-pdn-5, --record
     - whole sign-off run, SIGNOFF FAIL (crossings, clocks; power, ir and levels read no partition report)
     - -466.4 (output -836.2)
     - 
     - -128.2
     - 
     - 4,750
     - 4,387 slew pins, port clock skew 154.8 ps, 177 LVS shorts, 38 M9 straps over 2 um
   * - top-signoff-4b
     - top, as top-signoff-4, --only levels,power,ir once the partition's report stood
     - power, IR and levels
     - 
     - 
     - 
     - 
     - 
     - IR 1.07% / 0.82% (met, row removed); power 345.4 mW at TT; levels open on the partition
   * - flat-3
     - both levels, top-route-11 and pair-pdn-5, FLAT_JOBS=2
     - flat timing in every mode at SS and FF, macro inputs
     - -906.0 (func SS)
     - -86,323.2
     - -127.7 (FF)
     - 
     - 
     - macro inputs hold +18.0 ps at FF, +74.5 ps at SS
   * - top-ir-1
     - top, the routed top of top-route-9 with candidate grids in a session of its own
     - static IR analysis of 16 grids
     - 
     - 
     - 
     - 
     - 
     - IR 3.63% / 3.25% on the old grid, 1.13% / 0.79% on the chosen one
   * - top-place-12
     - top, commit 710e85b: as top-place-11 with the corner blockage and port buffers kept
     - placement and scan (scan_en tree)
     - -35.0
     - -67.2
     - 
     - 
     - 
     - 78,229 um2
   * - top-ir-2
     - top, the routed top of top-route-11 with the grid built again by commit 00f1111 (M9 pairs)
     - static IR analysis in a session of its own
     - 
     - 
     - 
     - 
     - 
     - IR 1.34% / 0.93% (1.12% / 0.83% on the grid as routed)
   * - top-place-14
     - top, commit 00f1111 (M9 pairs, both south corners held, ODU buffers fixed before global placement), partition of pair-pdn-6
     - placement and scan
     - -22.5
     - -44.9
     - 
     - 
     - 
     - 78,089 um2; routability mode fell back at iteration 1
   * - top-cts-12
     - top, from top-place-14
     - clock tree and repair
     - -41.4
     - -384.5
     - +10.0 (shift +10.0)
     - 
     - 
     - 78,865 um2; all failing paths in the GMP sums
   * - top-route-12
     - top, from top-cts-12, 14 threads
     - global route, stopped in its extra iterations after 34 minutes
     - 
     - 
     - 
     - 3,530 after three extra iterations (own run)
     - 
     - overflow in the GMP decoder at x 380-420 um, y 40-100 um
   * - top-gpvar-1
     - top, global placement from top-place-14's floorplan, ODU buffers fixed before or after the placer
     - global placement and a global route with three extra iterations
     - 
     - 
     - 
     - 5,205 (before) against 108 (after)
     - 
     - after the placer: routability snapshot at iteration 224, inverter to buffer 22.3 um
   * - top-place-15
     - top, commit 82e8afd (ODU buffers fixed after global placement), partition of pair-pdn-6
     - placement and scan
     - +3.5
     - 0.0
     - 
     - 
     - 
     - 78,237 um2; south-east corner 40-50% in 5 um bins
   * - top-cts-13
     - top, from top-place-15
     - clock tree and repair
     - -0.5
     - -0.5
     - +9.8 (shift +10.0)
     - 
     - 
     - 79,053 um2; 4,426 + 208 hold buffers
   * - top-route-13
     - top, from top-cts-13, 14 threads
     - global route and repair; stopped in legalization (DPL-0017)
     - -51.3 after repair (-165.8 at global route)
     - -149.4
     - +10.0 (-23.3 at global route)
     - 0 (after 14 extra iterations)
     - 
     - wire 1,334,356 um at global route; no routed database
   * - top-route-14
     - top, commit 1187303 (spine group kept inside its region before legalization), from top-cts-13, 14 threads
     - global route, repair, legalization, 13 detailed-route passes (1:49), TOP_ECO=0, GDS
     - -100.6 (flow's extraction; -51.3 after the global-route repair)
     - -7,605.5
     - -66.5
     - 0 (after 14 extra iterations)
     - 1,605
     - 79,156 um2; wire 1,158,921 um; trunk nets stay on M6/M7; final database without the router's patches (fixed in ca3419c)
   * - top-signoff-5
     - top, the routed top of top-route-14 without an ECO, with the partition of pair-pdn-6, --record
     - whole sign-off run, SIGNOFF FAIL (crossings and clocks only on their pending rows, removed)
     - -100.6 (outputs met)
     - -7,639
     - -66.1 (FF)
     - 
     - 108 LVS shorts
     - 1,867 slew pins, capacitance met, IR 1.316% / 0.934%, grid, power, levels pass; 34,762 min-area faults from the missing patches
   * - top-signoff-5b
     - top, top-route-14's final database made again with the router's patches (commit ca3419c)
     - --only routing,drc,lvs
     - 
     - 
     - 
     - 
     - 1,611 routing faults; 110 LVS shorts
     - DRC: M4/M5 faults in the GMP clusters, 772 M6.W.2 and 41,017 V6.S at the grid's via stacks
   * - flat-4
     - both levels, top-route-14 and pair-pdn-6, FLAT_JOBS=3
     - flat timing in every mode at SS and FF, macro inputs
     - -100.6 (func SS)
     - -7,767.4
     - -66.1 (FF)
     - 
     - 
     - macro inputs hold +18.3 ps at FF, +76.1 ps at SS; scan shift passes
   * - top-eco-2
     - top, the ECO pass (TOP_ECO=1, 4 threads) on a copy of top-route-14, extraction in a session of its own
     - repair on the SPEF; detailed route stopped at 40% of its first pass (DRT-1231)
     - +0.4 on paper (new nets without wire)
     - 
     - +15.0 on paper
     - 
     - 
     - 772 + 10 + 4,630 buffers; 18,486 nets to route again; the extraction drops 207,860 router patches to 19
   * - top-floorplan-3
     - top, commit cee8fbc (spine 160 um, die 747.792 um; grid stacks at 80 nm cut pitch and six rows)
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - spine cells 43% of their span (52% before); 1,073 ODU pins in 1,343 slots
   * - top-place-16
     - top, from top-floorplan-3, partition of pair-pdn-6
     - placement and scan
     - +0.7
     - 0.0
     - 
     - 
     - 
     - 78,516 um2; 1,131 output buffers (24 on scan_out)
   * - top-cts-14
     - top, from top-place-16, sink clusters of 25 um
     - clock tree and repair
     - -27.3
     - -348.9
     - +9.7 (shift +10.0)
     - 
     - 
     - 79,127 um2; 5,277 + 228 hold buffers; 35 clusters per gated tree (108 before)
   * - top-route-15
     - top, from top-cts-14, 14 threads
     - global route, repair, 13 detailed-route passes (0:58), TOP_ECO=0, GDS
     - -92.5 (flow's extraction; -34.0 after the global-route repair)
     - -5,227.1
     - -18.1 (SS)
     - 0 (after 5 extra iterations)
     - 53
     - 79,167 um2; wire 1,218,828 um; 912 slew misses; markers at x 320-360 um, y 120-140 um only
   * - top-signoff-6
     - top, the routed top of top-route-15 without an ECO, with the partition of pair-pdn-6, --record
     - whole sign-off run, SIGNOFF FAIL (22 checks pass)
     - -92.5 (outputs met)
     - -5,260
     - -18.1 (SS), -5.0 (TT), +2.5 (FF)
     - 
     - 56 routing faults; 10 LVS shorts
     - 912 slew pins, IR VDD 2.237% (fail) and VSS 1.653%; no V6.S or M6.W.2 left
   * - top-signoff-6b
     - top, top-route-15 with the bump map extended over the 747.8 um die
     - --only ir
     - 
     - 
     - 
     - 
     - 
     - VDD 1.876% at u_pair_1 (fail against 1.7%)
   * - flat-5
     - both levels, top-route-15 and pair-pdn-6, FLAT_JOBS=3
     - flat timing in every mode at SS and FF, macro inputs
     - -92.5 (func SS)
     - -5,205.9
     - -51.8 (SS, from scan_in[19]), -10.4 (FF)
     - 
     - 
     - macro inputs hold +76.5 ps at SS and +18.6 ps at FF; scan shift passes
   * - top-eco-3
     - top, the ECO pass (TOP_ECO=1, 10 threads) on a copy of top-route-15
     - repair on the SPEF; detailed route stopped in its third pass (DRT-1231 on an unmoved flop whose net kept its wire)
     - 
     - 
     - 
     - 
     - 10,271 after the second pass
     - 422 + 3,963 buffers; 16,089 nets to route again
   * - top-signoff-6c
     - top, top-route-15 streamed again with the partition's via cells renamed (commit 05a0912)
     - --only lvs
     - 
     - 
     - 
     - 
     - 11 LVS shorts, all at the router's markers
     - the VDD, VSS and clock short at x 559.4 um (merged ``VIA45_1_2_58_58`` cells) is gone
   * - top-eco-4
     - top, the ECO pass that routes every signal net again (commit 05a0912, 6 threads) on a copy of top-route-15
     - repair on the SPEF, incremental global route, detailed route of all 95,893 signal nets; stopped after 5 passes
     - -18.2 (repair, SPEF and estimates)
     - 
     - +15.0 (repair)
     - 
     - 1,462 after the fifth pass
     - 422 + 25 + 3,963 buffers; no DRT-1231; stopped to leave memory to top-route-16
   * - top-floorplan-4
     - top, commit 05a0912: 13 M8 pairs, 96 nm clk pin
     - floorplan and grid
     - 
     - 
     - 
     - 
     - 
     - 5,892 V6 cuts per rail over u_pair_1 (3,444 in top-floorplan-3); no PDN-0195
   * - top-place-17
     - top, from top-floorplan-4, partition of pair-pdn-6
     - placement and scan
     - -9.1
     - -11.1
     - 
     - 
     - 
     - 79,119 um2 after the tree
   * - top-cts-15
     - top, from top-place-17, trunk rule 96 nm on M6 and M7
     - clock tree and repair
     - -35.7
     - -711.8
     - +9.7 (shift +10.0)
     - 
     - 
     - 5,196 + 226 hold buffers
   * - top-route-16
     - top, from top-cts-15, 14 threads
     - global route, repair, 13 detailed-route passes (0:49)
     - -70.9 (flow's extraction; -46.4 after the global-route repair)
     - -2,450.9 (after the repair)
     - -10.0
     - 0 (after 8 extra iterations)
     - 83
     - wire 1,236,670 um; 1,304 slew misses; 78 markers on the trib_slots strip, 2 at the clk pin
   * - top-eco-5
     - top, the ECO pass on top-route-16 (commit 05a0912)
     - repair, then stopped in the legalization check (DPL-0033, two resized lockup latches on held neighbours)
     - -7.4 (repair)
     - 
     - +15.0 (repair)
     - 
     - 
     - 498 + 11 + 3,840 buffers; no route
   * - top-eco-5b
     - top, the ECO pass on top-route-16 again (commit b498753), 14 threads
     - repair, incremental global route, detailed route of all 95,846 signal nets (1:40), final, GDS
     - -87.2 (flow's final report)
     - -4,153.6
     - -28.8
     - 
     - 545
     - 532 markers on the trib_slots strip; 79,491 um2
   * - top-signoff-7
     - top, the final database of top-eco-5b, with the partition of pair-pdn-6, -j 11, --record
     - whole sign-off run, SIGNOFF FAIL (22 checks pass)
     - -102.5 (scan_in paths; logic -75.7), -5.9 at TT
     - -4,265
     - -28.8 (one endpoint, every corner)
     - 
     - 546 routing faults, 127 shorts; 59 LVS shorts
     - IR VDD 1.575% and VSS 1.486% (met; read as fail for its stale pending row); 260 slew pins at SS; DRC 7 rules, M4.W.3 934
   * - top-signoff-7b
     - top, the final database of top-eco-5b with the ir pending row removed
     - --only ir
     - 
     - 
     - 
     - 
     - 
     - PASS: VDD 1.575%, VSS 1.486% against 1.7%
   * - flat-6
     - both levels, top-eco-5b and pair-pdn-6, FLAT_JOBS=2
     - flat timing in every mode at SS and FF, macro inputs
     - -75.7 (func SS)
     - -4,490.6
     - -30.1 (SS), -28.4 (FF)
     - 
     - 
     - macro inputs hold +76.1 ps at SS and +18.3 ps at FF; scan shift passes
   * - top-floorplan-5
     - top, commit 08ec039: west pins 0.25 um from the clk pin
     - floorplan and grid
     - 
     - 
     - 
     - 
     - 
     - as top-floorplan-4
   * - top-place-18
     - top, from top-floorplan-5, commit 6603d89: trib_slots band at 45%, its 1,784 loads padded
     - placement and scan
     - -1.6
     - -2.7
     - 
     - 
     - 
     - 79,163 um2 after the tree
   * - top-cts-16
     - top, from top-place-18
     - clock tree and repair
     - -31.4
     - -472.1
     - +9.7 (shift +10.0)
     - 
     - 
     - 5,301 + 226 hold buffers
   * - top-route-17
     - top, from top-cts-16, 14 threads
     - global route, repair, 13 detailed-route passes (0:44)
     - -75.8 (flow's extraction; -68.9 after the global-route repair)
     - -2,089.6 (after the repair)
     - -23.3
     - 0 (after 9 extra iterations)
     - 42
     - wire 1,253,603 um; 600 slew misses; 40 markers in two mux clusters at y 100 to 112 um, none under the north edge or at the clk pin
   * - top-eco-6t
     - top, a second ECO pass on a copy of top-eco-5b that routes only touched nets (not kept)
     - repair on pass 1's extraction, then the incremental route stopped twice (DRT-1231 on flops' SE pins)
     - -75.7 (repair)
     - 
     - +15.0 (repair)
     - 
     - 
     - 132 slew and 231 hold buffers; 4,449 and then 26,354 nets routed again
   * - top-eco-6
     - top, the ECO pass on top-route-17 (commit e7bee94: no BUFx2 or BUFx3 in its slew and setup steps), 14 threads
     - repair, incremental global route, detailed route of all 96,262 signal nets (1:04), final, GDS
     - -92.4 (flow's final report; -24.4 after the repair)
     - -1,686.6
     - -9.8
     - 
     - 174
     - 453 + 32 + 3,438 buffers; markers: 97 in the south-west corner, 53 at a mux cluster, 16 at x 420 um
   * - top-signoff-8
     - top, the final database of top-eco-6, with the partition of pair-pdn-6, -j 11, --record
     - whole sign-off run, SIGNOFF FAIL (22 checks pass)
     - -94.6 (scan_in paths), -1.4 at TT
     - -1,698
     - -8.9 (one endpoint, every corner)
     - 
     - 167 routing faults, 40 shorts; 25 LVS shorts
     - clocks fail on one clock pin's slew (88.2 ps at TT, rd_data[503]_reg); 222 slew pins at SS; DRC 6 rules, M4.W.3 734 all on the SRAMs' pins; IR VDD 1.574%, VSS 1.486%
   * - flat-7
     - both levels, top-eco-6 and pair-pdn-6, FLAT_JOBS=2
     - flat timing in every mode at SS and FF, macro inputs
     - -68.8 (func SS)
     - -1,652.2
     - -8.9 (SS), -6.8 (FF)
     - 
     - 
     - macro inputs hold +75.9 ps at SS and +18.2 ps at FF; scan shift passes
   * - top-eco-6g
     - top, trial on a copy of top-route-17 with the scan inputs' false path: the repair on the SPEF, then on a global-route estimate (not kept)
     - repair; stopped in the second hold repair (GRT-0232)
     - +0.5 (SPEF view), +9.2 (global-route estimate)
     - 
     - +15.0 (SPEF view), -83.6 (global-route estimate)
     - 
     - 
     - 3,452 hold misses on the estimate; a route estimate ahead of the SPEF stops the repair (EST-0104)
   * - top-eco-6m
     - top, dry run of commit d62f27d's margins on a copy of top-route-17 (stopped at its detailed route)
     - repair and legalization
     - +22.3 (repair's view)
     - 
     - +15.0 (repair's view)
     - 
     - 
     - 1,137 slew buffers at 20% (453 at 10%), 1,011 cells sized; 7,841 hold buffers at a 20 ps hold margin, so hold keeps 15 ps
   * - top-vt-0
     - top, vt_swap.tcl on top-eco-6's final database and SPEF (trial, not kept), and a --only timing sign-off of a copy with the worst path's 16 cells in SLVT
     - Vt swaps
     - +0.2 (flow, -45.0 before); sign-off +22.4 on the swapped endpoint
     - 
     - -1.9 (flow, -9.8 before)
     - 
     - 
     - 834 cells to SLVT for setup, 196 drivers for slew (222 to 187 pins), 1 register to RVT
   * - top-place-19
     - top, commits 898988b and a19a4b9 (scan inputs' false path, routability density held to 0.80), floorplan as top-floorplan-5, partition of pair-pdn-6
     - global placement and placement
     - -27.1
     - -74.6
     - 
     - 
     - 
     - spine group at 0.76 (0.98 in top-place-18); 6 um bins peak at about 80%
   * - top-cts-17
     - top, from top-place-19
     - scan and clock tree
     - -37.8
     - -493.7
     - +9.7 (shift +10.0)
     - 
     - 
     - 
   * - top-route-18
     - top, from top-cts-17, 13 detailed-route passes
     - global route, repair and detailed route
     - -53.4 after repair (-155.1 on the flow's extraction)
     - -1,545.7
     - +10.0; -17.0 extracted
     - 0 (after 7 extra iterations)
     - 130
     - wire 1,220,643 um; 1,263 slew misses extracted; all markers at x 384 to 392 um, y 40 to 72 um
   * - top-eco-7
     - top, the ECO of commit d62f27d (40 ps setup margin, 20% slew margin, 16 passes) on top-route-18
     - repair, detailed route of all 95,791 signal nets
     - +16.4 (repair's view)
     - 
     - +15.0 (repair's view)
     - 
     - 359 after 16 passes (3:16)
     - 1,333 + 36 + 3,112 buffers, 1,316 resized, one clock buffer for 4 far registers; -107.1 ps, hold -28.9 ps and 205 slew pins on the rerouted wires
   * - top-vt-1
     - top, the Vt stage on top-eco-7 (second run, after the fix of the hold step's path objects), final and GDS
     - Vt swaps, final, GDS
     - +8.4 (flow's final report)
     - 0
     - -12.1 (13 endpoints, -101.1 in all)
     - 
     - 359
     - 914 cells to SLVT, 47 to RVT; 167 slew pins; no sign-off run
   * - pair-pdn-7
     - partition, main at commit 887a902 (no partition input changed since pair-pdn-6), from an empty build folder, eight threads
     - synthesis to GDS and views (2:14)
     - -0.3 (flow)
     - -0.3
     - +10.0
     - 
     - 0
     - pair-pdn-6's figures line for line; 59% utilization; view clock latency 294.0, 237.6 and 204.7 ps at SS, TT and FF
   * - pair-signoff-9
     - partition, the build of pair-pdn-7, with --record
     - whole sign-off run (-j 8, 34 minutes), SIGNOFF PASS (27 checks)
     - +3.3
     - 0
     - +14.1
     - 0
     - 0
     - 77.141 mW; the recorded figures equal pair-signoff-8's
   * - top-place-20
     - top, main at commit 887a902 from an empty build folder, placement on the partition's early views
     - floorplan, global placement, placement and scan
     - -27.1
     - -74.6
     - 
     - 
     - 
     - top-place-19's figures; 3,819 BUFx3 and 75 BUFx2 long-wire and slew buffers from the placement repair
   * - top-cts-18
     - top, from top-place-20, partition of pair-pdn-7
     - clock tree and repair (1:34 on four threads)
     - -37.8
     - -493.6
     - +9.7
     - 
     - 
     - 5,305 hold buffers; spine registers 832.2 ps at SS, partition pins 444.3 to 484.9 ps
   * - top-route-19
     - top, from top-cts-18, 14 threads
     - global route, repair; detailed route stopped after three passes at the landing
     - -46.9 after repair (-76.4 at global route)
     - -1,275.6 (after the repair)
     - +10.0
     - 0
     - 
     - markers per pass 68,850, 27,988, 26,973; the first pass took 27 minutes (host steal about 15%)
   * - pair-signoff-10
     - partition, the build of pair-pdn-7 (not recorded)
     - whole sign-off run (-j 8), SIGNOFF PASS; started by ``make -n signoff``, whose one-line recipe then held ``$(MAKE)``
     - +3.3
     - 0
     - +14.1
     - 0
     - 0
     - 77.141 mW; pair-signoff-9's figures
   * - top-synth-5
     - top, commit cf39c42 (write cut by ``hresetn`` and IDLE alarms mended)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 73,734 cells
   * - top-place-21
     - top, from top-synth-5, placement on the partition's early views (pair-pdn-7)
     - floorplan, global placement, placement and scan (71 minutes on four threads)
     - -13.7
     - -13.7
     - 
     - 
     - 
     - 75% utilization of the top's core (78,540 um2 with the partitions)
   * - top-cts-19
     - top, from top-place-21, partition of pair-pdn-7
     - clock tree and repair (1:43 on four threads)
     - -23.9
     - -124.2
     - +9.8
     - 
     - 
     - 5,652 hold buffers; spine registers 832.7 ps at SS, partition pins 442.8 to 484.0 ps
   * - top-route-20
     - top, from top-cts-19, 14 threads
     - global route, repair; detailed route still running at the landing (ends with the session)
     - -35.3 after repair (-54.2 at global route)
     - -655.8 (after the repair)
     - +10.0
     - 0
     - 
     - markers per pass 69,045 and 28,674 (top-route-19: 68,850 and 27,988)
   * - flat-8
     - both levels, trial: the netlist of top-cts-18 without the top's parasitics, partition of pair-pdn-7 with its own
     - outside delays of the partition's port groups, func and shift at SS (mechanics of the budget measure)
     - 
     - 
     - 
     - 
     - 
     - lane inputs 414.8 to 498.0 ps against 400; spine inputs 405.8 to 438.7 against 470.6, in shift 2,408.9 to 2,454.2 against 2,000; spine outputs hold -198.5 to -240.2 against 0
   * - top-route-21
     - top, the detailed route alone from top-route-20's groute.odb (commit af55410), one pass, 14 threads
     - detailed route, pass 0
     - 
     - 
     - 
     - 0 (top-route-20)
     - 69,045
     - 20 minutes; the routed database feeds the ECO's extraction only
   * - flat-9r
     - both levels, trial: top-route-21 with its extraction before the ECO, partition of pair-pdn-7
     - flat timing every mode, SS and FF, and a per-pin reading of the outside delays
     - -95.1 (func SS)
     - -9,023.8
     - -50.5 (SS), -18.2 (FF)
     - 
     - 
     - outside delays: lane inputs 505.0, spine inputs 564.3 (mem_phase; others 448.8), spine outputs 746.7 (rd_valid; others 409.1), outputs' minimum -127.6 ps; the budgets are reworked from these
   * - pair-pdn-8a
     - partition, commit 0c5bc90 (scan twins before placement, core for 54% at the final stage, first form of the new budgets), nice 19 beside the top's ECO
     - floorplan to the route stage's global route (stopped)
     - -93.9 (tree)
     - -835.6
     - -23.3
     - 
     - 
     - scan_out[0] and read-data outputs short of the 780 ps output budget (RSZ-0062); core 136.944 x 132.300 um, 50.2% placed
   * - pair-pdn-8
     - partition, commits 96415f5 to e0e8d59 (five budget groups; route stage's vertical reserve 15%), nice 19
     - tree +5.3 ps and +8.2 ps; global route overflowed (78 edges in lane 1's pin channel, GRT-0116) and ran again at 15% on M3 and M5; detailed route 0 markers; the ECO stopped the same way (GRT-0116), ran again with the reserve and had not finished at the landing
     - -47.9 after the route stage's repair
     - -47.9
     - -133.9 at global route
     - 0 (second route)
     - 0 after the route stage
     - 50.3% placed; views' latency 232.3, 180.7 and 150.9 ps
   * - top-eco-8
     - top, the ECO pass on top-route-21, 14 threads
     - repair, incremental global route, detailed route of all 96,264 signal nets (16 passes, 2:15), fix passed on
     - +0.2 (repair's view), -57.9 on the rerouted wires
     - -4,023.4
     - -27.5
     - 
     - 46
     - 645 + 13 buffers, 3,609 hold buffers; markers per pass 78,474 to 46
   * - top-vt-2
     - top, the Vt stage on top-eco-8, final and GDS
     - Vt swaps, final, GDS
     - +1.5
     - 0
     - -19.8 (5 endpoints)
     - 
     - 46
     - 1,022 cells to SLVT for setup, 214 for slew (235 to 203 pins), 8 to RVT; 79,484 um2
   * - flat-9
     - both levels, top-vt-2's final top and pair-pdn-7, FLAT_JOBS=2, five port groups
     - flat timing every mode, SS and FF; hand-off views
     - +1.5 (func SS)
     - 0
     - -16.8 (FF), -27.4 (shift SS)
     - 
     - 
     - every budget maximum holds; spine outputs' minimum -88.6 ps at SS against -60 (-29.2 at FF)
   * - top-signoff-9
     - top, top-vt-2's final database with the partition of pair-pdn-7, -j 8, --record
     - whole sign-off run, SIGNOFF FAIL (22 checks pass; clocks fails only on its pending row, since removed)
     - met in every mode and corner
     - 
     - -16.8 (FF, 4 endpoints), -10.2 (TT)
     - 
     - 
     - 17 LVS shorts; 203 / 160 / 143 slew pins; routing 4 of 17 items; DRC M4.AUX.3 2, M4.W.3 734 (tool: row); IR, power, crossings, equiv, gatesim, mutants pass
   * - top-place-22
     - top, main's flow on pair-pdn-8's early views (outline 771.984 x 147.420 um), nice 19
     - floorplan, global placement, placement and scan (finished after the landing)
     - 
     - 
     - 
     - 
     - 
     - floorplan check passes on a trial floorplan of the same outline; superseded by top-place-23
   * - pair-pdn-8 (ECO)
     - partition, pair-pdn-8's ECO again from its route stage, eight threads
     - ECO passes 1 to 4, then the detour pass stopped (GRT-0183 heap underflow during a timing update between insertions, EST-0104)
     - -14.6 after pass 4 (``rd_valid`` alone)
     - -14.6
     - +14.7
     - 
     - 0 after pass 4
     - ``rd_valid``'s register clocked 37.6 ps after the mean, 110 ps to the pin; budget moved to 750 ps (commit a247e67)
   * - pair-pdn-9
     - partition, commits a247e67 and 73142a0 (``rd_valid`` 750 ps; ECO detour loads listed first, passes saved, global routes past congested edges), eight threads, from the floorplan
     - floorplan to ECO, final, views, GDS
     - +1.1 (final, SDC read after the SPEF; the stage's own report read -23.1 with the SDC read before it)
     - 0
     - +15.0
     - 5 edges at the ECO's first global route, cleared by the detailed route
     - 0
     - tree +31.5 / +7.6; 2,701 hold buffers; 54.55% utilization; macro lead 51.4 ps at FF; port-register spread 44.5 ps (SS); views' latency 319.1, 260.6, 226.4 ps
   * - pair-signoff-11
     - partition, pair-pdn-9's final database, -j 7 (not recorded)
     - whole sign-off run, SIGNOFF FAIL (25 passed; clocks, electrical, and record, since not recorded)
     - +1.1
     - 0
     - +14.3
     - 0
     - 0
     - slew 329.8 ps at ``clkbuf_0_clk/A`` (SS, limit 320); clock-pin slew 118.3 ps at TT at 3 pins (limit 60); 77.668 mW
   * - pair-signoff-12
     - partition, pair-pdn-9's final database (final stage run again with the SDC read after the SPEF), -j 8, --record
     - whole sign-off run, SIGNOFF OPEN (25 passed; clocks and electrical open on their pending rows)
     - +1.1
     - 0
     - +14.3
     - 0
     - 0
     - pair-signoff-11's figures; 77.668 mW; die 18,410 um2; the recorded figures are in runs/signoff.csv
   * - pair-clock-input-1
     - partition, trial stage ``flow/dmx_lane_pair/clock_input.tcl`` on pair-pdn-9's ECO database
     - a BUFx12 beside the clk pin driving the three tree roots, incremental route
     - -14.4 (stage's view, SDC before the SPEF)
     - 
     - -11.5 (same)
     - 5 edges at its global route
     - 41
     - DRT-1231 at ``gen_lane[0].u_lane/write_data[184]_reg/SE`` first; taken out of the build
   * - top-place-23
     - top, main's flow on pair-pdn-9's early views (commit a247e67), eight threads
     - floorplan, global placement, placement and scan (about an hour)
     - -56.3 (placed)
     - -180.3
     - 
     - 
     - 
     - 10,879 spine flops swapped to scan twins; 24 chains, 25 lockup latches; design area 85,032 um2, 75% of the core
   * - pair-signoff-13
     - partition, pair-pdn-9 built again from a clean checkout (same figures at every stage: tree +31.5 / +7.6, final +1.1 / +15.0), -j 8
     - whole sign-off run, without --record
     - +1.1
     - 
     - +14.3
     - 
     - 0
     - SIGNOFF OPEN, 26 passed; open clocks and electrical on their pending rows; record passes against pair-signoff-12
   * - top-place-24
     - top, main's flow on pair-pdn-9's final views (``make top-route`` from a clean build folder, as ``make signoff`` runs it)
     - floorplan, global placement, placement and scan
     - 
     - 
     - 
     - 
     - 
     - 771.984 x 147.420 um die; 10,879 spine flops swapped to scan twins; 24 chains of 1,307 to 1,309 flops, 25 lockup latches
   * - top-cts-20
     - top, from top-place-24
     - clock tree and repair
     - -57.5
     - -1,443.6
     - +9.7 (shift +10.0)
     - 
     - 
     - 3,270 + 270 hold buffers; spine registers 904.8 ps at SS, partition pins 479.3 to 521.5 ps; port registers of clk within 11.5 ps of their mean (placement parasitics)
   * - top-route-22
     - top, from top-cts-20
     - global route and repair, one detailed-route pass
     - -64.1 (after the repair)
     - -2,195.9
     - +10.0 (shift +10.0)
     - 0 (after extra iterations)
     - 64,588 (one pass; the ECO routes again)
     - 
   * - top-eco-9
     - top, the ECO pass on top-route-22, 14 threads
     - repair, full route of all 91,251 signal nets (16 passes, about 1:12)
     - -127.0 (Vt stage's extraction)
     - 
     - -22.9
     - 
     - 0
     - one far-sink clock buffer (clock_far_0, for u_spine/odu_data[959]_reg)
   * - top-vt-3
     - top, the Vt stage on top-eco-9 with the port-clock swaps (commit after 84557a1)
     - port-clock swaps, Vt swaps
     - +0.8
     - 
     - -14.0
     - 
     - 
     - 3 clock drivers to SLVT: odu_data[959]_reg from 58.7 to 34.7 ps of the clk mean (flow's extraction); 1,163 SLVT cells, 7 RVT; 165 slew pins
   * - top-ir-3
     - top, the floorplan of main's flow on pair-pdn-9, ``make top-ir-estimate``
     - static IR estimate of the bump maps
     - 
     - 
     - 
     - 
     - 
     - old map VDD 1.757% / VSS 1.658% at u_pair_3 (sign-off of the clean build of 8d5eb05: 1.7623%); map of ``scripts/bump_map.py`` 1.605% / 1.284%
   * - pair-port-clock-1
     - partition, pair-pdn-9's final database and extraction, ``flow/apalis_dmx/port_clock.tcl`` in a session of its own
     - trial of the port registers' clock-driver swaps
     - 
     - 
     - 
     - 
     - 
     - 698 port registers, worst 44.5 ps from their mean at SS; 3 drivers to RVT leave 36.4 ps (share 80%), 36 drivers leave 36.6 ps (share 60%)
   * - top-signoff-10
     - top, top-vt-3's final database (``make top-gds``) with the partition of pair-pdn-9, -j 8, --record
     - whole sign-off run, SIGNOFF FAIL (22 checks pass; routing, lvs and record fail only on pending rows under which nothing failed, since removed; open size, drc, slack, electrical, levels)
     - +0.8
     - 
     - -11.9 (FF, 2 endpoints), -5.6 (TT, 2)
     - 
     - 0 routing faults, LVS clean
     - IR 1.593% VDD at u_pair_2, 1.282% VSS; port skew of clk 24.7 ps at SS (``u_spine/odu_data[959]_reg``, bound 47.1); die 113,806, core 113,389, cell area 12,023 um2 recorded; 165 / 133 / 130 slew pins; M4.W.3 767 (tool: row, all on the nested SRAMs' pins); 339.75 mW
   * - top-signoff-10b
     - top, the same database after the pending list lost the rows of lvs, routing, record and drc, ``--only`` runs with their own ``--out``
     - design, lvs, placement, structure, record; routing and drc
     - 
     - 
     - 
     - 
     - 
     - lvs 7 of 7, record 4 of 4 and routing 6 of 6 pass; drc open only on the M4.W.3 ``tool:`` row (767 markers, the same draw)
   * - flat-10
     - assembled design, top-eco-9 and top-vt-3 with pair-pdn-9, ``scripts/flat_timing.sh`` (three jobs)
     - flat timing in every mode at SS and FF, hand-off views
     - +0.8 (SS)
     - 0
     - -12.2 (SS, -675.0 in all), -11.9 (FF)
     - 
     - 
     - SS hold misses at partition outputs into spine registers; budgets: lane_inputs 551.6 ps against 540, spine_inputs shift 2,873.1 against 2,600, spine outputs' minimum -195.2 against -60

Records
-------

* ``dmx_lane_pair_place.rst``: the partition's first placement and global route (pair-place-1
  and pair-place-2), with the congestion map and the two high-fanout nets that set the routed
  slack.
* ``dmx_lane_pair_route.rst``: scan, clock tree, routing, the two timing ECOs, GDS and views of
  the partition (pair-backend and pair-backend-2), with the fix of the 61 route markers left by
  lane pins on the M5 supply straps.
* ``dmx_lane_pair_signoff.rst``: the partition's whole sign-off runs (pair-signoff-1 and -2).
* ``dmx_lane_pair_pdn.rst``: the partition's power grid, scan-enable tree, read-address repair and
  ECO passes, and the utilization, scan-twin and budget changes (pair-pdn, pair-pdn-2 to pair-pdn-9, pair-signoff-4 to pair-signoff-12, pair-clock-input-1).
* ``top_place.rst``: the top's floorplan, placement, scan and clock-tree runs (top-floorplan-2,
  top-place-1 to 5, top-cts-1) and its route as far as it went.
* ``targets_excerpt.txt`` and ``scan_shift_top_excerpt.txt``: output of the target scripts and of
  the top's shift simulation.
* ``top_signoff.rst``: the top's first whole sign-off run, flat timing and the hand-off views
  (top-signoff-1 to top-signoff-10, top-signoff-10b, flat-1 to flat-10, flat-9r), the scan-input setting of equiv
  and rtl (equiv-2, rtl-2), and the port registers' clock swaps of the Vt stage (pair-port-clock-1).
* ``signoff.csv``: the main figures of the last recorded sign-off run of each level, written by
  ``signoff run --record``.
* ``spine_area.rst``: the spine's size against its plan (top-synth-1 and top-synth-2).
* ``top_route.rst``: the partition clock nets at global route, the clock-tree stage's
  partition clock drivers, the top's detailed route and the scan lockup paths (top-groute-diag,
  top-cts-2, top-route-3, top-cts-3, top-cts-4, top-route-4, top-place-9, top-cts-5, top-route-5,
  top-route-6, top-cts-6, top-route-7, top-place-10, top-cts-8, top-cts-9, top-route-8, top-place-11, top-place-12, top-cts-10, top-cts-10b, top-route-10, top-pins-1, top-place-13, top-cts-11, top-route-11, top-eco-1, top-place-14, top-cts-12, top-route-12, top-gpvar-1, top-place-15, top-cts-13, top-route-13, top-route-14, top-eco-2,
  top-floorplan-3, top-place-16, top-cts-14, top-route-15, top-eco-3, top-eco-4, top-floorplan-4,
  top-place-17, top-cts-15, top-route-16, top-eco-5, top-floorplan-5, top-place-18, top-cts-16,
  top-route-17, top-eco-6t, top-eco-6, top-eco-6g, top-eco-6m, top-vt-0, top-place-19, top-cts-17, top-route-18, top-eco-7, top-vt-1, top-place-20, top-cts-18, top-route-19, top-synth-5, top-place-21, top-cts-19, top-route-20, top-route-21, top-eco-8, top-vt-2,
  top-groute-9, top-groute-9a, top-route-9).
* ``top_grid.rst``: the cause of the top's IR drop and the grid chosen against it (top-ir-1),
  the M9 pairs for the kit's width rule (top-ir-2), and the bump map of the 771.984 um die
  (top-ir-3).
* ``gmp_pipeline.rst``: the spine's timing change after the RTL freeze and its checks
  (top-synth-3 and -4, top-place-6 to -8).
* ``top_floorplan.rst``: the top floorplan and the stopped placement (top-floorplan-1).
