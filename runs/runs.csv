run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_markers,utilization_pct,cell_area_um2,drc_count,note
partition_route,tap_group,place,59.3,0.0,,,,58.3,3128.0,,ideal clocks
partition_route,tap_group,clock_tree,3.6,0.0,0.7,,,64.3,,,RAMs on the nearest register leaf; hold repair stopped at its limit of 4167 buffers
partition_route,tap_group,global_route,12.2,0.0,9.3,0,,,3404.8,,
partition_route,tap_group,detailed_route,,,,,2,,,,clock pin off track and half outside the die
partition_route,tap_group,clock_tree,18.6,0.0,6.2,,,62.1,3402.7,,a buffer beside each RAM; 2353 hold buffers; clock pin on track; port buffers
partition_route,tap_group,global_route,24.1,0.0,8.7,0,,62.4,3428.4,,
partition_route,tap_group,detailed_route,,,,,0,,,,
partition_route,tap_group,final,34.6,0.0,8.5,,0,62.3,,,extracted; slow and fast corners together
top_route,torus_nme,place,63.3,0.0,,,,52.5,,,placed on the routed partition's views
top_route,torus_nme,clock_tree,4.5,0.0,6.4,,,52.6,,,partition views with an obstruction 42 nm below the die
top_route,torus_nme,global_route,65.5,0.0,9.1,0,,,2913.4,,
top_route,torus_nme,detailed_route,,,,,6116,,,,wires to the partition pins ran into the partition's obstruction
top_route,torus_nme,clock_tree,20.2,0.0,6.3,,,52.8,,,partition views from the layout with the clock pin inside the die
top_route,torus_nme,global_route,37.4,0.0,9.0,0,,53.5,,,251 gcell edges over the adjusted capacity with free tracks left
top_route,torus_nme,detailed_route,,,,,0,,,,
top_route,torus_nme,final,26.4,0.0,7.9,,0,,,,extracted; flat timing missed hold by 4.9 ps at the pixel inputs
top_route,torus_nme,clock_tree,20.2,0.0,15.8,,,52.9,2425.0,,hold margin 20 ps at the top; 3378 hold buffers
top_route,torus_nme,global_route,34.0,0.0,20.0,0,,53.8,,,18 gcell edges over the adjusted capacity with free tracks left
top_route,torus_nme,detailed_route,,,,,0,,,,
top_route,torus_nme,final,32.6,0.0,17.3,,0,53.8,,,extracted; flat timing hold +3.2 ps
partition_route,tap_group,signoff,45.8,0.0,8.3,,0,62.3,3428.4,0,SIGNOFF OPEN; mutants pending; DRC deck on 36 of 90 windows with 11919 markers in rules that stock blocks also break
top_route,torus_nme,signoff,42.2,0.0,17.2,,0,53.8,2980.6,0,SIGNOFF FAIL; top paths only; IR drop 8.4%; DRC deck on 140 of 697 windows with 68273 markers in rules that stock blocks also break
make_signoff,tap_group,clock_tree,18.6,0.0,6.2,,,62.0,,,port buffers kept from here on
make_signoff,tap_group,global_route,23.5,0.0,8.7,0,,62.4,,,
make_signoff,tap_group,detailed_route,,,,,0,,,,
make_signoff,tap_group,final,35.9,0.0,8.0,,0,62.3,3426.1,,
make_signoff,tap_group,signoff,52.5,0.0,7.6,,0,62.3,3426.1,0,SIGNOFF FAIL; gatesim from random starts; DRC deck on 36 of 90 windows with 11808 markers in rules that stock blocks also break
make_signoff,torus_nme,clock_tree,5.7,0.0,15.5,,,53.0,,,
make_signoff,torus_nme,global_route,60.4,0.0,20.0,0,,53.9,,,
make_signoff,torus_nme,detailed_route,,,,,0,,,,
make_signoff,torus_nme,final,75.9,0.0,9.1,,0,53.9,3037.2,,
make_signoff,torus_nme,signoff,88.7,0.0,8.8,,0,53.9,3037.2,0,SIGNOFF FAIL; top paths only; IR drop 8.4%; DRC deck on 140 of 697 windows with 68185 markers in rules that stock blocks also break
make_signoff,both,flat_timing,35.9,0.0,7.6,,,,,,project check on both levels' netlists and parasitics
make_signoff,tap_group,signoff,52.5,0.0,7.6,,0,62.3,3426.1,0,rerun alone: 27 passed; failed only on the stale mutants row; DRC deck on 36 of 90 windows with 11808 markers in rules that stock blocks also break
signoff_pass,tap_group,signoff,52.5,0.0,7.6,0,0,62.3,3426.1,0,make signoff from a clean clone of d336b64: SIGNOFF PASS; DRC deck on 36 of 90 windows with 11808 markers in rules that stock blocks also break
signoff_pass,torus_nme,signoff,6.8,0.0,16.3,,0,53.8,3003.9,0,make signoff from a clean clone of d336b64: SIGNOFF PASS; IR 2.22%; DRC deck on 140 of 697 windows with 146431 markers in rules that stock blocks also break
placed_cells,tap_group,final,35.9,0.0,8.0,,0,62.3,3426.1,,rebuilt at 405e6d2 with 4 threads; final DEF the same as signoff_pass's
placed_cells,torus_nme,final,-8.3,-13.5,16.4,,0,53.8,3003.9,,rebuilt at 405e6d2 with 4 threads; final DEF the same as signoff_pass's; the flow's extraction reads -8.3 ps where the sign-off read +6.8 ps
clock_slew,both,flat_timing,12.4,0.0,3.4,,,,,,layouts without a clock-path limit; 20056 clock-tree pins a run; slew 66.8 ps at most (slow)
clock_slew,both,flat_timing,5.8,0.0,-2.5,,,,,,80 ps clock-path limit with the tree's leaves aimed at it; slew 66.4 ps at most
clock_slew,both,flat_timing,31.4,0.0,0.5,,,,,,80 ps clock-path limit with the former leaf aim; 20362 pins a run; slew 66.3 ps at most
clock_slew,tap_group,signoff,39.5,0.0,6.9,,0,,,,items sdc constrained exceptions slack clocks electrical only; all pass
clock_slew,torus_nme,signoff,39.0,0.0,12.6,,0,,,,items sdc constrained exceptions slack clocks electrical only; all pass
top_placement,torus_nme,place,123.7,0.0,,,,52.5,,,unguided as at 4abcee7; 12422 placed cells; HPWL 205754 um
top_placement,torus_nme,clock_tree,0.2,0.0,12.0,,,52.9,,,unguided; 3335 hold buffers
top_placement,torus_nme,global_route,3.6,0.0,-9.8,0,,53.8,,,unguided; 4710 repair buffers on 3868 nets; 3084 hold buffers
top_placement,torus_nme,detailed_route,,,,,0,,,,unguided; 235715 um of wire
top_placement,torus_nme,final,-8.3,-13.5,16.4,,0,53.8,,,unguided; 24153 cells; 6342 hold buffers
top_placement,torus_nme,signoff,6.8,0.0,16.3,,,53.8,,,unguided; --only slack and electrical
top_placement,both,flat_timing,12.4,0.0,3.4,,,,,,unguided; insertion 459.8 ps; skew 69.9 ps
top_placement,torus_nme,place,111.2,0.0,,,,52.7,,,regions at ed777b8; 13285 placed cells; HPWL 282227 um
top_placement,torus_nme,clock_tree,39.3,0.0,15.7,,,53.1,,,regions; 3501 hold buffers
top_placement,torus_nme,global_route,33.0,0.0,20.0,0,,54.1,,,regions; 5707 repair buffers on 4972 nets; 3011 hold buffers
top_placement,torus_nme,detailed_route,,,,,0,,,,regions; 309331 um of wire
top_placement,torus_nme,final,38.4,0.0,17.0,,0,54.1,,,regions; 26141 cells; 6564 hold buffers
top_placement,torus_nme,signoff,53.5,0.0,17.4,,,54.1,,,regions; --only slack and electrical
top_placement,both,flat_timing,35.9,0.0,6.4,,,,,,regions; insertion 469.0 ps; skew 77.3 ps
hold_repair,tap_group,signoff,52.5,0.0,7.6,,0,62.3,,,baseline rebuild of 405e6d2; 2634 hold buffers
hold_repair,torus_nme,signoff,6.8,0.0,16.3,,0,53.8,,,baseline; cand_ready into held_q[7] with 3 hold buffers; 6342 hold buffers
hold_repair,both,flat_timing,12.4,0.0,3.4,,,,,,baseline
hold_repair,tap_group,signoff,58.3,0.0,7.3,,0,61.6,,,RAM clock buffers fed one level above the nearest leaf; 1890 hold buffers
hold_repair,torus_nme,signoff,62.9,0.0,8.1,,0,53.6,,,partition pins balanced to the top's registers; hold margin 5 ps; queue RAMs one level up
hold_repair,both,flat_timing,37.5,0.0,7.5,,,,,,queue RAMs one level up: clock skew 117.7 ps over the limit
hold_repair,torus_nme,signoff,14.9,0.0,7.9,,0,53.5,,,queue RAMs back on the leaf's level
hold_repair,both,flat_timing,-1.3,-1.3,7.5,,,,,,cand_ready into held_q[8] with 3 hold buffers
hold_repair,torus_nme,signoff,73.8,0.0,7.9,,0,53.5,,,hold repair keeps 50 ps of setup; 3787 hold buffers; commit 70def8f
hold_repair,both,flat_timing,48.9,0.0,7.5,,,,,,insertion 466.1 ps; skew 92.3 ps
hold_repair,torus_nme,signoff,76.7,0.0,3.5,,0,53.3,,,no hold repair after global routing: 1926 fewer cells; not kept
hold_repair,both,flat_timing,48.9,0.0,4.2,,,,,,no hold repair after global routing at the top; not kept
hold_repair,tap_group,final,34.1,0.0,6.9,,0,61.9,,,scan chains grouped by clock net; not kept
hold_repair,torus_nme,detailed_route,,,,,527,,,,hold repair after global routing on placement estimates; not kept
hold_repair,tap_group,final,32.5,0.0,8.0,,0,61.9,,,estimates on the extraction rules; not kept
rounding_eco,tap_group_eco,eco,-23.1,-205.7,8.0,,0,62.4,3431.5,,"base of 405e6d2; build 1: half of the variance carry as AO222, OR3 and XOR2 in LVT"
rounding_eco,tap_group_eco,eco,-103.0,-2324.0,7.7,,0,62.4,3432.2,,"build 2: AOI22 and AND4 in SLVT; fill freed in the cell's row only, new cells moved up to 76 um"
rounding_eco,tap_group_eco,eco,5.9,0.0,7.9,,0,62.4,3432.2,,build 3: fill freed in the neighbouring rows too; largest move 7.0 um
rounding_eco,tap_group_eco,signoff,17.9,,7.5,,0,,,,"build 3: whole run, record only failed (no row yet); 69 added, 35 removed, 0 moved"
rounding_eco,tap_group_eco,eco,-21.8,-215.4,6.5,,0,62.7,,,"base of c019ed0; 70 cells added, 36 removed; no threshold swap"
rounding_eco,tap_group_eco,signoff,-12.1,,6.8,,0,,,,base of c019ed0; slack and record only failed; 9 endpoints on the variance loop
rounding_eco,tap_group_eco,eco,27.6,0.0,8.1,,0,62.7,3452.6,,base of 6cdb970; 21 cells swapped to SLVT after the route
release_signoff,tap_group,signoff,54.2,0.0,7.9,,0,62.1,3414.0,0,make signoff in a clean clone of ed16dc8: SIGNOFF PASS; IR 0.37%; DRC deck with 11988 markers in rules that stock blocks also break
release_signoff,torus_nme,signoff,60.0,0.0,8.7,,0,53.8,3006.6,0,SIGNOFF PASS; IR 2.23%; DRC deck with 141952 markers in rules that stock blocks also break
release_signoff,tap_group_eco,signoff,35.2,0.0,7.8,,0,62.2,3420.0,0,"SIGNOFF PASS; 70 cells added, 0 moved, 36 removed, 21 resized"
release_signoff,torus_nme_eco,signoff,60.0,0.0,8.7,,0,53.8,3006.6,0,SIGNOFF PASS; top frozen against the base netlist; GDS the same outside the partition
release_signoff,both,flat_timing,36.7,0.0,8.1,,,,,,"base revision; rounding revision setup +27.6 ps, hold +8.1 ps; insertion 490.2 ps; skew 50.3 ps"
release_signoff,all,signoff,,,,,,,,,make signoff in a clean clone of 33fa1f8: exit 0 in 49 minutes; four SIGNOFF PASS with lock passing; checks 9 of 9 on both revisions; recorded figures unchanged
drc_by_rule,torus_nme,final,53.0,0.0,8.9,,0,53.8,3006.6,,M7 to M8 via arrays at a 0.234 um cut pitch; cells and signal wires as in the release build
drc_by_rule,torus_nme,signoff,,,,,,,,0,"--only drc,grid,ir passed; IR 2.29% VDD, 1.74% VSS; DRC deck on 140 of 697 windows with 61844 markers in rules that stock blocks also break (141952 in the release)"
partition_budget,tap_group,final,48.7,0.0,8.1,,0,62.1,3414.0,,build A: input minima 0; final DEF equal to the release build's; 2278 hold buffers with 807 on port inputs
partition_budget,torus_nme,final,53.0,0.0,8.9,,0,53.8,3006.6,,build A; 3998 hold buffers with 15 at partition pins
partition_budget,both,flat_timing,36.7,0.0,8.1,,,,,,build A; earliest inputs at the fast corner 23.7 ps pixel 60.8 map 61.0 config 70.6 reset 14.4 scan
partition_budget,tap_group,final,48.8,0.0,7.4,,0,61.5,3364.5,,"build B: minima 8, 45, 46, 55 ps (15 ps margin); 1701 hold buffers with 188 on port inputs"
partition_budget,torus_nme,final,52.8,0.0,6.2,,0,53.8,2997.4,,build B; 4315 hold buffers with 27 at partition pins
partition_budget,both,flat_timing,42.3,0.0,5.3,,,,,,build B; earliest map input 50.0 ps; 41.9 ps less its window; under its 45 ps budget
partition_budget,tap_group,final,48.2,0.0,8.1,,0,61.7,3382.1,,"build C: minima 1, 28, 31, 48 ps (22 ps margin), flags -16 ps; 1940 hold buffers with 422 on port inputs"
partition_budget,torus_nme,final,15.1,0.0,7.8,,0,53.9,3046.7,,build C; 4518 hold buffers with 2 at partition pins; cand_ready into held_q[8] with two hold buffers
partition_budget,both,flat_timing,3.3,0.0,7.8,,,,,,build C; own check stricter than flat at every partition port by 8.2 ps at the least
partition_budget,tap_group,signoff,53.9,0.0,7.8,,,,3382.1,,build C; slack electrical sdc clocks and placement only; all pass
partition_budget,torus_nme,signoff,34.3,0.0,7.5,,,,,,build C; slack electrical sdc only; all pass
top_repair,torus_nme,place,67.7,0.0,,,,52.7,2248.2,,baseline 6d135d4 (same DEFs as the release build); 112 repair buffers in 97 nets
top_repair,torus_nme,global_route,45.8,0.0,8.0,0,,53.9,3006.6,,baseline; 5749 repair buffers in 5018 nets; 1668 hold buffers
top_repair,torus_nme,detailed_route,,,,,0,,,,baseline; 308921 um of wire
top_repair,torus_nme,final,53.0,0.0,8.9,,0,53.8,3006.6,,baseline; 23658 cells; 5802 repair buffers
top_repair,torus_nme,place,87.7,0.0,,,,52.4,2057.1,,crosstalk cures off (557e162); 24 repair buffers in 21 nets
top_repair,torus_nme,global_route,37.9,0.0,9.9,0,,53.1,2497.2,,cures off; 3 repair buffers in 2 nets; 1637 hold buffers
top_repair,torus_nme,detailed_route,,,,,0,,,,cures off; 304380 um of wire
top_repair,torus_nme,final,41.5,0.0,7.9,,0,53.0,2497.2,,cures off; 17694 cells; 24 repair buffers
top_repair,torus_nme,signoff,57.7,0.0,8.0,,,53.0,2497.2,,cures off; --only slack electrical clocks; worst slew 179.2 ps
top_repair,both,flat_timing,26.9,0.0,7.9,,,,,,cures off; insertion 498.7 ps; skew 56.8 ps; clock-path slew 66.9 ps
top_repair,torus_nme,final,143.9,0.0,4.8,,0,53.1,2553.3,,cures off and setup margin 70 ps; 18043 cells; not kept
top_repair,torus_nme,signoff,163.8,0.0,3.8,,,53.1,2553.3,,setup margin 70 ps; --only slack electrical clocks; not kept
top_repair,both,flat_timing,48.7,0.0,6.1,,,,,,setup margin 70 ps; insertion 497.5 ps; skew 53.6 ps; not kept
scan_shift_hold,tap_group,final,48.7,0.0,8.1,,0,62.1,3414.0,,"stitched by location (6d135d4); 350 shift links between clock nets; 318 shift hold buffers, 25 endpoints needed"
scan_shift_hold,tap_group,signoff,54.2,,7.9,,,,,,"slack only; stitched by location"
scan_shift_hold,torus_nme,final,53.0,0.0,8.9,,0,53.8,3006.6,,"stitched by location; 224 shift links between clock nets; 566 shift hold buffers, 47 needed"
scan_shift_hold,torus_nme,signoff,60.0,,8.7,,,,,,"slack only; stitched by location"
scan_shift_hold,both,flat_timing,36.7,0.0,8.1,,,,,,stitched by location
scan_shift_hold,tap_group,final,32.7,0.0,8.0,,0,61.9,3394.6,,"by location, first serpentine row east to west (control, not kept); 294 shift hold buffers, 47 needed"
scan_shift_hold,tap_group,signoff,40.1,,7.8,,,,,,"slack only; control by location, flipped"
scan_shift_hold,torus_nme,final,63.5,0.0,8.6,,0,53.9,3054.1,,"control by location, flipped; 620 shift hold buffers, 90 needed"
scan_shift_hold,torus_nme,signoff,60.7,,8.6,,,,,,"slack only; control by location, flipped"
scan_shift_hold,both,flat_timing,32.7,0.0,7.1,,,,,,"control by location, flipped"
scan_shift_hold,tap_group,final,27.1,0.0,8.3,,0,61.7,3383.2,,"grouped by clock net in each band (b42c0ba); 17 shift links between clock nets; 49 shift hold buffers, 6 needed"
scan_shift_hold,tap_group,signoff,37.2,,7.8,,,,,,"slack only; grouped by clock net"
scan_shift_hold,torus_nme,final,47.5,0.0,9.0,,0,53.7,2956.3,,"grouped by clock net; 9 shift links between clock nets; 78 shift hold buffers, 4 needed"
scan_shift_hold,torus_nme,signoff,48.7,,8.8,,,,,,"slack only; grouped by clock net; worst path cand_ready into the odd queue RAM through 12 RAM-pin hold buffers"
scan_shift_hold,both,flat_timing,23.0,0.0,8.3,,,,,,grouped by clock net
scan_shift_hold,tap_group,final,52.3,0.0,8.1,,0,61.3,3349.1,,"grouped by clock net, first serpentine row east to west (second sample, not kept); 61 shift hold buffers, 6 needed"
scan_shift_hold,tap_group,signoff,59.1,,8.1,,,,,,"slack only; grouped by clock net, flipped"
scan_shift_hold,torus_nme,final,66.5,0.0,8.3,,0,53.9,3061.4,,"grouped by clock net, flipped; 139 shift hold buffers, 15 needed"
scan_shift_hold,torus_nme,signoff,67.9,,8.3,,,,,,"slack only; grouped by clock net, flipped"
scan_shift_hold,both,flat_timing,48.9,0.0,8.1,,,,,,"grouped by clock net, flipped"
post_route_margins_5,tap_group,final,46.5,0.0,5.1,,0,60.7,3305.2,,"timer as sign-off, OpenROAD extraction, post-route stage; hold margin 5 ps at tree, global route and after routing; 1029 hold buffers; sign-off --only slack +46.5/+5.1 ps"
post_route_margins_5,torus_nme,final,81.9,0.0,5.3,,0,53.6,2885.8,,"as above; 2690 hold buffers; sign-off --only slack +79.8/+4.3 ps"
post_route_margins_0,tap_group,final,47.0,0.0,5.1,,0,60.6,3301.8,,"hold margin 0 ps at tree and global route, 5 ps after routing; 1026 hold buffers; not signed off"
post_route_margins_0,torus_nme,final,24.9,0.0,5.0,,0,53.6,2882.6,,"as above; 2411 hold buffers; not signed off"
post_route_only,tap_group,final,46.8,0.0,4.9,,0,60.4,3288.8,,"hold after routing only; 886 hold buffers"
post_route_only,torus_nme,final,68.5,0.0,5.1,,0,53.5,2818.3,,"hold after routing only; 2193 hold buffers; sign-off failed hold in shift mode by 4.0 ps on 5 endpoints"
post_route_shift_pass,tap_group,signoff,46.8,0.0,5.1,,0,60.4,3288.9,,"commit 2fe6fb0 with the scan shift pass; --only slack,electrical,clocks passed"
post_route_shift_pass,torus_nme,signoff,59.7,0.0,4.3,,0,53.5,2808.8,,"commit 2fe6fb0; --only slack,electrical,clocks passed; 1763 hold buffers"
ram_feed_by_arrival,tap_group,signoff,48.3,0.0,4.8,,0,60.3,3277.0,,"commit 874a57f; RAM pins 164 to 174 ps against an aim of 162 ps; --only slack,electrical,clocks passed"
ram_feed_by_arrival,torus_nme,signoff,21.2,0.0,5.0,,0,53.5,2796.4,,"commit 874a57f; project checks passed (flat +14.2/+5.1 ps, skew 71.7 ps, clock slew 66.7 ps)"
ram_two_buffers,tap_group,final,40.4,0.0,5.2,,0,59.7,3236.6,,"commit 1b53225 with partition budgets, scan order by clock net and repair without crosstalk cures; 346 hold buffers; --only slack,electrical passed"
ram_two_buffers,torus_nme,final,79.2,0.0,5.4,,0,52.7,2304.7,,"commit 1b53225; 1928 hold buffers; project checks passed (flat +40.4/+5.4 ps, skew 79.2 ps, clock slew 66.7 ps)"
release_11_signoff,tap_group,signoff,40.5,0.0,5.0,,0,59.7,3236.6,0,"make signoff in a clean clone of ef9d082: SIGNOFF PASS; --release SIGNOFF PASS 29 passed; power 36.76 mW; IR 0.37%; 11793 markers in stock rules"
release_11_signoff,torus_nme,signoff,79.1,0.0,5.5,,0,52.7,2304.7,0,"SIGNOFF PASS; --release SIGNOFF PASS 30 passed; power 174.45 mW with the partitions; IR 2.28%; 61098 markers in stock rules"
release_11_signoff,tap_group_eco,signoff,33.2,0.0,5.0,,0,59.8,3242.7,0,"SIGNOFF PASS; --release SIGNOFF PASS 30 passed; 70 cells added, 0 moved, 36 removed, 19 resized"
release_11_signoff,torus_nme_eco,signoff,79.1,0.0,5.5,,0,52.7,2304.7,0,"SIGNOFF PASS; power 174.47 mW; GDS equal to the base's outside the partition"
release_11_signoff,both,flat_timing,40.4,0.0,5.4,,,,,,"base revision; rounding revision setup +33.1 ps, hold +5.4 ps; insertion 465.7 ps; skew 79.2 ps; clock slew 66.7 ps"
release_11_signoff,all,signoff,,,,,,,,,make signoff in a clean clone of ef9d082: exit 0 in 62 minutes; four SIGNOFF PASS with lock passing; checks 9 of 9 on both revisions
spare_cells,tap_group,final,24.4,0.0,6.1,,0,63.2,3490.6,,"build 1: one tie cell a group; spare flops entered the RAM clock aim (-inf), 2204 hold buffers"
spare_cells,tap_group,final,89.4,0.0,5.4,,0,61.1,3333.6,,"build 2: spare flops left out of the RAM clock aim; 76.8 um2 of spares"
spare_cells,tap_group,final,54.8,0.0,5.8,,0,60.8,3316.1,,"build 3: tie cells of at most 8 pins; sets on register means; 84.5 um2 of spares"
spare_cells,tap_group,final,89.8,0.0,5.2,,0,61.1,3338.6,,"build 4: sets on the patch's anchors; 822 spare cells with ties; placement repair took back its steps"
spare_cells,torus_nme,final,80.3,0.0,5.5,,0,53.0,2464.2,,"70 clusters, 1470 spare cells with ties, 152.1 um2"
metal_eco,tap_group_eco,final,55.7,0.0,5.4,,0,61.1,3338.6,,"attempt 0: router's incremental route; 302 nets rerouted; M5 M6 V4 V5 changed"
metal_eco,tap_group_eco,final,43.4,0.0,5.1,,0,61.1,3338.6,,"attempt 1: held route of 263 nets in full on M2-M4; masks V1-V5 M2-M6 changed"
metal_eco,tap_group_eco,final,39.1,0.0,5.2,,0,61.1,3338.6,,"attempt 2: 210 nets in full and 53 branched on M2-M4; masks V1-V3 M2-M4 changed"
release_12_signoff,tap_group,signoff,89.9,0.0,5.2,,0,61.1,3338.6,0,"SIGNOFF PASS; --release SIGNOFF PASS 29 passed; power 36.82 mW; IR 0.37%; 12839 markers in stock rules"
release_12_signoff,torus_nme,signoff,80.1,0.0,4.2,,0,53.0,2464.2,0,"SIGNOFF PASS; --release SIGNOFF PASS 30 passed; power 174.84 mW with the partitions; IR 2.29%; 62672 markers in stock rules"
release_12_signoff,tap_group_eco,signoff,39.1,0.0,5.5,,0,61.1,3338.6,0,"SIGNOFF PASS; --release SIGNOFF PASS 30 passed; 72 spares taken, 0 cells added, moved, removed or resized; 263 nets rerouted; masks V1-V3 M2-M4"
release_12_signoff,torus_nme_eco,signoff,80.1,0.0,4.1,,0,53.0,2464.2,0,"SIGNOFF PASS; --release SIGNOFF PASS 31 passed; power 174.86 mW; masks V1-V3 M2-M4; GDS equal to the base's outside the partition"
release_12_signoff,both,flat_timing,65.3,0.0,5.5,,,,,,"base revision; rounding revision setup +39.1 ps, hold +5.5 ps; insertion 446.6 ps; skew 71.2 ps; clock slew 66.5 ps (checks at ccb4bab)"
release_12_signoff,all,signoff,,,,,,,,,"make signoff in a clean clone of b1be8e7: exit 2 in 79 minutes; four SIGNOFF PASS; checks 6 of 9 on both revisions (flat timing stopped on spare flops); 9 of 9 on both at ccb4bab"
speed_trial,tap_group,signoff,-1.1,-1.1,5.2,,,,,,"1.2 layout at 0.909 ns, --only timing: 1 of 7968 endpoints fail (P4 square); variance loop +4.0 ps, mean loop +17.5 ps"
speed_trial,tap_group_eco,signoff,-51.9,-1026.0,5.5,,,,,,"1.2 layout at 0.909 ns, --only timing: 46 of 7968 endpoints fail, 44 through the variance carries on spares and 2 in the P4 square"
speed_trial,torus_nme,signoff,2.1,0.0,4.2,,,,,,"1.2 layout at 0.909 ns, --only timing: own paths pass (collect +2.1 ps); min_period -1.2 ps on the 4 partition clock pins from the view's 910.2 ps"
speed_trial,torus_nme_eco,signoff,2.1,0.0,4.1,,,,,,"1.2 layout at 0.909 ns, --only timing: own paths pass; min_period -52.3 ps on the 4 partition clock pins from the view's 961.3 ps"
speed_trial,both,flat_timing,-1.2,-4.9,5.5,,,,,,"func at 0.909 ns, base revision; rounding revision setup -51.9 ps TNS -4118.6 ps, hold +5.5 ps; boundary +134.1 ps"
rounding_fast,tap_group_eco_fast,signoff,-8.7,-30.3,4.6,,0,,3341.3,,"build 0: base 9d70453, held route mended; 79 spares; 212 nets in full, 63 branched; 11 variance-loop endpoints miss"
rounding_fast,tap_group_eco_fast,signoff,-5.2,-12.4,4.7,,0,,3341.3,,"build 1: SLVT patch cells on SLVT spares; 79 spares; 211 nets in full, 63 branched"
rounding_fast,tap_group_eco,signoff,85.8,,4.7,,0,,3341.3,,"build 1 at 1.0 GHz"
rounding_fast,tap_group,final,40.4,0.0,5.1,,617,,3351.4,,"build 2 base: low sums kept apart; die 7803.4 um2 over the goal; markers at the east RAM pins"
rounding_fast,tap_group_eco,final,9.2,,5.3,,,,,,"build 2: spliced without the router's report, own extraction, measurement only; 70 spares"
rounding_fast,tap_group,final,45.4,0.0,5.6,,0,,3346.6,,"build 3 base: gap-1 copy for the low sum, carries kept as nets"
rounding_fast,tap_group_eco,final,-37.5,-165.4,5.6,,0,,3346.6,,"build 3: 85 spares; 218 nets in full, 68 branched; low sum in ripple full adders"
rounding_fast,tap_group,signoff,43.7,,6.0,,0,,3347.3,,"build 4 base: 9d70453 RTL, pipeline 3 variance set moved by the operand rule"
rounding_fast,tap_group,signoff,134.7,,6.0,,0,,3347.3,,"build 4 base at 1.0 GHz"
rounding_fast,tap_group_eco_fast,signoff,4.4,0.0,6.0,,0,,3347.3,,"build 4: 81 spares; 217 nets in full, 61 branched; masks V1-V3 M2-M4; 40.42 mW"
rounding_fast,tap_group_eco,signoff,95.4,,6.0,,0,,3347.3,,"build 4 at 1.0 GHz"
repair_outcome,tap_group,place,44.0,0.0,,,,59.5,3236.7,,"before (9d70453), base input; eleven near-identical inputs: cell area 3234.7 to 3247.0, setup 41.6 to 53.0"
repair_outcome,tap_group,final,35.2,0.0,5.3,,0,60.9,3341.3,,"before, base input; eleven inputs: cell area 3339.6 to 3350.0, setup 33.3 to 51.4, hold 5.0 to 5.5; power 40.408 mW"
repair_outcome,tap_group,place,47.0,0.0,,,,59.6,3244.4,,"trial, failing paths only at a 30 ps margin, base input; eleven inputs: setup 47.0 to 47.8"
repair_outcome,tap_group,final,37.1,0.0,5.3,,0,61.0,3350.1,,"trial at 30 ps, base input; eleven inputs: setup 31.1 to 45.5 (mean 38.4), cell area 3338.6 to 3359.6"
repair_outcome,tap_group,place,56.7,0.0,,,,59.6,3244.4,,"after (5945a45), failing paths only at a 40 ps margin, base input; eleven inputs: cell area 3244.2 to 3244.4, setup 55.7 to 57.8"
repair_outcome,tap_group,final,42.3,0.0,5.2,,0,61.0,3349.3,,"after, base input; eleven inputs: cell area 3348.0 to 3352.1, setup 37.8 to 50.0, hold 5.0 to 6.6; power 40.420 mW"
repair_outcome,torus_nme,final,44.3,0.0,5.5,,524,53.0,2474.4,,"before, on the partition views of 9d70453; 1490 post-route hold buffers"
repair_outcome,torus_nme,final,46.8,0.0,5.2,,537,53.0,2487.1,,"after, on the new partition views, synthesized again; 2021 post-route hold buffers; placement unchanged on the same input"
top_ir_fast,torus_nme,global_route,19.1,0.0,,0,,,,,"base at 9d70453, fast grade; 7 gcell edges over the adjusted capacity with free tracks left"
top_ir_fast,torus_nme,detailed_route,,,,,530,,,,"base; every marker on the queue RAMs' west-edge pins, RAMs at x = 394.372 um"
top_ir_fast,torus_nme,final,44.3,0.0,5.5,,524,53.0,2474.4,,"base; IR at 1.1 GHz 2.58% VDD (18.1 mV at the even queue RAM), 1.94% VSS; at 1.0 GHz 2.35% and 1.76%; partitions at their own runs' 40.41 and 36.78 mW"
top_ir_fast,torus_nme,global_route,35.7,0.0,,0,,,,,"RAM M5 0.312 um and own M6 0.416 um at 1.08 um, strip M6 0.544 um, strip M7 at 5.4 um; 35 gcell edges over the adjusted capacity with free tracks left"
top_ir_fast,torus_nme,detailed_route,,,,,523,,,,"new grid; every marker on the queue RAMs' west-edge pins"
top_ir_fast,torus_nme,final,43.5,0.0,5.5,,534,53.0,2475.3,,"new grid; IR at 1.1 GHz 2.16% VDD (15.1 mV at the even queue RAM), 1.92% VSS (13.4 mV); at 1.0 GHz 1.97% and 1.74%; power 191.95 and 174.72 mW"
top_ir_fast,torus_nme_fast,signoff,,,,,,,,1,"--only grid,routing,drc on the new grid: grid passed; routing (127 shorts on M4) and drc (one V5.S.1-2-3) failed only at the RAM pins; 100970 markers in rules that stock blocks break, 62672 in release 1.2"
top_ir_fast,torus_nme,detailed_route,,,,,0,,,,"scratch build, new grid with the RAMs at x = 394.366 um (floorplan not changed in the project); 26 gcell edges over the adjusted capacity with free tracks left"
rounding_fast,tap_group,final,27.3,0.0,5.1,,0,61.2,3369.5,,"base acceaf4: loop margin, placement repair on failing paths"
rounding_fast,tap_group_eco,eco,,,,,3,,,,"acceaf4, held route before the release step: 3 markers at the A1 and A2 inputs of spare_mean2_AO222x2_4; no routed DEF"
rounding_fast,tap_group_eco_fast,signoff,27.3,,5.1,,0,61.2,3369.5,,"acceaf4 with the release step: 82 spares; 222 nets in full (_04975_ released), 64 branched; masks V1-V3 M2-M4 at both levels"
rounding_fast,tap_group,final,31.1,0.0,5.6,,0,61.0,3351.9,,"acceaf4 with the spare grid one site east (scratch copy)"
rounding_fast,tap_group_eco,final,31.1,0.0,5.7,,0,61.0,3351.9,,"grid one site east: 81 spares; 12 markers at three places after the first route; 229 nets in full (3 released), 54 branched; partition masks V1-V3 M2-M4"
rounding_fast,tap_group,final,34.1,0.0,5.6,,0,61.0,3350.1,,"acceaf4 with the spare grid three sites east (scratch copy)"
rounding_fast,tap_group_eco,final,34.1,0.0,5.2,,0,61.0,3350.1,,"grid three sites east: 82 spares; first route clean; 231 nets in full (none released), 53 branched; partition masks V1-V3 M2-M4"
rounding_fast,tap_group,final,29.4,0.0,5.4,,0,60.9,3345.8,,"acceaf4 with the spare grid one row south (scratch copy)"
rounding_fast,tap_group_eco,final,29.4,0.0,5.3,,0,60.9,3345.8,,"grid one row south: 81 spares; 11 markers at one place after the first route; 221 nets in full (_11101_ released), 57 branched; partition masks V1-V3 M2-M4"
rounding_fast,tap_group,final,32.9,0.0,5.2,,0,61.0,3350.5,,"acceaf4 with the spare grid one site west (scratch copy); the rounding patch script stops on pipeline 1's variance registers"
rounding_fast,tap_group,final,31.6,0.0,5.1,,0,61.1,3356.8,,"acceaf4 with the spare grid two sites east (scratch copy); the rounding patch script stops on pipeline 1's variance registers"
release_13_signoff,tap_group,signoff,118.3,0.0,5.1,,0,61.2,3369.5,0,"--release SIGNOFF PASS 29 passed at 1.0 GHz; power 36.83 mW; IR 0.39%"
release_13_signoff,tap_group_fast,signoff,27.3,0.0,5.1,,0,61.2,3369.5,0,"--release SIGNOFF PASS 29 passed at 1.1 GHz; power 40.46 mW; IR 0.43%; 17.602 Gpixel/s"
release_13_signoff,torus_nme,signoff,168.7,0.0,5.1,,0,53.0,2516.6,0,"--release SIGNOFF PASS 30 passed at 1.0 GHz; power 174.96 mW; IR 1.95%"
release_13_signoff,torus_nme_fast,signoff,78.3,0.0,5.1,,0,53.0,2516.6,0,"--release SIGNOFF PASS 30 passed at 1.1 GHz; power 192.22 mW; IR 2.14%; 17.602 Gpixel/s"
release_13_signoff,tap_group_eco,signoff,118.3,0.0,5.1,,0,61.2,3369.5,0,"--release SIGNOFF PASS 30 passed at 1.0 GHz; 82 spares, 286 nets routed again, masks V1-V3 M2-M4"
release_13_signoff,tap_group_eco_fast,signoff,27.3,0.0,5.1,,0,61.2,3369.5,0,"--release SIGNOFF PASS 30 passed at 1.1 GHz; variance loop +34.2 ps, mean loop +84.1 ps"
release_13_signoff,torus_nme_eco,signoff,168.7,0.0,5.1,,0,53.0,2516.6,0,"--release SIGNOFF PASS 31 passed at 1.0 GHz; power 174.98 mW; GDS equal to the base's outside the partition"
release_13_signoff,torus_nme_eco_fast,signoff,78.3,0.0,5.1,,0,53.0,2516.6,0,"--release SIGNOFF PASS 31 passed at 1.1 GHz; power 192.24 mW"
release_13_signoff,both,flat_timing,27.3,0.0,5.1,,,,,,"fast grade, both revisions; standard grade setup +118.3 ps; insertion 470.7 ps; skew 78.4 ps; clock slew 66.7 ps; 12 of 12 checks on each revision"
release_13_signoff,all,signoff,,,,,,,,,"make signoff SIGNOFF_ARGS=--release in a clean clone of 03594c7: exit 0 in 60 minutes; eight SIGNOFF PASS; handoff and correlation at both grades on the same build"
hold_buffers,torus_nme,final,78.4,0.0,5.1,,0,52.9,2436.3,,"release 1.3 routed top, post-route with the delay cells free to hold repair: 942 hold cells against 2,110; sign-off slack and electrical pass at both grades, setup +141.5 / +78.3 ps, hold +4.8 ps; power 174.51 mW at 1.0 GHz"
hold_minima_13,tap_group_fast,signoff,27.3,0.0,5.1,,,,,,"release 1.3 layout with the new hold minima (cfg 27 ps, rst 30 ps): --only slack,sdc PASS; cfg hold +14.5 ps, rst_n +16.9 ps"
hold_minima_13,tap_group,signoff,118.3,0.0,5.1,,,,,,"release 1.3 layout with the new hold minima: --only slack,sdc PASS"
hold_minima_13,both,flat_timing,27.3,0.0,5.1,,,,,,"release 1.3 sessions, both revisions and grades: FAIL on cfg (-4.0 ps) and rst_n (-17.8 ps) with the old minima, PASS with the new (room +0.0 and +0.2 ps)"
rounding_patch_bases,tap_group,final,32.9,0.0,5.2,,0,61.0,3350.5,,"e671a47 flow with the spare grid one site west (scratch copy); NAND2 after pipeline 1's variance carry rebuilt with the carry's OR3 as an OR2 and an OAI21; --only timing +33.0 ps, that loop +97.4 ps"
rounding_patch_bases,tap_group_eco_fast,signoff,9.7,,5.2,,0,,,,"grid one site west, --only timing: OAI21 A1 and A2 moved to the new carry; 82 spares; 227 nets in full, 58 branched, one route; pipeline 1 variance loop +9.7 ps; equivalence proved"
rounding_patch_bases,tap_group,final,31.6,0.0,5.1,,0,61.1,3356.8,,"e671a47 flow with the spare grid two sites east (scratch copy); the same rebuilt load; --only timing +31.7 ps, that loop +91.8 ps"
rounding_patch_bases,tap_group_eco_fast,signoff,13.5,,5.1,,0,,,,"grid two sites east, --only timing: OAI21 A1 and A2 moved to the new carry; 82 spares; 225 nets in full, 64 branched, one route; pipeline 1 variance loop +13.5 ps; equivalence proved"
clock_tree_repair,tap_group,final,47.2,0.0,5.1,,0,61.0,3354.6,,"trial, not kept: clock tree stage repair on failing paths: 51 cells resized against 6,921; sign-off setup +138.3 / +47.3 ps (from +123.4 / +32.4), hold +5.1 ps, power 18.438 / 20.225 mW (from 18.421 / 20.208) at 1.0 / 1.1 GHz; SLVT 10.3% (from 4.6%); final setup over five near-identical inputs +34.1 to +54.2 ps (from +27.4 to +41.8), spread 20.1 ps (from 14.4)"
clock_tree_repair,torus_nme,final,43.4,0.0,5.3,,0,53.0,2476.1,,"new partition views, clock tree repair of the whole design kept; the trial on failing paths ended at +22.4 ps on the same input"
power_recovery,tap_group,signoff,32.4,0.0,5.1,,0,61.2,3363.0,,"step 1, RAM clock gate (ffd0a58): --only power,slack; 18.42 / 20.21 mW at 1.0 / 1.1 GHz (36.83 / 40.46 before); setup +123.4 / +32.4 ps"
power_recovery,torus_nme,signoff,86.6,0.0,5.4,,0,53.0,2479.1,,"step 1: --only power,slack,clocks; own 16.86 / 18.51 mW, with four partitions 90.5 / 99.4 mW (174.96 / 192.22 before); setup +149.7 / +86.6 ps"
power_recovery,both,flat_timing,26.3,0.0,5.1,,,,,,"step 1 layout: FAIL on the hold minima, map requests 6.6 ps and configuration 1.4 ps inside minimum plus margin"
power_recovery,tap_group,signoff,33.5,0.0,5.3,,0,61.1,3358.9,,"step 2, minima 20 / 25 ps (120f739): --only power,slack; 18.42 / 20.21 mW; setup +124.5 / +33.5 ps; 349 hold buffers"
power_recovery,torus_nme,signoff,42.5,0.0,5.1,,0,53.0,2482.8,,"step 2: own 17.19 / 18.89 mW, with four partitions 90.87 / 99.71 mW; setup +97.5 / +42.5 ps"
power_recovery,both,flat_timing,26.3,0.0,5.1,,,,,,"step 2 layout, fast grade: PASS, configuration inputs 0.4 ps above minimum plus margin"
release_14_signoff,tap_group,signoff,124.5,0.0,5.3,,0,61.1,3358.9,0,"--release SIGNOFF PASS 29 passed at 1.0 GHz; power 18.42 mW; IR 0.23%"
release_14_signoff,tap_group_fast,signoff,33.5,0.0,5.3,,0,61.1,3358.9,0,"--release SIGNOFF PASS 29 passed at 1.1 GHz; power 20.21 mW; IR 0.25%; 17.602 Gpixel/s"
release_14_signoff,torus_nme,signoff,97.5,0.0,5.1,,0,53.0,2482.8,0,"--release SIGNOFF PASS 30 passed at 1.0 GHz; power 90.87 mW; IR 0.88%"
release_14_signoff,torus_nme_fast,signoff,42.5,0.0,5.1,,0,53.0,2482.8,0,"--release SIGNOFF PASS 30 passed at 1.1 GHz; power 99.71 mW; IR 0.96%; 17.602 Gpixel/s"
release_14_signoff,tap_group_eco,signoff,123.4,0.0,5.4,,0,61.1,3358.9,0,"--release SIGNOFF PASS 30 passed at 1.0 GHz; 82 spares, 278 nets routed again, masks V1-V3 M2-M4"
release_14_signoff,tap_group_eco_fast,signoff,32.4,0.0,5.4,,0,61.1,3358.9,0,"--release SIGNOFF PASS 30 passed at 1.1 GHz; worst path the variance loop through the patch; mean loop +95.4 ps"
release_14_signoff,torus_nme_eco,signoff,97.5,0.0,5.1,,0,53.0,2482.8,0,"--release SIGNOFF PASS 31 passed at 1.0 GHz; power 90.88 mW; GDS equal to the base's outside the partition"
release_14_signoff,torus_nme_eco_fast,signoff,42.5,0.0,5.1,,0,53.0,2482.8,0,"--release SIGNOFF PASS 31 passed at 1.1 GHz; power 99.72 mW"
release_14_signoff,both,flat_timing,26.3,0.0,5.1,,,,,,"fast grade, both revisions; standard grade setup +81.3 ps; worst path cand_ready into the queue's record count; insertion 480.0 ps; skew 45.1 ps; clock slew 66.9 ps; 12 of 12 checks on each revision"
release_14_signoff,all,signoff,,,,,,,,,"make signoff SIGNOFF_ARGS=--release in a clean clone of 88a8304: no failure in 80 minutes; eight SIGNOFF PASS; handoff, correlation, power breakdown and pictures on the same build"
flat_check_trace,torus_nme,flat_timing,33.5,0.0,5.1,,,,,,"release 1.4 base build, corrected check, fast grade; standard grade +97.2 ps; cand_ready into stored_q[8] +97.2 / +42.2 ps against sign-off's +97.5 / +42.5 (was +81.3 / +26.3, reference on a partition register)"
top_setup_trace,torus_nme,signoff,97.5,0.0,5.1,,,53.0,2482.8,,"commit d9a1cc6 at 4 threads, final DEFs the same as release 1.4's; --only timing; worst path cand_ready into u_cand_queue.stored_q[8]"
top_setup_trace,torus_nme_fast,signoff,42.5,0.0,5.1,,,53.0,2482.8,,"same build at 1.1 GHz; --only timing"
top_setup_trace,torus_nme,final,77.6,0.0,5.5,,0,53.0,2497.2,,"trial, not kept: 90 ps of setup uncertainty on the queue's counts in every setup repair; 236 clock tree buffers"
top_setup_trace,torus_nme,signoff,129.6,0.0,5.5,,,53.0,2497.2,,"trial, not kept; --only timing; worst path cand_ready into the even RAM gate's enable"
top_setup_trace,torus_nme_fast,signoff,74.6,0.0,5.5,,,53.0,2497.2,,"trial, not kept; --only timing"
top_setup_trace,both,flat_timing,33.5,0.0,5.3,,,,,,"trial, not kept; fast grade; worst path the partition's P4 square; insertion 452.2 ps; skew 48.2 ps; clock slew 66.8 ps"
ir_full_rate,tap_group,signoff,,,,,,,,,"release 1.4 layouts (88a8304) with the 1.5 testbench and limits; --only power,ir; 44.90 / 49.34 mW in the window; drop 0.59% / 0.64%, over the 0.5% share, at clkbuf_ram_2 by the east row end"
ir_full_rate,torus_nme,signoff,,,,,,,,,"release 1.4 layouts; partial runs count no partition power, so our rerun of the sign-off's IR script with each partition at 49.34 mW: 2.12% VDD, 2.33% VSS at 1.1 GHz"
ir_full_rate,tap_group,study,,,,,,,,,"grid rebuilt on the release 1.4 database, sign-off's IR script rerun at 1.0 GHz: RAM grid M5 at 1.08 um and a row-end pair 1.69 / 1.78 mV (VDD / VSS) against 4.10 / 3.92 mV as built"
ir_full_rate,tap_group,signoff,122.4,0.0,5.5,,0,61.4,3378.8,0,"attempt 1 (3f6dc0b): --record SIGNOFF PASS at 1.0 GHz, drop 0.27%; 1.1 GHz +31.4 ps, 0.30%; rounding partition PASS at both grades"
ir_full_rate,torus_nme,signoff,105.9,0.0,5.2,,0,52.9,2475.6,1988,"attempt 1: SIGNOFF FAIL on drc at both grades, 1,988 markers of M4.W.3 at the grid vias onto the partitions' RAM pins; drop 2.17% / 2.39%"
ir_full_rate,tap_group,place,,,,,,,,,"attempt 2 (0c707ae, 0.12 um RAM grid straps): the rounding patch script refused the base (tap 1 mean carry reaches a register of tap 2); not signed off"
ir_full_rate,tap_group,signoff,122.4,0.0,5.5,,0,61.4,3378.8,0,"attempt 3 (3803959 and the final stage's via fix, recorded at 3462dda): --record SIGNOFF PASS at 1.0 / 1.1 GHz, drop 0.27% / 0.30%, 44.91 / 49.35 mW; rounding partition PASS, 81 spares, 294 nets"
ir_full_rate,torus_nme,signoff,105.9,0.0,5.2,,0,52.9,2475.6,0,"attempt 3: --record SIGNOFF PASS at 1.0 / 1.1 GHz (+50.9 ps), drop 2.17% / 2.38%, 193.99 / 213.16 mW; rounding top PASS at both grades"
release_15_signoff,tap_group,signoff,122.4,0.0,5.5,,0,61.4,3378.8,0,"--release SIGNOFF PASS 29 passed at 1.0 GHz; full-rate power 44.91 mW; IR 0.27%"
release_15_signoff,tap_group_fast,signoff,31.4,0.0,5.5,,0,61.4,3378.8,0,"--release SIGNOFF PASS 29 passed at 1.1 GHz; full-rate power 49.35 mW; IR 0.30%; 17.602 Gpixel/s"
release_15_signoff,torus_nme,signoff,105.9,0.0,5.2,,0,52.9,2475.6,0,"--release SIGNOFF PASS 30 passed at 1.0 GHz; full-rate power 193.99 mW; IR 2.17%"
release_15_signoff,torus_nme_fast,signoff,50.9,0.0,5.2,,0,52.9,2475.6,0,"--release SIGNOFF PASS 30 passed at 1.1 GHz; full-rate power 213.16 mW; IR 2.38%"
release_15_signoff,tap_group_eco,signoff,122.4,0.0,5.5,,0,61.4,3378.8,0,"--release SIGNOFF PASS 30 passed at 1.0 GHz; 81 spares, 294 nets routed again; 44.95 mW; IR 0.27%"
release_15_signoff,tap_group_eco_fast,signoff,31.4,0.0,5.5,,0,61.4,3378.8,0,"--release SIGNOFF PASS 30 passed at 1.1 GHz; 49.39 mW; IR 0.30%"
release_15_signoff,torus_nme_eco,signoff,105.9,0.0,5.2,,0,52.9,2475.6,0,"--release SIGNOFF PASS 31 passed at 1.0 GHz; 194.12 mW; IR 2.17%"
release_15_signoff,torus_nme_eco_fast,signoff,50.9,0.0,5.2,,0,52.9,2475.6,0,"--release SIGNOFF PASS 31 passed at 1.1 GHz; 213.30 mW; IR 2.39%"
release_15_signoff,both,flat_timing,31.3,0.0,5.2,,,,,,"fast grade, both revisions; standard grade setup +107.5 ps; insertion 455.3 ps; skew 53.4 ps; clock slew 66.4 ps; 12 of 12 checks on each revision"
release_15_signoff,all,signoff,,,,,,,,,"make signoff SIGNOFF_ARGS=--release in a clean clone of 3462dda: no failure in 83 minutes; eight SIGNOFF PASS; handoff, correlation, drop maps and pictures on the same build"
derivative_2x2,torus_nme_2x2,global_place,-140.6,,,0.0946,,,,,"first arrangement, stages run one by one from 81b4e1f; a bin key's gates spread over u_group1 (base +14.7 ps, 0.0909)"
derivative_2x2,torus_nme_2x2,place,96.1,0.0,,,,52.8,,,"7092 cells resized, 1855 to another Vt (base +55.7 ps, 2671)"
derivative_2x2,torus_nme_2x2,global_route,35.1,0.0,-54.8,0,,,,,"19 gcell edges over the adjusted capacity, all with free tracks; base +45.4 / -60.3 ps"
derivative_2x2,torus_nme_2x2,detailed_route,,,,,420,,,,"f9c7227: V6 cut spacing on VSS at the north partitions' south edge"
derivative_2x2,torus_nme_2x2,detailed_route,,,,,56,,,,"e2deffd, M6 half a pitch over: V6 cut spacing on VDD under the RAMs"
derivative_2x2,torus_nme_2x2,detailed_route,,,,,28,,,,"fef1669, RAM stack moved 4 rows: the upper RAM keeps a pair 0.2 um below"
derivative_2x2,torus_nme_2x2,final,46.0,0.0,5.1,,0,,,,"cba83c3, stack 5 rows below the centre; flat check: cfg inputs 10.1 ps inside minimum plus margin"
derivative_2x2,torus_nme_2x2,final,64.7,0.0,5.2,,0,53.0,2512.3,,"b4fd585, hold repair 48 ps at the partition clock pins: every project check passes, cfg room +4.1 ps"
release_16_signoff,torus_nme_2x2,signoff,119.7,0.0,5.2,,0,53.0,2512.3,64,"--release SIGNOFF FAIL on drc only (rule M4.S.2 inside the partitions), 29 passed at 1.0 GHz; 194.10 mW; IR 1.54%"
release_16_signoff,torus_nme_2x2_fast,signoff,64.7,0.0,5.2,,0,53.0,2512.3,64,"--release SIGNOFF FAIL on drc only, 29 passed at 1.1 GHz; 213.27 mW; IR 1.69%"
release_16_signoff,torus_nme_2x2_eco,signoff,119.7,0.0,5.2,,0,53.0,2512.3,64,"--release SIGNOFF FAIL on drc only, 30 passed at 1.0 GHz; 194.22 mW; IR 1.54%"
release_16_signoff,torus_nme_2x2_eco_fast,signoff,64.7,0.0,5.2,,0,53.0,2512.3,64,"--release SIGNOFF FAIL on drc only, 30 passed at 1.1 GHz; 213.41 mW; IR 1.69%"
release_16_signoff,all,signoff,,,,,,,,,"make signoff SIGNOFF_ARGS=--release in a clean clone of ad6958e: 167 minutes, exit 2; eight SIGNOFF PASS (base outline), four SIGNOFF FAIL on drc only (derivative); project checks 12 of 12 on each of the four layouts; base final DEFs byte for byte release 1.5's"
partition_ram_grid,tap_group,final,32.2,0.0,5.5,,0,61.4,3377.9,,"RAM grid from each RAM's pin edge; 0 grid via places at the RAMs against 24; 389 cells moved and 5,352 nets routed differently from release 1.6 after the global route repair moved 42 cells off the sagging rails (24 before)"
partition_ram_grid,torus_nme,final,54.8,0.0,5.1,,0,52.9,2442.1,,"top synthesized again on the partition's moved views (10,366 cells against 10,388) and laid out anew; grid and queue RAM straps as in release 1.6"
partition_ram_grid,torus_nme_2x2,final,56.5,0.0,5.2,,0,53.1,2523.9,,"derivative laid out anew on the new top netlist"
release_17_signoff,torus_nme,signoff,113.7,0.0,5.2,,0,52.9,2442.1,0,"first attempt (clean clone of f6b9c84): SIGNOFF FAIL on electrical at both grades, scan_en at u_group3 276.3 ps against 270.8 ps; partition PASS at both grades"
release_17_signoff,tap_group,signoff,123.2,0.0,5.5,,0,61.4,3377.9,0,"--release SIGNOFF PASS at 1.0 GHz; +32.2 ps at 1.1 GHz; 44.91 / 49.35 mW; IR 0.27 / 0.30%"
release_17_signoff,torus_nme,signoff,113.7,0.0,5.2,,0,52.9,2442.1,0,"--release SIGNOFF PASS at both grades; +54.8 ps at 1.1 GHz; 193.88 / 213.03 mW; IR 2.17 / 2.38%"
release_17_signoff,torus_nme_2x2,signoff,111.8,0.0,5.1,,0,53.1,2523.9,0,"--release SIGNOFF PASS at both grades (drc passed); +56.8 ps at 1.1 GHz; 194.20 / 213.38 mW; IR 1.54 / 1.69%"
release_17_signoff,all,signoff,,,,,,,,,"make signoff SIGNOFF_ARGS=--release in a clean clone of 6da6e14: 187 minutes, exit 0; twelve SIGNOFF PASS; project checks 12 of 12 on each of the four layouts"
status_change,torus_nme,eco_route,54.4,0.0,5.2,,0,52.9,2442.1,0,"status change on release 1.7's top: 12 spares, 34 nets (26 in full on M2-M4, 8 branched), 613 um of new wire; flow's final report at 1.1 GHz; new path +316.2 / +225.2 ps setup at 1.0 / 1.1 GHz"
status_signoff,torus_nme_status,signoff,114.6,0.0,5.3,,0,52.9,2442.1,0,"every check but drc passed (29) at 1.0 GHz; +54.5 ps at 1.1 GHz; 193.88 / 213.04 mW; IR 2.17 / 2.38%; frozen 16/16, 34 nets rerouted, no cell changed"
status_signoff,torus_nme_eco_status,signoff,114.6,0.0,5.3,,0,52.9,2442.1,0,"every check but drc passed (29) at both grades; +54.5 ps at 1.1 GHz; 194.01 / 213.18 mW; IR 2.17 / 2.39%"
status_signoff,torus_nme_status,signoff,114.6,0.0,5.3,,0,52.9,2442.1,0,"--release SIGNOFF PASS on the development build (c6e39f0) for all four status configurations (31 passed each); not the release run"
reset_clear_mends,torus_nme,final,50.6,0.0,5.3,,0,,2468.2,,"mended RTL laid out anew with release 1.7's core and pins held (10,347 synthesized cells); flow's final report at 1.1 GHz; outline and 595 signal pins equal release 1.7's"
reset_clear_mends,torus_nme_2x2,final,47.3,0.0,5.2,,0,,2536.1,,"derivative laid out anew with release 1.7's core and pins held; flow's final report at 1.1 GHz"
reset_clear_mends,torus_nme_status,eco_route,,,,,0,,2468.2,0,"status change on the mended base top: 12 spares, 34 nets (29 in full, 5 branched), join _04233_ below M5; new path final +320.9 / +229.9 ps setup, +176.9 ps hold; frozen 16/16 and equiv 6/6 on the development build"
release_18_signoff,tap_group,signoff,123.2,0.0,5.5,,0,61.4,3377.9,0,"--release SIGNOFF PASS at both grades, both revisions; layout release 1.7's; record passed against release 1.7's rows"
release_18_signoff,torus_nme,signoff,105.4,0.0,5.3,,0,52.9,2468.2,0,"--release SIGNOFF PASS at both grades, both revisions; +50.4 ps at 1.1 GHz; 194.01 / 213.17 mW; IR 2.17 / 2.38%"
release_18_signoff,torus_nme_status,signoff,103.4,0.0,5.4,,0,52.9,2468.2,0,"--release SIGNOFF PASS at both grades, both partition revisions; +48.4 ps at 1.1 GHz; frozen 16/16; DRC over the change 24 of 39 windows in 4 draws"
release_18_signoff,torus_nme_2x2,signoff,107.3,0.0,5.2,,0,53.1,2536.1,0,"--release SIGNOFF PASS at both grades, both revisions; +47.4 ps at 1.1 GHz; 194.18 / 213.36 mW; IR 1.54 / 1.69%"
release_18_signoff,all,signoff,,,,,,,,,"make signoff SIGNOFF_ARGS=--release SIGNOFF_RECORD=1 in a clean clone of 88d3173: sixteen SIGNOFF PASS; project checks 12 of 12 on each of the six layouts"
