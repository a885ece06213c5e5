run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
synthesis_counts,synthesis,,,,,,1223992,44381,synthesis_counts.rst
grid_rail_vias,power grid,,,,,,,,grid_rail_vias.rst
placement_first,placement repair,0.461,0.000,-0.703,0.10,not routed,974531,48382,placement_first.rst
early_constraints,early sign-off,,,,,,,,early_constraints.rst
placement_supplies,placement repair,0.476,0.000,-0.683,0.10,not routed,1012352,49499,placement_supplies.rst
equivalence,equivalence,,,,,,,49499,equivalence.rst
check_floorplan,floorplan check,,,,,,,,check_floorplan.rst
placement_256,placement repair,0.614,0.000,-0.651,0.10,not routed,863785,44781,placement_256.rst
routing_first,routed (flow extraction),1.533,0.000,-0.022,0,0,910470,47788,routing_first.rst
signoff_first,sign-off,0.776,0.000,0.089,0,0,910399,47781,signoff_first.rst
signoff_clean,sign-off from a clean checkout,0.776,0.000,0.089,0,0,910399,47781,signoff_clean.rst
views,hand-off views,,,,,,,,views.rst
eco,post-route ECO (flow extraction),0.367,0.000,0.055,0,0,,,eco.rst
closure,sign-off from a clean checkout,0.681,0.000,0.085,0,0,910223,47762,closure.rst
release,sign-off from a clean checkout (release 1.0),0.627,0.000,0.100,0,0,906278,47645,release.rst
respin_run1,sign-off partial on the first data-flow layout (2c43063),0.526,0.000,0.095,,,901980,46818,respin.rst
respin_run2,placement repair (stopped: register left of the core edge),,,,,,,,respin.rst
respin_run3,sign-off partial with read registers fixed and reset tree (7f48f15),0.571,0.000,0.081,0,,908446,47252,respin.rst
correlation,final stage against sign-off (7f48f15),0.571,0.000,0.081,,,,,correlation.rst
reset_tree,final stage reset report (7f48f15),,,,,,,,reset_tree.rst
release_1_1,sign-off from a clean checkout (release 1.1),0.571,0.000,0.081,0,0,908446,47252,release_1_1.rst
eco1,ECO 1 sign-off from a clean checkout (release 1.2),0.572,0.000,0.081,0,0,908661,47262,eco1.rst
release_1_3_rollin,final stage of the roll-in alone (7ceb5b6),0.482,0.000,0.080,2,,905513,47025,release_1_3.rst
release_1_3,sign-off from a clean checkout (release 1.3),0.305,0.000,0.098,2,0,903910,47063,release_1_3.rst
release_1_4_first,final stage of the first 144 MHz layout (2463ffb),0.045,0.000,0.082,,,,,release_1_4.rst
release_1_4,sign-off at 6.944 ns from a clean checkout (release 1.4),0.171,0.000,0.082,7,0,913683,48051,release_1_4.rst
release_1_4_120,sign-off at 8.333 ns from a clean checkout (release 1.4),0.906,0.000,0.082,7,0,913683,48051,release_1_4.rst
release_1_5_first,final stage of the first layout with 100 spare islands and 400 pF of decap (549ea3f),0.191,0.000,0.077,,,,,release_1_5.rst
release_1_5,sign-off at 6.944 ns from a clean checkout (release 1.5 base),0.270,0.000,0.083,4,0,937212,49656,release_1_5.rst
release_1_5_120,sign-off at 8.333 ns from a clean checkout (release 1.5 base),1.659,0.000,0.083,4,0,937212,49656,release_1_5.rst
release_1_5_eco2,sign-off at 6.944 ns from a clean checkout (release 1.5 ECO 2),0.270,0.000,0.083,,0,937212,49656,release_1_5.rst
release_1_5_eco2_120,sign-off at 8.333 ns from a clean checkout (release 1.5 ECO 2),1.659,0.000,0.083,,0,937212,49656,release_1_5.rst
release_1_6,sign-off at 6.944 ns from a clean checkout (release 1.6 base),0.161,0.000,0.078,25,0,947677,50490,release_1_6.rst
release_1_6_120,sign-off at 8.333 ns from a clean checkout (release 1.6 base),1.550,0.000,0.078,25,0,947677,50490,release_1_6.rst
release_1_6_eco2,sign-off at 6.944 ns from a clean checkout (release 1.6 ECO 2),0.161,0.000,0.078,,0,947677,50490,release_1_6.rst
release_1_6_eco2_120,sign-off at 8.333 ns from a clean checkout (release 1.6 ECO 2),1.550,0.000,0.078,,0,947677,50490,release_1_6.rst
line_pairs_before,flow to GDS at 6.944 ns on 8d691b1 (release 1.7 base before the paired columns),0.160,0.000,0.064,14,0,,,line_pairs.rst
line_pairs,flow to GDS at 6.944 ns with each line's tail beside its head (release 1.7 base),0.196,0.000,0.077,0,0,,,line_pairs.rst
placement_512,placement repair (512 points),-0.143,-0.143,-0.656,0.10,not routed,1073002,54172,placement_512.rst
layout_512_placed,placement repair with ideal clocks (512 points),0.810,0.000,-0.272,,not routed,,,layout_512.rst
layout_512_clock_tree,clock tree with estimated wires (512 points),0.618,0.000,0.100,,not routed,,,layout_512.rst
layout_512_global_route,global route (512 points),0.849,0.000,0.101,1,not routed,,,layout_512.rst
layout_512,sign-off groups at 8.333 ns on the routed layout (512 points),0.398,0.000,0.022,0,0,1119581,57069,layout_512.rst
release_1_7,sign-off at 6.944 ns from a clean checkout (release 1.7 base),0.192,0.000,0.079,0,0,943530,50499,release_1_7.rst
release_1_7_120,sign-off at 8.333 ns from a clean checkout (release 1.7 base),1.581,0.000,0.079,0,0,943530,50499,release_1_7.rst
release_1_7_p512,sign-off at 8.333 ns from a clean checkout (release 1.7 derivative),0.398,0.000,0.022,0,0,1119581,57069,release_1_7.rst
release_1_8_limit_on_1_7,sign-off electrical on release 1.7's layouts at the 0.7 ns limit (base; 740 pins over),,,,,,,,release_1_8.rst
release_1_8_kept_repairs,global placement with the timing aim and the placer's repairs kept (base; stopped on 676 reset roots),,,,,not routed,,,release_1_8.rst
release_1_8_routability,global placement with the routability aim added (base; placement unchanged),0.434,0.000,0.101,4,not routed,,,release_1_8.rst
release_1_8_routability_p512,global placement with the routability aim added (512 points; placement unchanged),0.689,0.000,0.101,6,not routed,,,release_1_8.rst
release_1_8_no_padding_p512,global route without the FFT cone padding (512 points),0.507,0.000,0.101,23,not routed,,,release_1_8.rst
release_1_8_no_trunk_rule,routed without the clock trunk rule (base; overflow of the first global route),0.355,0.000,0.102,4,0,,48799,release_1_8.rst
release_1_8_trunk_rule,routed with the clock trunk rule (base; overflow of the first global route),0.388,0.000,0.101,3,0,,48799,release_1_8.rst
release_1_8_no_trunk_rule_p512,routed without the clock trunk rule (512 points; overflow of the first global route),0.750,0.000,0.100,3,0,,55121,release_1_8.rst
release_1_8_trunk_rule_p512,routed with the clock trunk rule (512 points; overflow of the first global route),0.717,0.000,0.100,15,0,,55121,release_1_8.rst
release_1_8_skip_io,routed with -skip_io as in release 1.7 and every other change of release 1.8 (base; flow's final setup at 6.944 ns),0.159,0.000,0.044,8,0,910134,49009,release_1_8.rst
release_1_8_skip_io_p512,routed with -skip_io as in release 1.7 and every other change of release 1.8 (512 points; flow's final setup at 8.333 ns),0.591,0.000,0.017,6,0,1083092,55436,release_1_8.rst
release_1_8_forced_eco,post-route ECO with a setup margin of 0.6 ns on the trunk rule (base; 173 nets rerouted),0.369,0.000,0.048,,0,,,release_1_8.rst
release_1_8,sign-off at 6.944 ns from a clean checkout (release 1.8 base),0.250,0.000,0.035,0,0,952208,51366,release_1_8.rst
release_1_8_120,sign-off at 8.333 ns from a clean checkout (release 1.8 base),1.639,0.000,0.035,0,0,952208,51366,release_1_8.rst
release_1_8_p512,sign-off at 8.333 ns from a clean checkout (release 1.8 derivative),0.370,0.000,0.036,0,0,1135016,58342,release_1_8.rst
release_1_9,sign-off at 6.944 ns from a clean checkout (release 1.9 base),0.341,0.000,0.052,0,0,956862,51483,release_1_9.rst
release_1_9_120,sign-off at 8.333 ns from a clean checkout (release 1.9 base),1.593,0.000,0.052,0,0,956862,51483,release_1_9.rst
release_1_9_p512,sign-off at 8.333 ns from a clean checkout (release 1.9 derivative),0.710,0.000,0.021,0,0,1134520,58438,release_1_9.rst
