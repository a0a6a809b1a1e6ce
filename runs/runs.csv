run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_place_1,722bf89,rov_slice,setup repair (detailed placement failed),-14.8,-3251.6,,,,
slice_place_2,722bf89,rov_slice,detailed placement,0.6,0.0,-0.4,0.099,,3747
ticket_place_1,722bf89,rov_ticket,detailed placement,-27.5,-1289.4,-0.2,0.098,,5389
top_place_1,722bf89,rov_top,detailed placement,27.3,0.0,1.6,0.099,,2276
slice_place_3,d351ef5,rov_slice,detailed placement,7.9,0.0,-0.3,0.099,,3950
ticket_place_2,d351ef5,rov_ticket,detailed placement,0.2,0.0,-0.4,0.099,,5423
top_place_2,d351ef5,rov_top,detailed placement,14.0,0.0,1.6,0.100,,2271
slice_place_4,ff5f90e,rov_slice,detailed placement,42.4,0.0,-2.9,0.099,,3270
ticket_place_3,ff5f90e,rov_ticket,detailed placement,8.3,0.0,-0.4,0.100,,5341
top_place_3,ff5f90e,rov_top,detailed placement,109.6,0.0,-1.2,0.099,,2278
top_place_4,f23f406,rov_top,detailed placement,25.3,0.0,-1.1,0.099,,2248
ticket_place_4,dd2b360,rov_ticket,detailed placement,49.3,0.0,-1.1,0.099,,5168
top_place_5,dd2b360,rov_top,detailed placement,4.3,0.0,-1.2,0.099,,2245
top_place_6,6b5c30f,rov_top,detailed placement,86.1,0.0,-1.3,0.100,,2220
top_cts_1,6b5c30f,rov_top,global route (stopped at overflow),-29.1,-61.7,8.0,889,,2801
top_grt_1,6b5c30f,rov_top,global route,-40.4,-120.0,-18.7,0,,2887
slice_cts_1,2d09e6e,rov_slice,clock tree (hold repair stopped at RSZ-0060),9.8,,3.9,,,
ticket_cts_1,2d09e6e,rov_ticket,clock tree (hold repair stopped at RSZ-0060),6.6,,-19.2,,,
slice_route_1,245ab8d,rov_slice,detailed route and final report,-5.9,-70.2,2.5,0,0,3631
ticket_route_1,245ab8d,rov_ticket,detailed route and final report,-2.3,-2.3,-12.1,0,0,5674
slice_eco_1,51bc851,rov_slice,timing ECO and final report,-4.7,-43.9,-3.9,,0,3699
ticket_eco_1,51bc851,rov_ticket,timing ECO (detailed route stopped after its first pass),2.1,0.0,8.0,,41697,
ticket_grt_2,51bc851,rov_ticket,global route with the word-gate buffers at the clock tree stage,7.6,,8.0,0,,
top_route_1,4b47f96,rov_top,detailed route and final report,-42.9,-241.5,-46.0,0,0,2911
top_eco_1,0168883,rov_top,timing ECO (detailed route stopped on DRT-1231 in its third pass),0.9,0.0,-4.2,,518,
slice_route_2,9f2fa39,rov_slice,timing ECO and whole sign-off (SIGNOFF PASS),8.4,0.0,1.0,0,0,3691
ticket_route_2,9f2fa39,rov_ticket,timing ECO and whole sign-off (SIGNOFF OPEN: slack clocks electrical),4.0,0.0,-2.0,0,0,5905
top_grt_2,9f2fa39,rov_top,global route on the signed-off slice and the rebuilt ticket unit (stopped there),-87.4,,-72.1,0,,2282
top_route_2,e86e896,rov_top,"detailed route, timing ECO and whole sign-off (SIGNOFF OPEN: ir slack clocks electrical levels)",-79.8,-1304.2,-46.7,0,0,3050
top_grt_3,f1b1c87,rov_top,global route with the constraints read again over it and the dense supply mesh (stopped there),-53.6,,8.0,0,,2282
top_eco_2,2c7a5db,rov_top,timing ECO on extracted wires (detailed route left 16 violations; no database),-1.3,-1.3,-7.3,,16,
top_place_7,28d8fa0,rov_top,placement with the status counters in a region (tree stage stopped on DPL-0036),,,,,,
top_cts_2,e537623,rov_top,tree stage on the post-freeze RTL with the gate groups balanced (hold repair stopped on RSZ-0060),,,,,,
top_cts_3,df47f6d,rov_top,tree stage without the gate groups balanced (hold repair stopped on RSZ-0060),,,,,,
top_grt_4,bf84969,rov_top,global route on the post-freeze RTL (stopped there),-20.4,-35.1,1.4,0,,2287
top_route_3,bf84969,rov_top,detailed route (0 violations after 22 passes); timing ECO on extracted wires stopped in its route (6939 violations after 5 passes),-29.8,-29.8,-16.6,0,6939,
top_eco_3,7f48712,rov_top,timing ECO without the gate groups delayed (stopped after its route's first pass with 36037 violations),-59.5,-117.5,-26.9,,36037,
ticket_route_3,625d3e2,rov_ticket,"placement, gate-order chains, clock tree to the plan, route, ECO on extracted wires, whole sign-off (SIGNOFF OPEN: clocks electrical)",21.2,0.0,7.9,0,0,5594
slice_route_3,625d3e2,rov_slice,"placement, gate-order chains, clock tree to the plan, route, ECO on extracted wires, whole sign-off (SIGNOFF PASS)",13.2,0.0,5.9,0,0,3603
slice_eco1g_1,d37ec57,rov_slice,"ECO round 1 at 1.0 GHz without the flow's don't-use list, whole sign-off (SIGNOFF PASS)",12.4,0.0,8.2,,0,3604
slice_eco1g_2,7f46e53,rov_slice,"ECO round 1 at 1.0 GHz, whole sign-off (SIGNOFF PASS)",12.6,0.0,8.1,,0,3604
top_grt_5,9a2d4a2,rov_top,"global route, shader ports over their slices, clock balance at both corners with steps measured at the loads (stopped in global route's repair)",-104.8,,,0,,
top_grt_6,9a2d4a2,rov_top,"global route, steps across inner chain stages",-19.8,-57.0,-11.8,0,,
top_grt_7,9a2d4a2,rov_top,"global route, L2 valid gates beside the slices' pins (stopped in global route's last pass)",-16.0,,-11.8,0,,
top_grt_8,9a2d4a2,rov_top,"global route, L2 ports under the slices' pins",-97.0,-639.2,-10.1,0,,
top_grt_9,9a2d4a2,rov_top,"global route, overshooting stages taken off and a second balance round",-33.8,-164.4,-13.4,0,,
top_grt_10,9a2d4a2,rov_top,"global route, leaves of the top's tree balanced",-33.1,-62.8,-4.5,0,,
top_route_4,9a2d4a2,rov_top,"detailed route of top_grt_10, clean after its passes (1 h 40 min on 8 threads); the timing ECO on its extracted wires read setup +1.7 ps at SS and hold +8.0 ps at FF before its own route, with aclk's registers 54.8 ps early at SS, and was cut off with the session's machine, so no sign-off ran",1.7,,8.0,0,0,
slice_route_4,991f7d7,rov_slice,"rebuilt unchanged from an empty build folder; whole sign-off equal to slice_route_3 in every figure (27 passed, drc and lvs run apart once the GDS was built, both pass)",13.2,0.0,5.9,0,0,3603
ticket_route_4,55992c4,rov_ticket,"word gates' registers drawn in to 16 um of their buffer at the tree stage, 8 threads, whole sign-off (SIGNOFF OPEN: clocks, 78.4 ps at TT on 4 pins of the same word; electrical passes)",22.1,0.0,8.1,0,0,5582
top_grt_11,d24f59e,rov_top,"global route on the views of slice_route_4 and ticket_route_4: setup -114.0 ps (crossbar first_older into xw_write[127], launched at 901.4 ps and captured at 655.3 ps), hold -5.3 ps (l2b2_ready into u_slice2), TNS -258.6 ps",-114.0,-258.6,-5.3,,,
slice_eco1g_3,6bf6651,rov_slice,"the 1.0 GHz round rerun on slice_route_4 with the merged round script; whole ECO sign-off SIGNOFF PASS (30 passed), the same slack as slice_eco1g_2",12.6,0.0,8.1,0,0,3604
slice_route_5,4306ec1,rov_slice,"rebuilt unchanged from an empty build folder beside the ticket unit's route (detailed route about 75 min on 4 threads); whole sign-off equal to slice_route_4 in every figure (SIGNOFF PASS, 28 passed)",13.2,0.0,5.9,0,0,3603
ticket_grt_5,4306ec1,rov_ticket,"word registers drawn in to 8 um of their gate buffer at the tree stage (5,692 moved): global route kept overflow after the tree stage's repair (GRT-0116, M3 at 75%), stopped; the tree stage went back to 16 um",,,,,,
ticket_route_5,4306ec1,rov_ticket,"tree stage back at 16 um; the timing ECO draws the registers of the two word leaves over 75 ps of clock-pin slew at SS in to 8 um of their buffer (15 registers); detailed route 2 h 39 min on 8 threads beside the slice's route; whole sign-off (SIGNOFF FAIL: electrical, 30 data pins at 0.3344 ns at SS against 0.32; clocks pass with 59.2 ps at TT, so its pending row went)",20.5,0.0,8.1,0,0,5582
slice_eco1g_4,4306ec1,rov_slice,"the 1.0 GHz round on slice_route_5 (DRT-1231 met once, routed clean on the second attempt); whole ECO sign-off SIGNOFF PASS (30 passed), the same slack and changes as slice_eco1g_3 (5 added, 6 resized, 86 Vt swaps)",12.6,0.0,8.1,0,0,3604
top_grt_12,3c9a712,rov_top,"global route on the views of slice_route_5 and ticket_route_5: setup -55.5 ps at SS on one endpoint (crossbar request register of port 3 into g_slice[0]'s xw_write[146], launched at 757.8 ps and captured at 585.5 ps, since the tree stage's slew repair put four SLVT buffers into the register tree's long branches and a leaf's delay stages went ahead of one that drove ten leaves), hold -4.0 ps; the tree stage's leaf balance took 55 min (113 of 221 leaves delayed)",-55.5,-55.6,-4.0,0,,
ticket_route_6,3c5dfed,rov_ticket,"finishing stage reran on ticket_route_5's ECO database with the routed-slew step: five data nets' loads over 300 ps on the extracted wires got a BUFx10 each, routed clean on the second attempt after DRT-1231 (44 min on 8 threads); whole sign-off SIGNOFF PASS (27 passed), worst data slew 0.2961 ns at SS",21.3,0.0,8.1,0,0,5583
top_grt_13,3c5dfed,rov_top,"global route with the tree stage's slew repair kept off the clock nets and CTS_BUF_DISTANCE = 60 (which buffered none of the register tree's branches): one long branch kept its slew, the leaf balance aimed at 808.7 ps in place of 655.3 ps, hold repair added 6,323 buffers in place of 4,026, and global route stopped with 11 overflows at the shader ports (GRT-0116)",,,,11,,
top_grt_14,dcb4a3b,rov_top,"global route with the tree stage's slew repair on the clock nets again and leaves counted as buffers that drive registers only (36 of 67 delayed toward 667.9 ps at SS, in a few minutes in place of 55); 3,546 hold buffers at the tree stage; no overflow after 12 extra iterations; after repair setup +0.9 ps (u_slice3/l2_ready), hold -16.9 ps (a crossbar entry register's scan input), hold TNS -31.4 ps",0.9,0.0,-16.9,0,,
ticket_eco1g_1,e80b5d0,rov_ticket,"the ticket unit's 1.0 GHz round on ticket_route_6 (3 added, 3 resized, 18 Vt swaps, 10 moved; the round read setup +9.7 ps at SS and hold +2.7 ps at FF on its extraction); ECO sign-off stopped after its failing checks: equiv, frozen and slack pass, electrical fails (13 pins of a select net at up to 0.3419 ns at SS) and clocks fail (the leaf drawn in at 59.2 ps read 109.0 ps at TT once routed again)",9.7,0.0,2.7,0,0,
slice_route_6,f3d9fe8,rov_slice,"rebuilt unchanged from an empty build folder beside the ticket unit's route (detailed route 31 min on 4 threads); whole sign-off equal to slice_route_5 in every recorded figure (SIGNOFF PASS, 28 passed; runs/signoff.csv unchanged by --record)",13.2,0.0,5.9,0,0,3603
ticket_route_7,f3d9fe8,rov_ticket,"rebuilt unchanged from an empty build folder beside the slice (detailed route 66 min on 8 threads, then the timing ECO with one DRT-1231 retry and the routed-slew step, 2 h from global route to the final database); whole sign-off equal to ticket_route_6 in every recorded figure (SIGNOFF PASS, 27 passed; runs/signoff.csv unchanged by --record)",21.3,0.0,8.1,0,0,5583
slice_eco1g_5,f3d9fe8,rov_slice,"the 1.0 GHz round on slice_route_6 (DRT-1231 met once, routed clean on the second attempt); whole ECO sign-off SIGNOFF PASS (29 passed), the same slack and changes as slice_eco1g_4 (5 added, 6 resized, 86 Vt swaps)",12.6,0.0,8.1,0,0,3604
ticket_clock_1,67f2f8a,rov_ticket,"clock arrivals on ticket_route_7 by word: mean 339.6 ps, spread 72.2 ps at SS and 40.8 ps at FF; the late registers are drain-copy words whose gate stands up to 15 um from its buffer (ICGx1 38.0 ps and buffer 58.1 ps against 22.5 and 42.4 for issue words)",,,,,,
ticket_eco1g_2,f296653,rov_ticket,"both 1.0 GHz rounds on ticket_route_7: round 1 split three data nets' far loads (3 added, 3 resized, 18 Vt swaps, 2 moved), round 2 resized one cell; whole ECO sign-off SIGNOFF PASS (28 passed), equiv and frozen pass, 24 cells or 0.09% changed, SLVT 6.9%",10.7,0.0,8.1,0,0,
top_route_5,f3d9fe8,rov_top,"the top on the views of slice_route_6 and ticket_route_7: global route equal to top_grt_14 (setup +0.9 ps, hold -16.9 ps); detailed route ended clean (about 1 h 45 min on 8 threads); the timing ECO on extracted wires read setup -42.6 ps at SS and hold -8.9 ps at FF, and after repair +4.2 ps and +0.1 ps with 17 slew violations and 5 clock pins over 60 ps at SS (208 cells added); its route met DRT-1231 once and stood at 752 violations after two passes when the session ended, so no sign-off ran",4.2,0.0,0.1,0,752,
top_route_6,86766db,rov_top,"the top's timing ECO on top_route_5's routed database with drivers mended on extracted wires (41 resized, 32 repeaters) and clock pins buffered over 65 ps: repaired to setup +4.2 ps and hold +0.1 ps on its own reading, routed clean on the third attempt after DRT-1231 twice; the final report read setup -1576.3 ps at SS and 72 slew violations, since the incremental global route sent 64 changed nets around the partitions (routed up to 10.5 times their span); sign-off stopped",-1576.3,-292538.6,-1496.9,0,0,
top_route_7,c23d79e,rov_top,"the top's timing ECO again, with a full global route after the incremental one in the same session: the same repair, DRT-1231 twice at the same two pins, routed clean on the third attempt; the guides stayed as they were (92 nets routed over 2.5 times their span, up to 14.3 times) and the final report read setup -1423.9 ps at SS with 153 slew violations; no sign-off",-1423.9,-579214.0,-1239.9,0,0,
top_route_8,867a37d,rov_top,"top_route_7's ECO database with the 92 nets routed over 2.5 times their span routed again on guides from a full global route in a session of its own: routed clean on the first attempt, but the new guides detoured as well (70 nets still over 2.5 times, up to 13.7) and the final report read setup -1338.6 ps at SS with 112 slew violations",-1338.6,-91235.7,-1007.5,0,0,
slice_route_7,5d98af8,rov_slice,"rebuilt unchanged from an empty build folder (detailed route 31 min on 4 threads); whole sign-off SIGNOFF PASS (29 passed), setup +13.2 ps at SS and hold +5.9 ps at FF as in slice_route_3 (runs/top_route_9.rst)",13.2,0.0,5.9,,0,
ticket_route_8,5d98af8,rov_ticket,"rebuilt unchanged from an empty build folder (detailed route 68 min on 8 threads, the timing ECO with one DRT-1231 retry); whole sign-off SIGNOFF PASS (28 passed), setup +21.3 ps and hold +8.1 ps as in ticket_route_6 (runs/top_route_9.rst)",21.3,0.0,8.1,,0,
slice_eco1g_6,5d98af8,rov_slice,"the 1.0 GHz round on slice_route_7; whole ECO sign-off SIGNOFF PASS (30 passed), setup +12.6 ps and hold +8.1 ps as in slice_eco1g_5",12.6,0.0,8.1,,0,
top_route_9,0673a64,rov_top,"the top on 12 threads with the ECO's full route: global route equal to top_grt_14 (setup +0.9 ps, hold -16.9 ps); detailed route stood at 67 violations after six passes at u_slice1's north-east corner, passes 5 and 6 taking 18.6 and 16.4 min, and was stopped, wrongly taken for a route that does not converge (runs/top_route_9.rst)",0.9,0.0,-16.9,0,67,
top_route_10,31eda26,rov_top,"top_route_9's global route routed again on 8 threads: the same violations in each of the first six passes (14035 to 68); not finished when the revision landed, and the ECO's full route, final stage and sign-off not run (runs/top_route_9.rst)",0.9,0.0,-16.9,0,68,
ticket_eco1g_3,899e173,rov_ticket,"both 1.0 GHz rounds rebuilt on ticket_route_8; whole ECO sign-off SIGNOFF PASS (28 passed), setup +10.7 ps at SS and hold +8.1 ps at FF, 26 changed cells, every recorded figure as in ticket_eco1g_2",10.7,0.0,8.1,,0,
top_route_11,899e173,rov_top,"top_route_10 routed to the end: main route clean after 16 passes (1 h 59 min on 8 threads); the timing ECO read setup -42.6 ps and hold -8.9 ps on the extracted wires and +21.3 ps and +0.1 ps after repair on its own reading, its full global route planned 21,414 nets without overflow, and its detailed route's first attempt ended after 20 passes (3 h 26 min) with 7 violations at u_slice1's north-east corner, a second attempt routing when the revision landed (runs/top_route_11.rst)",21.3,0.0,0.1,0,7,
slice_route_8,45e3bcb,rov_slice,"rebuilt from an empty build folder on the constraints that time every gated register in shift (detailed route 1 h 15 min on 4 threads, the same violation counts as slice_route_3); whole sign-off SIGNOFF PASS (28 passed), setup +13.2 ps at SS and hold +5.9 ps at FF in func and shift, exceptions 2 (runs/shift_clocks_1.rst)",13.2,0.0,5.9,,0,
slice_eco1g_7,45e3bcb,rov_slice,"the 1.0 GHz round on slice_route_8 (DRT-1231 once, routed on the second attempt); whole ECO sign-off SIGNOFF PASS (29 passed), setup +12.6 ps at SS and hold +8.1 ps at FF in func and shift, as in slice_eco1g_6 (runs/shift_clocks_1.rst)",12.6,0.0,8.1,,0,
ticket_route_9,45e3bcb,rov_ticket,"rebuilt from an empty build folder on the constraints that time every gated register in shift (detailed route 2 h 27 min on 8 threads; the timing ECO routed on its first attempt, the routed-slew step after one DRT-1231); whole sign-off SIGNOFF PASS (27 passed), setup +21.3 ps at SS and hold +8.1 ps at FF in func and shift, the FF hold on a scan link between gated issue-word registers, exceptions 2 (runs/shift_clocks_1.rst)",21.3,0.0,8.1,,0,
top_grt_15,45e3bcb,rov_top,"the top over slice_route_8 and ticket_route_9 with global route keeping half of M2 to M5 within 6 um above each slice's north corners: 35 capacity underflows (GRT-0114) where the margins overlap the slices' outlines, and overflow rising to 6962 (6504 of it in capacity-0 gcells inside u_slice1) after 83 extra iterations; stopped (runs/top_grt_15.rst)",,,,6962,,
top_grt_16,ef3d217,rov_top,"the same top with that cut taken out again: no overflow after 12 extra iterations; after repair setup +0.9 ps and hold -16.9 ps with hold TNS -31.4 ps, as top_grt_14 (runs/top_grt_15.rst)",0.9,0.0,-16.9,0,,
ticket_eco1g_4,ef3d217,rov_ticket,"both 1.0 GHz rounds on ticket_route_9, on the constraints that time every gated register in shift (round 1: 3 added, 3 resized, 18 Vt swaps, 2 moved, routed clean after 22 passes; round 2: one cell resized); whole ECO sign-off SIGNOFF PASS (28 passed), setup +10.7 ps at SS and hold +8.1 ps at FF in func and shift, the FF hold on a scan link between gated issue-word registers, exceptions 2 (runs/shift_clocks_1.rst)",10.7,0.0,8.1,,0,
top_route_12,ef3d217,rov_top,"the main detailed route from top_grt_16 on 8 threads: top_route_11's violations pass by pass (14035 to 67 after seven passes), clean after 16 passes in 5 h 12 min (1 h 59 min in top_route_11); stopped before the timing ECO, so no final database or sign-off (runs/top_grt_15.rst)",0.9,0.0,-16.9,0,0,
top_route_13,c80378e,rov_top,"the timing ECO on top_route_12's routed database with every unchanged net's wire kept and the 664 changed nets routed on guides from a full global route with no wire in place: repaired to setup +21.3 ps and hold +0.1 ps on its own reading; two DRT-1231 stops at the pins of top_route_5 and top_route_6; the third attempt read 6644, 1309, 1051, 208, 86 and 86 violations in passes 0 to 5, all 86 at u_slice1's north-east corner, and 2 from pass 9 to pass 20 (one crossbar output's M6 wire against u_slice1's obstruction at that corner), clean at pass 21 after 3 h 51 min; 17 nets over 2.5 times their pins' span, the worst 3.3 times, as before the ECO; the final report then read setup -20.2 ps at SS (a crossbar port request into a slice output register), hold -35.4 ps at SS and -54.0 ps at FF (hold TNS -2655.9 ps at FF; a crossbar scan link), 6 pins over the slew limit; sign-off at commit c0459b7 SIGNOFF OPEN, 26 passed, open on slack (the same setup and hold in func, hold alike in shift), clocks (port skew 92.2 ps at SS, clock-pin slew 85.5 ps at TT) and electrical (the same 6 pins); drc, lvs, drop 1.70%, equivalence and the rest pass (runs/top_route_13.rst)",-20.2,-71.6,-54.0,0,0,
top_route_14,d8f096d,rov_top,"the routed-timing step (flow/top_routed_timing.tcl) on top_route_13's ECO database, constraints read after the extraction: clock loads over 200 ps and data loads over 300 ps buffered (8 nets), 13 Vt swaps, 220 hold buffers; on its own reading setup +12.0 ps at SS and hold +8.4 ps at SS and +2.3 ps at FF, from sign-off's -20.2, -35.4 and -54.0 ps; 224 nets changed; the route's first attempt went from 2727 violations to 2 and ended at its 32-pass limit with both at u_slice1's north-east corner, beside one of the step's buffers; a third attempt was routing when the revision landed, so no final database or sign-off (runs/top_route_14.rst)",12.0,0.0,2.3,0,,
top_route_15,8a29380,rov_top,"the routed-timing step with port skew (port registers within 40 ps of their mean at SS and FF: 20 clock cells to a faster Vt, 13 buffers ahead of early registers), clock pins over 60 ps at SS buffered and new cells 2.16 um clear of the partitions' corners, on top_route_13's ECO database: on its own reading setup +15.4 ps at SS and hold +5.6 ps at SS and +8.0 ps at FF, port registers -36.0 to +41.5 ps of their mean at SS and -24.2 to +44.3 ps at FF, no clock pin over 60 ps; 267 cells added, 32 Vt swaps, 593 nets routed on fresh guides; route attempt 0 went from 4245 violations to 19 by pass 11 and still had 19 after pass 15 (4 h 6 min), all at u_slice1's north-east corner, when the revision landed; no final database or sign-off (runs/top_route_15.rst)",15.4,0.0,5.6,0,,
