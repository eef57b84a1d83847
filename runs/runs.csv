run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
bank_base,l1d_bank,place,-70.85,-681.58,-6.76,23065,,2659,21205,e9d6154,first floorplan; -276.76 ps at global route; l1d_bank_groute_base
bank_check_sram,l1d_bank,place,-130.48,-9953.80,-6.83,22905,,2674,21498,e9d6154,south check-bit SRAMs below the band; dropped; l1d_bank_groute_check_sram
bank_flip,l1d_bank,place,-91.89,-5849.99,-6.13,7227,,2668,21113,e9d6154,south row flipped; l1d_bank_groute_flip
bank_flip_pins,l1d_bank,place,-92.02,-1365.48,-8.39,546,,2659,21226,e9d6154,flipped and west pin order; l1d_bank_groute_pins
bank_flip_pins_east,l1d_bank,place,-43.09,-223.80,-8.66,522,,2659,21141,e9d6154,flipped and both pin orders; l1d_bank_groute_pins
bank_pins_upright,l1d_bank,place,-67.26,-225.64,-8.61,7015,,2654,21016,e9d6154,both pin orders without the flip; l1d_bank_groute_pins
bank_place_repair,l1d_bank,place,17.39,0,-8.60,334,,2662,21141,e9d6154,setup repair at placement; -80.66 ps at global route; l1d_bank_place_repair
bank_cts_leaf,l1d_bank,cts,-33.74,-85.25,-136.01,,,,,e9d6154,SRAM clock pins on register leaves; hold repair out of buffers; l1d_bank_cts
bank_cts_stock,l1d_bank,cts,-134.69,-178109.04,2.11,,,,,e9d6154,stock macro tree 178 ps skew; l1d_bank_cts
bank_cts_buffer,l1d_bank,cts,-5.10,-7.67,10.04,,,,,e9d6154,a buffer per SRAM from the level above the leaves; l1d_bank_cts
bank_route_access,l1d_bank,groute,,,,,,,,e9d6154,DRT-0073 on 2084 pins of the flipped SRAMs; l1d_bank_route_access
bank_final,l1d_bank,place,5.19,0,11.84,275,,2700,21043,e9d6154,flipped SRAMs half a pitch up; -68.47 ps at global route; l1d_bank_route
bank_final,l1d_bank,cts,-0.53,-0.96,10.00,,,2729,21165,e9d6154,1132 hold buffers; l1d_bank_route
bank_final,l1d_bank,groute,-88.96,-1189.61,,178,,3056,25122,e9d6154,overflow before the stage's repair; l1d_bank_route
bank_final,l1d_bank,route,-67.97,-277.06,0.85,,60,3056,25122,e9d6154,35 M6 shorts at flipped SRAM pin edges; extraction with faults; l1d_bank_route
bank_edge_block_deep,l1d_bank,groute,,,,472,,,,350ba9b,M5 blocked 3 to 3.5 um inside the SRAM pin edges; GRT-0116; l1d_bank_route_shorts
bank_castout_move,l1d_bank,cts,-5.64,-8.85,10.00,311,,,,350ba9b,castout gates onto their registers; congested gcells in a plain route; dropped; l1d_bank_route_shorts
bank_edge_block,l1d_bank,groute,,,,272,,,,350ba9b,M5 blocked 0.6 um inside the pin edges; congested gcells in a plain route against 285; l1d_bank_route_shorts
tag_w50_north,l1d_tag,place,5.16,0,-0.28,24648,,4654,35134,c36c39d,die 50.760 with requests in the north channel; -356.68 ps at global route; l1d_tag_groute_width
tag_w53_north,l1d_tag,place,-3.77,-4.40,2.88,8828,,4650,35201,c36c39d,die 53.460 with requests in the north channel; l1d_tag_groute_width
tag_w56_north,l1d_tag,place,-65.84,-1978.87,-3.45,1907,,4491,33288,c36c39d,die 56.160 with requests in the north channel; l1d_tag_groute_width
tag_w57_north,l1d_tag,place,-91.19,-5394.53,3.85,52,,4575,34408,c36c39d,die 57.240 with requests in the north channel; l1d_tag_groute_width
tag_w58_north,l1d_tag,place,-104.74,-6511.70,5.34,9,,4548,34108,c36c39d,die 58.320 with requests in the north channel; arbiter placed north; l1d_tag_groute_width
tag_w57_middle,l1d_tag,place,-24.64,-357.55,5.32,173,,4588,34328,c36c39d,die 57.240 with requests beside the middle; l1d_tag_groute_width
tag_w58_middle,l1d_tag,place,-31.50,-387.07,5.22,96,,4577,34307,c36c39d,die 58.320 with requests beside the middle; taken; -194.43 ps at global route; l1d_tag_groute_width
tag_w59_middle,l1d_tag,place,-34.82,-597.54,5.07,9,,4578,34321,c36c39d,die 59.400 with requests beside the middle; l1d_tag_groute_width
top_perbank,l1d,place,77.97,0,-6.77,118465,,4500,32973,c36c39d,per-bank buses and tag 58.320; forwarding tracks reserved; -117.62 ps at global route; l1d_groute_perbank
top_perbank_strip33,l1d,place,45.48,0,,15063,,,,c36c39d,west strip 33.480 trial; aspect 1.49; -77.63 ps at global route; l1d_groute_perbank
top_first,l1d,place,-3274,-441139,,274326,,,,e9d6154,shared reload and castout trunks along the vertical channel; l1d_groute_first
synth_first,all,synth,,,,,,,14822/21442/15052,6729785,first synthesis; castout depth 1 nearest the estimate; synth_first
bank_edge_block_flow,l1d_bank,groute,-85.46,-5149.11,10.20,318,,3110.7,25483,ce33458,M5 blocked 0.6 um inside the data SRAM pin edges; overflow before the stage's repair; 2478 hold buffers; l1d_bank_final
bank_edge_block_flow,l1d_bank,route,-104.40,-842.74,2.38,,1,3110.7,25483,ce33458,1 M6 short at x 63.40 y 0.26 by u_sub0.u_data3; detailed route 37 min; database lost to a restart on new constraints; l1d_bank_final
tag_final_rtl,l1d_tag,place,-18.24,-234.39,,21,,,23474,02aec18,ln_fill_done; -312.90 ps at global route on rl3_data; tag_top_final_rtl
top_final_rtl,l1d,place,2.50,0,-6.75,114407,,,15877,02aec18,tag with ln_fill_done; -102.69 ps at global route on rst_n recovery; tag_top_final_rtl
bank_edge_block_flow,l1d_bank,eco,-102.05,-41760.08,11.33,,50,,,7ef470d,repair then reroute of 5475 nets: -5.19 ps by estimate before rerouting; 50 faults left so extraction is unreliable and the finish stage stopped (RCX-0577); l1d_bank_final
bank_eco_faults_only,l1d_bank,eco,-98.26,,2.38,,1,,,7ef470d,scratch trial: the two nets of the routed short taken off and routed again without repair; one M6 short left at x 63.35 y 0.70; l1d_bank_final
bank_edge_block_rerun,l1d_bank,route,-104.40,-842.74,2.38,,1,3110.7,25483,7ef470d,whole flow again after the constraints changed; same route and the same M6 short; l1d_bank_final
bank_taller,l1d_bank,route,8.61,0,10.40,413,0,3053,45866,1903c3d,die 100.440 with the south data row two rows up; sign-off slack +13.5 ps setup +9.7 ps hold; l1d_bank_routed
tag_sram_west,l1d_tag,route,,,,45,113,,,c38deb1,SRAM column west; detailed route stalled at 113 to 293 faults at the SRAM pin edge; stopped; l1d_tag_routed
tag_sram_east,l1d_tag,route,-1.98,,12.59,11,6,,,c38deb1,SRAM column east and grants with the hop's budget; six M4 faults at stacked SRAMs; l1d_tag_routed
tag_stacks_apart,l1d_tag,route,-3.97,,12.36,1502,0,5121,116113,c8a3ea9,stacked SRAMs two rows apart; utilization 25.1%; l1d_tag_routed
top_strip33,l1d,groute,,,,64257,,,,e89a72f,west strip 33.480 and margins 13.770 with both forwarding reservations; l1d_groute_strip
top_channel_soft,l1d,groute,,,,72865,,,,e89a72f,soft placement blockages over the channels; l1d_groute_strip
top_store_south,l1d,groute,,,,15820,,,,e89a72f,store pins in the south quarter; l1d_groute_strip
top_result_pairs,l1d,groute,-602.70,-7444.55,,14243,,,,c8a3ea9,bank results joined in kept pairs; -663 ps at placement on the store-order compare; l1d_groute_strip
top_fence_strip,l1d,groute,,,,481476,,,,c38deb1,fence of every top cell in the west strip; dropped; l1d_groute_strip
top_fence_ports,l1d,groute,,,,577460,,,,c8a3ea9,fence of the load and store ports' registers in the west strip; dropped; l1d_groute_strip
bank_m6_pairs,l1d_bank,route,7.74,0,9.87,726,0,2964,45553,34be6a0,every second M6 pair over the SRAM columns; IR 1.10% VDD 0.99% VSS in the scratch trial; l1d_bank_routed
tag_m6_pairs,l1d_tag,route,-23.55,,11.26,2162,0,5131,116409,34be6a0,every second M6 pair over the SRAM column; IR 0.49% VDD 0.51% VSS at sign-off, whose slack check passed; l1d_tag_routed
top_abs,l1d,groute,-439.54,-4370.31,-6.68,10948,,,,08fdc6e,present partitions' abstracts; load ports' request logic spread into the vertical channel; l1d_groute_vchan
top_vchan,l1d,groute,-88.52,-784.40,-6.63,490,,,,08fdc6e,soft placement blockage over the vertical channel; false path from the tag partition's reset to fill_ready and co_valid; l1d_groute_vchan
top_grt_repair_xtalk,l1d,groute,,,,4896984,,,,8638bad,"repair on global routes with crosstalk cures: 128,120 buffers; stopped; l1d_route_first"
top_skip_repair,l1d,route,-49.19,-353.18,0.13,385,0,,,8638bad,"no repair on global routes; ECO with crosstalk cures rerouted 30,019 nets, stopped; l1d_route_first"
top_quiet,l1d,route,-77.91,-909.69,-5.81,9,205,,,9860faa,"crosstalk cures off; ECO +1.54/+6.63 ps with 2,381 hold buffers and 205 router faults; l1d_route_first"
top_grt_repair,l1d,groute,,,,16076,,,,9860faa,"repair on global routes, crosstalk cures off: 4,648 hold buffers on the tag partition's fill inputs; GRT-0232; l1d_route_first"
bank_check_grid,l1d_bank,route,3.47,0,10.57,1131,0,3120,47124,08fdc6e,grid of the next commit on this base; two M5 pairs over each check-bit SRAM; IR 0.61% VDD 0.56% VSS at sign-off; ECO after -9.80 ps at routing; utilization 52.3%; l1d_bank_ir
tag_port_buffers,l1d_tag,route,-10.69,,6.44,1745,0,,116912,2157950,"fill and castout hold paid inside, port buffers kept; SIGNOFF PASS with setup +0.77 ps and hold +7.9 ps; l1d_tag_ports"
top_routed,l1d,route,-7.64,-7.64,5.05,64,0,,174104,2157950,first top to GDS and whole sign-off: electrical slew at 109 pins and hold -1.2 ps at 2 endpoints; flat skew 105.8 ps; l1d_routed
tag_narrow,l1d_tag,groute,,,,173963,,,,d60a790,"die 38.286 um wide, the utilization target's outline; stopped after 7 rip-up passes with 20,595 edges short of tracks; l1d_tag_narrow"
top_balanced,l1d,route,17.90,,6.86,50,0,,174808,78d2f84,"branch balance on the routed tree, nominal views, partition outputs at their pins; sign-off slack +29.0/+6.9 ps and electrical pass; flat skew 84.0 ps; l1d_balanced"
bank_port_drivers,l1d_bank,route,3.14,,10.74,884,0,3074,45883,78d2f84,"8 outputs driven beside their pins; SIGNOFF PASS, setup +5.2 ps, hold +10.4 ps; l1d_balanced"
tag_port_drivers,l1d_tag,route,8.97,,1.41,1400,0,5487,119732,78d2f84,"1,051 outputs driven beside their pins; sign-off hold -0.98 ps at fill_last; l1d_balanced"
tag_narrow_base,l1d_tag,groute,40.96,0.00,-34.77,147895,,,,2fc091f,"39.312 x 434.160 um, present RTL; 18,844 gcell edges short after six passes; l1d_tag_outline"
tag_narrow_region,l1d_tag,groute,-34.94,-34.94,-25.26,248662,,,,2fc091f,"castout pairs and reload copies in placement regions, which close their rows to other cells; l1d_tag_outline"
tag_narrow_pairs,l1d_tag,groute,28.66,0.00,-34.85,112594,,,,2fc091f,"castout pairs; 327 edges short; after the tree 2,936 short, GRT-0116; l1d_tag_outline"
tag_short,l1d_tag,route,-160.50,-35343.87,-1.28,21121,0,,,2fc091f,"49.464 x 345.060 um with pairs, end banks' pins on the north and south edges; control at the south end; l1d_tag_outline"
tag_short_requests,l1d_tag,route,-107.68,-23889.91,5.24,20014,0,,,2fc091f,"requests facing bank 3; l1d_tag_outline"
tag_short_store,l1d_tag,groute,,,,40271,,,,2fc091f,"store requests facing bank 3, reload poison per half; global route after the tree stopped 12 edges short; l1d_tag_outline"
tag_short_ports,l1d_tag,route,-2.87,-2.87,2.26,14169,0,,,2fc091f,"fill and castout pins 85 um above the middle, requests facing bank 2; kept; l1d_tag_outline"
bank_outline,l1d_bank,route,6.51,,10.27,,0,2991,22646,a70e264,"195.426 x 100.440 um; castout-read and error outputs due at 350 ps; SIGNOFF PASS, IR 0.61%, utilization 49.7%; l1d_closure"
tag_outline,l1d_tag,route,11.51,,12.22,,0,5301,38007,a70e264,"49.464 x 345.060 um; line events facing bank 2; SIGNOFF PASS, IR 0.40%, utilization 43.0%; l1d_closure"
top_outline,l1d,route,4.95,,13.92,3,0,,,a70e264,"300.078 x 463.860 um; keep-outs beside the column's ends and east of the tag partition; flow's ECO figures; flat skew 78.0 ps, flat hold +10.9 ps; l1d_closure"
top_ir_m7,l1d,route,-12.12,,6.86,3,,,,a70e264,"trial: the top's M7 straps at 5.4 um; IR 1.93% and 2.06% (was 2.87% and 2.99%), setup after the ECO -12.12 ps; not taken; l1d_closure"
top_grid_m8,l1d,route,-1.07,,9.19,,0,,,8ec40fe,"M8 straps every 5.4 um, M9 every 10.8 um; IR 1.54% / 1.44% by the router's analysis with the partitions' power; flow's ECO figures; sign-off slack passed; l1d_ir_grid"
tag_final_shared,l1d_tag_final,groute,,,,59167,,,27015,1c0bff6,"final netlist with one set of reload entries, base settings; cut at y = 291.8 um 1,909 nets over 1,506 tracks; l1d_tag_final_route"
tag_final_reserve,l1d_tag_final,groute,,,,31201,,,27015,1c0bff6,"M3 and M5 reserve 0.15; cut 1,922 over 1,659; l1d_tag_final_route"
tag_final_dense,l1d_tag_final,groute,,,,34343,,,27015,1c0bff6,"and placement density 0.75; cut 1,945 over 1,659; dropped; l1d_tag_final_route"
tag_final_north,l1d_tag_final,groute,,,,8642,,,27015,1c0bff6,"soft blockage north of port 0's forwarding pins; the cut moved to y = 227.4 um, 1,833 over 1,665; kept; l1d_tag_final_route"
tag_final_split,l1d_tag_final,route,-4.49,-4.86,15.04,9,0,,27458,,"entries kept once for each half of the column, reload copies read from their entries; routed; 682 pins moved in their spans; l1d_tag_final_route"
tag_final_pins,l1d_tag_final,route,2.45,,14.93,,0,,27458,,"every signal pin copied from the base layout; 4,538 of 4,538 pins and 8 of 8 SRAMs kept; l1d_tag_final_route"
top_final_trim,l1d_final,route,16.14,,-1.11,,0,,17401,dbc7345,"final top, base pins; hold buffers out on 24 ends from ln_ready; sign-off slack passes; flat skew 154.0 ps, flat hold -1.1 ps; port skew 81 ps at sign-off; l1d_final"
top_final_clock,l1d_final,route,18.13,,15.61,,0,,17401,,"21 delay cells on nine early leaves of port registers, hold repair; flat skew 99.4 ps, flat setup +7.3 ps, flat hold +10.9 ps; l1d_final"
top_trim,l1d,route,22.78,,13.65,,0,,17371,e5cf6de,"setup step after the ECO with 50 ps more uncertainty at every partition input (-27.22 ps with it); 11 cells resized, 253 hold buffers; flat setup -37.5 to +2.6 ps, flat hold +32.8 / +10.9 ps, skew 91.1 ps; l1d_flat_setup"
bank_trim,l1d_bank,route,-7.52,,13.94,,0,2963,14743,a40371a,"separate error reports (40 outputs); setup step after the ECO routes a detoured slew-buffer net again: flow setup -73.7 to -7.5 ps; SIGNOFF PASS +6.1 / +12.2 ps; l1d_repairs"
tag_slew,l1d_tag,route,4.60,,14.40,,0,,24682,8d28b54,"slew step after the ECO, 8 cells resized and 7 buffers, hold repaired only below the ECO's result; SIGNOFF PASS +3.7 / +13.4 ps; l1d_repairs"
top_budgets,l1d,route,8.49,,13.11,,0,,17482,8d28b54,"port budgets read again on the extracted layout, setup and hold repaired twice; figures with the partitions' views; flat setup -6.3 ps at fill_last, flat hold +13.1 ps; l1d_repairs"
margin_all,l1d_bank,route,-93.10,,,,52,,14743,c681bbe,"flow-mode setup margin on every bank input (40 ps); 16 route violations after the ECO, extraction stopped (RCX-0577); dropped; l1d_flat_margin"
tag_margin_all,l1d_tag,route,-71.00,,,,0,,,4e34d55,"flow-mode setup margin on every tag input; slew step rerouted rl1_data[205] (531.8 ps slew); flat setup +15.0 ps, flat hold +0.6 ps; dropped; l1d_flat_margin"
tag_fill_margin,l1d_tag,route,0.71,,11.86,,0,,,df0a876,"36 ps flow-mode margin on fill and castout inputs alone; flat setup +15.3 ps; SIGNOFF FAIL on one slew 0.348 ns; l1d_flat_margin"
tag_slew_rounds,l1d_tag,route,17.53,,11.94,,0,5416,24718,12cafbc,"slew step repeated up to three rounds; make signoff from a clean checkout: SIGNOFF PASS +17.5 / +11.9 ps; base flat setup +5.6 ps, flat hold -0.3 ps (st_data[52]); l1d_flat_margin"
top_on_tag_margin,l1d,route,6.78,,12.33,,0,6245,17477,12cafbc,"base top laid out again on the new tag views; SIGNOFF PASS +6.8 / +12.3 ps; l1d_flat_margin"
final_top_on_tag_margin,l1d_final,route,30.70,,-1.15,,0,5592,17484,12cafbc,"final top laid out again on the new final tag views; SIGNOFF FAIL: hold -1.1 ps (st_be[11]), slew 0.354 ns (u_tag/rl3_data[172]); flat setup -2.4 ps into bank 3; l1d_flat_margin"
tag_final_port_slew_first,l1d_tag_final,route,-0.24,,15.05,,0,,27482,,"slew step of its own with the output ports held to 0.32 ns; 0 slew violations, setup -0.24 ps at rl3_data[146] behind a new slew buffer (flow); setup repair added; l1d_top_trim"
tag_final_port_slew,l1d_tag_final,route,19.63,,8.51,,0,5932,27482,b7f388f,"setup repaired in each slew round, two rounds (flow +5.22 / +15.05 ps); SIGNOFF PASS +19.6 / +8.5 ps; utilization 48.0%; l1d_top_trim"
top_input_hold,l1d,route,6.70,,12.44,,0,6277,17477,189661e,"core inputs 13 ps early for the trim step's hold repair; SIGNOFF PASS +6.7 / +12.4 ps; flat setup +7.5 ps, flat hold +9.6 ps (was -0.3); l1d_top_trim"
final_top_trim_first,l1d_final,route,0.44,,15.09,,0,,17484,,"final top's trim with budgets read again, core inputs' hold margin, partitions' setup margin and slew rounds, on the final tag views of 12cafbc: 8 slew violations at u_tag/rl3_data pins left after three rounds (flow, with the 50 ps partition margin); l1d_top_trim"
final_top_trim,l1d_final,route,23.31,,12.44,,0,5245,17484,681e76e,"the same on the new final tag views, no slew violation (flow +1.09 / +13.33 ps with the margins); SIGNOFF PASS +23.3 / +12.4 ps; flat setup +11.7 ps, flat hold +4.1 ps; l1d_top_trim"
