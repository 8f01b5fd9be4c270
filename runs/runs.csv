run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,record
tile_first_place,psr_tile,placement,32.5,0,14.3 (SS ideal clocks),not routed,not routed,2002.6,psr_tile_first_place.rst
top_first_place,psr_top,placement,20.0,0,17.1 (SS ideal clocks),not routed,not routed,65017.1,psr_top_first_place.rst
tile_four_chains,psr_tile,placement,41.5,0,14.4 (SS ideal clocks),not routed,not routed,2007.5,psr_tile_four_chains.rst
tile_first_route,psr_tile,sign-off (PASS),24.8,0,5.4 (FF),0,0,2071.4,psr_tile_first_route.rst
top_first_route,psr_top,sign-off (PASS),46.4,0,5.5 (FF),0,0,66290.2,psr_top_first_route.rst
flat_final,psr_top with 16 tiles,flat timing of the final layouts,24.5,0,6.6 (FF),--,--,--,flat_final_reports.rst
release_dac85c3,psr_tile and psr_top,make signoff from a clean checkout (PASS),46.4 (top),0,5.5 (top FF),0,0,--,release_signoff.rst
top_buffers,psr_top,final layout (flow extraction; sign-off not run),57.3,0,7.2 (FF),0,0 (router),65293.5,psr_top_buffers.rst
top_eco_test,psr_top,ECO stage on a routed top built without its routed repair,57.8,0,6.4 (FF),--,0,66294.5,psr_top_eco.rst
eco_committed,psr_tile and psr_top,ECO stage on the signed-off layouts (nothing to repair),21.4 (top),0,6.4 (top FF),--,0,--,psr_top_eco.rst
top_buffer_causes,psr_top,final layout (flow extraction; sign-off slack/electrical/clocks only),44.2,0,8.1 (FF),0,0 (router),65035.8,psr_top_buffers.rst
release_5fd8109,psr_tile and psr_top,"make signoff, signoff run --release and make handoff from a clean checkout (PASS)",32.7 (top),0,5.4 (tile FF),0,0,--,release_1_0.rst
release_b328e4c,"psr_tile, psr_top and the ECO psr_top_order_rows","make signoff (release 1.0 and the ECO), signoff run --release on all three and make handoff from a clean checkout (PASS)",32.65 (ECO top),0,5.4 (tile FF; ECO top +6.5),0,0,--,release_1_1.rst
top_spares,psr_top,"final layout (flow extraction; sign-off equiv, constrained, structure, placement, electrical, slack, lvs, power only: PASS)",58.9,0,8.0 (FF),3 tracks at global route (as without spares),0 (router),65053.5,psr_top_spares.rst
top_rework,psr_top,"final layouts of 17 flow runs (flow extraction; partial sign-off on five)",29.5 (run 17),0,5.0 (FF; run 17),0,0 (router),64719.6,psr_top_rework.rst
top_pins,psr_top,"final layout with release 1.0's pins (run 18; whole sign-off in the working build: PASS)",38.9 (sign-off),0,4.5 (sign-off FF),0,0 (router),64688.0,psr_top_rework.rst
release_47da720,psr_tile and psr_top,"make signoff, signoff run --release and make handoff from a clean checkout (PASS, but the top's LEF was not release 1.0's: 2,205 pins moved; not the release)",37.1 (top),0,4.9 (top FF),0,0,--,release_1_2.rst
release_d4f8cf7,psr_tile and psr_top,"make signoff, signoff run --release and make handoff from a clean checkout (PASS; top LEF and bump list equal to release 1.0's)",38.9 (top),0,4.5 (top FF; flat +4.5),0,0,--,release_1_2.rst
west_order_eco,psr_top (release 1.3),"metal-only ECO on release 1.2's final top, 8 spares used (try 4 of 4; whole sign-off in the working build: all checks pass but record, then recorded)",38.1 (sign-off),0,4.5 (sign-off FF),0,0 (router and check_drc),64688.0,psr_top_west_order_eco.rst
release_a8ea3ce,psr_tile psr_top psr_top_west_order,"make signoff (17 of 17), signoff run --release on three configurations (PASS; the first top run killed for memory and the first ECO run timed out in gatesim with three runs side by side, both passed again), make handoff",38.1 (changed top),0,4.5 (changed top FF; flat +4.5),0,0,--,release_1_3.rst
port_paths_869_before,psr_top_1150,"clock tree, top RTL of release 1.3 on a trial commit beside 31bc70d (make GRADE=1150 top-port-paths)",-43.1 (west_valid),--,-5.9 (west_data FF),not routed,not routed,--,port_paths_869.rst
port_paths_869_after,psr_top_1150,"clock tree, changed top RTL at 31bc70d (make GRADE=1150 top-port-paths)",-12.8 (east_valid output; inputs +31.9 at worst),--,-4.2 (west_data FF),not routed,not routed,--,port_paths_869.rst
tile_1150_run1,psr_tile_1150,"final, LVT and RVT only (flow)",+22.4,0,+7.8 (flow FF),--,--,2138.9,grade_1150_closure.rst
tile_1150_run3,psr_tile_1150,"final, SLVT in setup repair with the kit's dont-use list (sign-off, all checks but record pass)",+19.5,0,+1.5 (FF),0,0,2125.2,grade_1150_closure.rst
tile_1150_run5,psr_tile_1150,"final, synthesized to the 1,000 MHz constraints, ECO hold repair (flow)",+11.4,0,+8.2 (flow FF),--,--,2122.5,grade_1150_closure.rst
top_1150_run1,psr_top_1150,"detailed route, ECO stage stopped on scan_in[0..2] (flow)",-31.7,--,+5.2 (flow FF),--,--,64647.2,grade_1150_closure.rst
top_1150_run3,psr_top_1150,"final, hclk 1.738 ns (sign-off slack failed on scan_in[0] to tile 0)",-12.0 (sign-off),-12.0,+4.6 (flow FF),--,--,--,grade_1150_closure.rst
top_1150_run4,psr_top_1150,"detailed route, 20 ps setup margin on global routes (flow; dropped)",-35.9,--,+5.1 (flow FF),--,--,--,grade_1150_closure.rst
top_1150_run5,psr_top_1150,"final, scan_in setup paths false in func (sign-off --only slack)",+1.5 (sign-off),0,+4.3 (sign-off FF),--,--,--,grade_1150_closure.rst
top_1000_r26,psr_top,"final, changed top RTL (working-build sign-off: all but record, levels and exceptions pass)",+34.4 (sign-off),0,+3.4 (sign-off FF),0,0,--,grade_1150_closure.rst
release_d0a4b69,psr_tile psr_top psr_tile_1150 psr_top_1150,"make signoff (1,000 MHz 11 of 11; 1,150 MHz 10 of 11, scan shift stopped on the sourced SDC, passed at 7d5da51 on the same layouts), signoff run --release on four configurations (PASS), make handoff at f877a11 in a second clean clone (both grades' top LEF and bump list equal release 1.2's)",+34.4 (top) / +10.2 (top 1150),0,+3.4 (top FF; flat +4.2) / +3.3 (top 1150 FF; flat +3.3),0,0,--,release_1_4.rst
tile_wide_run1,psr_tile_wide,"final, 45.792 x 77.760 um, pins by name (sign-off: all but record pass)",+27.7 (sign-off),0,+5.6 (sign-off FF),0,0,3560.8,wide_closure.rst
top_wide_run1,psr_top_wide,"placement, pins by name, the speed grades' placement (stall +216.3 ps into tiles 14 and 15)",+65.3 (placed),0,--,not routed,not routed,--,wide_closure.rst
top_wide_run2,psr_top_wide,"final, stall registers between their tiles' stall pins (stall +377.5 ps flat; flat hold -1.4 ps, 53 ends)",+23.7 (flow),0,+5.1 (flow FF),0,--,--,wide_closure.rst
top_wide_run3,psr_top_wide,"final, port padding margin 20 ps (flat hold +2.0 ps)",+41.4 (flow),0,+5.3 (flow FF),--,--,--,wide_closure.rst
top_wide_run4,psr_top_wide,"final, port padding margin 30 ps (flat hold +0.9 ps; dropped)",+40.4 (flow),0,+5.4 (flow FF),--,--,--,wide_closure.rst
top_wide_run5,psr_top_wide,"final, routed hold margin 10 ps (flat hold +3.5 ps, +1.4 ps with sign-off's extraction)",+24.9 (flow),0,+10.0 (flow FF),--,--,--,wide_closure.rst
top_wide_run6,psr_top_wide,"final, routed hold margin 15 ps (22,635 cells; dropped)",+24.5 (flow),0,+15.1 (flow FF),--,--,--,wide_closure.rst
top_wide_run7,psr_top_wide,"final, routed hold margin 12 ps (flat hold +6.8 ps)",+25.6 (flow),0,+12.0 (flow FF),0,--,--,wide_closure.rst
release_2d1573f,psr_tile psr_top psr_tile_1150 psr_top_1150 psr_tile_wide psr_top_wide,"make signoff in a clean clone (6 of 6: three builds 11 of 11 each, wide signed off with --release; make handoff for every build; make release-kept 52 of 52 files equal release 1.4's)",+34.4 (top) / +10.2 (top 1150) / +36.7 (top wide),0,+3.4 / +3.3 / +1.6 (tops FF; flat +4.2 / +3.3 / +3.3),0,0,--,release_1_5.rst
top_1000_r1,psr_top,"final, configuration copy in the RTL, release 1.5's flow (sign-off: goals fail, own cells 20.06 mW; 2,175 input-port hold cells)",+43.4 (sign-off),0,+3.7 (sign-off FF),0,0,--,release_1_6.rst
top_1000_r2,psr_top,"final, setup repair on global routes without buffering moves (sign-off PASS, own cells 18.67 mW; 86 hold cells elsewhere, open)",+27.1 (sign-off),0,+4.5 (sign-off FF),0,0,--,release_1_6.rst
top_1150_r1,psr_top_1150,"final, configuration copy in the RTL, release 1.5's flow (sign-off PASS, 347.74 mW)",+26.9 (sign-off),0,+3.2 (sign-off FF),0,0,--,release_1_6.rst
top_wide_r8,psr_top_wide,"final, configuration copy in the RTL, release 1.5's flow (sign-off PASS, own cells 20.42 mW)",+76.6 (sign-off),0,+10.9 (sign-off FF),0,0,--,release_1_6.rst
release_fe01b01,psr_tile psr_top psr_tile_1150 psr_top_1150 psr_tile_wide psr_top_wide,"make signoff in a clean clone (6 of 6: three builds 11 of 11 each, every top and the wide tile with --release; make handoff for every build; make release-kept 24 of 24 tile files equal release 1.4's)",+27.1 (top) / +26.9 (top 1150) / +76.6 (top wide),0,+4.5 / +3.2 / +10.9 (tops FF; flat +4.5 / +4.8 / +5.6),0,0,--,release_1_6.rst
top_1000_rel15,psr_top,"final, release 1.5 rebuilt at 2d1573f for comparison (2,002 input-port and 57 other hold cells)",--,0,--,0,--,--,release_1_7.rst
top_1000_r3,psr_top,"final, scan chains ordered by clock leaf after the tree (2,207 input-port hold cells, over 2,171; 25 elsewhere)",+31.8 (flow),0,+5.1 (flow FF),0,--,--,release_1_7.rst
top_1000_r4,psr_top,"final, and port budgets from the register nearest the mean on each stage's wires (sign-off PASS, own cells 18.68 mW; 2,048 input-port and 19 other hold cells)",+42.7 (sign-off),0,+2.9 (sign-off FF),0,0,--,release_1_7.rst
release_a5b3070,psr_tile psr_top psr_tile_1150 psr_top_1150 psr_tile_wide psr_top_wide,"make signoff in a clean clone (6 of 6: three builds 11 of 11 each, every top and the wide tile with --release; make handoff for every build; make release-kept 24 of 24 tile files equal release 1.4's)",+42.7 (top) / +26.9 (top 1150) / +76.6 (top wide),0,+2.9 / +3.2 / +10.9 (tops FF; flat +5.3 / +4.8 / +5.6),0,0,--,release_1_7.rst
