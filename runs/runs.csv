run,level,stage,wns_ns,tns_ns,hold_ns,gr_overflow,drc_count,core_area_um2,cells,commit,record
ch01_ks_noscan,mrc_channel,place,1.079,0.000,-0.519,n/a,n/a,1048415,28309,uncommitted,flow_02_scan_in_placement.rst
ch02_ks_scan_open,mrc_channel,place,0.942,0.000,-0.461,n/a,n/a,1048415,29030,uncommitted,flow_02_scan_in_placement.rst
ch03_bk_chains,mrc_channel,place,-2.742,-19.013,-0.422,n/a,n/a,1127577,26131,uncommitted,flow_02_scan_in_placement.rst
ch04_bk_port_budgets,mrc_channel,place,0.223,0.000,-0.420,0,n/a,1127577,26143,uncommitted,flow_03_carry_architecture.rst
top01_first,mrc_top,place,-1.907,-1621.881,-0.678,n/a,n/a,2745913,61034,uncommitted,flow_04_top_placement.rst
ch05_read_registers,mrc_channel,place,0.120,0.000,-0.423,5,n/a,1127577,26130,uncommitted,flow_04_top_placement.rst
top02_read_registers,mrc_top,place,-0.094,-0.094,-0.662,0,n/a,2760519,62417,uncommitted,flow_04_top_placement.rst
top03_channel_straps,mrc_top,place,-0.274,-0.534,-0.629,n/a,n/a,2760519,63597,uncommitted,flow_04_top_placement.rst
ch06_ties_counted,mrc_channel,place,0.266,0.000,-0.421,117,n/a,1132186,26067,uncommitted,flow_04_top_placement.rst
top04_ties_counted,mrc_top,place,0.004,0.000,-0.664,0,n/a,2832206,60830,uncommitted,flow_04_top_placement.rst
ch07_wide_register_channel,mrc_channel,place,0.300,0.000,-0.397,0,n/a,1132186,26085,uncommitted,flow_06_register_channel.rst
top05_wide_register_channel,mrc_top,place,0.024,0.000,-0.661,0,n/a,2832206,60844,uncommitted,flow_06_register_channel.rst
be01_grt_flow_reserves,mrc_channel,grt,n/a,n/a,n/a,61,n/a,1127577,n/a,uncommitted,backend_01_channel_tree_and_route.rst
be02_grt_trunk_registers,mrc_channel,grt,-0.005,-0.005,0.056,0,n/a,1127577,27194,uncommitted,backend_01_channel_tree_and_route.rst
be03_grt_leaves_split,mrc_channel,grt,0.020,0.000,0.121,0,n/a,1127577,27266,uncommitted,backend_01_channel_tree_and_route.rst
be04_route_hold_margin,mrc_channel,route,0.605,0.000,-0.001,0,n/a,1127577,n/a,uncommitted,backend_02_channel_routed.rst
be05_route_first_signoff,mrc_channel,route,0.594,0.000,0.017,0,162,1127577,n/a,uncommitted,backend_02_channel_routed.rst
be06_route_slew_margin,mrc_channel,route,0.715,0.000,-0.041,0,n/a,1127577,n/a,uncommitted,backend_02_channel_routed.rst
be07_route_memory_hold,mrc_channel,route,0.715,0.000,0.093,0,162,1127577,27268,uncommitted,backend_02_channel_routed.rst
be08_route_wide_channel,mrc_channel,route,0.586,0.000,0.067,0,162,1132186,27293,uncommitted,backend_02_channel_routed.rst
top06_routed_views,mrc_top,place,0.093,0.000,-0.659,n/a,n/a,2832206,60949,uncommitted,top_01_tree_and_route.rst
top06_routed_views,mrc_top,cts,0.075,0.000,0.055,n/a,n/a,2832206,63239,uncommitted,top_01_tree_and_route.rst
top07_final_views,mrc_top,place,0.059,0.000,-0.671,n/a,n/a,2832206,60847,uncommitted,top_01_tree_and_route.rst
top07_final_views,mrc_top,grt,0.018,0.000,0.121,0,n/a,2832206,64356,uncommitted,top_01_tree_and_route.rst
top08_pin_buffers,mrc_top,grt,0.063,0.000,0.121,0,n/a,2832206,64401,uncommitted,top_01_tree_and_route.rst
be09_row_halo,mrc_channel,route,0.421,0.000,0.080,0,0,1132186,27281,482790b,backend_03_row_ends_and_rails.rst
be10_rail_clearance,mrc_channel,route,0.688,0.000,0.048,0,0,1132186,27213,uncommitted,backend_03_row_ends_and_rails.rst
top08_pin_buffers,mrc_top,route,n/a,n/a,n/a,0,0,2832206,n/a,uncommitted,top_01_tree_and_route.rst
be11_trunk_fanout,mrc_channel,route,0.641,0.000,0.085,0,0,1132186,27335,909cbee,signoff_mrc_channel.rst
top09_final_views,mrc_top,place,0.098,0.000,-0.662,n/a,n/a,2832206,60870,uncommitted,top_01_tree_and_route.rst
top09_final_views,mrc_top,grt,0.013,0.000,0.120,0,n/a,2832206,64383,uncommitted,top_01_tree_and_route.rst
top09_final_views,mrc_top,route,0.311,0.000,0.048,0,0,2832206,64406,uncommitted,top_01_tree_and_route.rst
top10_signoff_fixes,mrc_top,place,0.038,0.000,-0.663,n/a,n/a,2832206,60953,uncommitted,top_01_tree_and_route.rst
top10_signoff_fixes,mrc_top,grt,0.014,0.000,0.127,0,n/a,2832206,64454,uncommitted,top_01_tree_and_route.rst
top10_signoff_fixes,mrc_top,route,0.134,0.000,0.069,0,0,2832206,64457,uncommitted,top_01_tree_and_route.rst
top10_signoff_fixes,mrc_top,route,0.134,0.000,0.069,0,0,2832206,64457,3177d60,signoff_mrc_top.rst
top11_slew_margin,mrc_top,route,0.211,0.000,0.069,0,0,2832206,64698,3177d60,top_01_tree_and_route.rst
be12_trunk_drawn,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,27341,uncommitted,backend_04_trunk_drawn.rst
be13_trunk_repeat,mrc_channel,route,n/a,n/a,n/a,0,0,1132186,27341,0980add,backend_04_trunk_drawn.rst
top12_trunk_drawn,mrc_top,grt,-0.046,-0.046,0.120,0,n/a,2832206,64482,4253ebf,top_02_trunk_and_memory_rows.rst
top12_trunk_drawn,mrc_top,route,0.161,0.000,0.058,0,0,2832206,n/a,4253ebf,top_02_trunk_and_memory_rows.rst
top13_drop_columns,mrc_top,route,n/a,n/a,n/a,0,2,2832206,n/a,76506e3,top_02_trunk_and_memory_rows.rst
be14_trunk_repeat,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,27341,d26ce63,top_03_closing_stage.rst
top14_eco_closing,mrc_top,grt,-0.046,-0.046,0.120,0,n/a,2832206,64482,d26ce63,top_03_closing_stage.rst
top14_eco_closing,mrc_top,route,0.161,0.000,0.059,0,0,2832206,n/a,d26ce63,top_03_closing_stage.rst
release_1_0,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,27341,dddf01a,release_1_0.rst
release_1_0,mrc_top,route,0.161,0.000,0.059,0,0,2832206,n/a,dddf01a,release_1_0.rst
hand01_rebuild,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,n/a,uncommitted,handoff_01_views_and_antenna.rst
hand01_rebuild,mrc_top,route,0.206,0.000,0.044,0,0,2832206,n/a,uncommitted,handoff_01_views_and_antenna.rst
release_1_0_1,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,n/a,250fd3f,release_1_0_1.rst
release_1_0_1,mrc_top,route,0.206,0.000,0.044,0,0,2832206,n/a,250fd3f,release_1_0_1.rst
hand02,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,n/a,659199b,handoff_02_views_and_top.rst
hand02,mrc_top,route,0.380,0.000,0.000,0,30,2832206,n/a,659199b,handoff_02_views_and_top.rst
hand03,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,n/a,7b04f49,release_1_0_2.rst
hand03,mrc_top,route,0.380,0.000,0.000,0,n/a,2832206,n/a,7b04f49,release_1_0_2.rst
release_1_0_2,mrc_channel,route,0.647,0.000,0.085,0,0,1132186,n/a,5d4f6f2,release_1_0_2.rst
release_1_0_2,mrc_top,route,0.415,0.000,0.006,0,0,2832206,n/a,5d4f6f2,release_1_0_2.rst
repeat01,mrc_channel,route,0.680,0.000,0.067,0,0,1132186,n/a,976355d,flow_07_repeatable_placement.rst
repeat01,mrc_top,route,0.256,0.000,0.002,0,0,2832206,n/a,976355d,flow_07_repeatable_placement.rst
repeat03,mrc_top,route,0.256,0.000,0.020,n/a,n/a,2832206,n/a,bb45d46,flow_07_repeatable_placement.rst
entry01,mrc_channel,route,0.607,0.000,0.089,n/a,n/a,1132186,n/a,b8351f2,flow_07_repeatable_placement.rst
release_1_0_3,mrc_channel,route,0.680,0.000,0.067,0,0,1132186,n/a,5b4c28b,release_1_0_3.rst
release_1_0_3,mrc_top,route,0.256,0.000,0.020,0,0,2832206,n/a,5b4c28b,release_1_0_3.rst
entry02,mrc_channel,route,0.607,0.000,0.089,n/a,n/a,1132186,n/a,b8351f2,handoff_03_view_check.rst
entry02,mrc_top,route,0.473,0.000,0.035,n/a,n/a,2832206,n/a,b8351f2,handoff_03_view_check.rst
release_1_0_4,mrc_channel,route,0.607,0.000,0.089,0,0,1132186,n/a,30cc8a8,release_1_0_4.rst
release_1_0_4,mrc_top,route,0.473,0.000,0.035,0,0,2832206,n/a,30cc8a8,release_1_0_4.rst
gate01,mrc_channel,route,0.583,0.000,0.067,0,0,1050610,n/a,1538990,gating_01_layouts.rst
gate02,mrc_channel,route,0.614,0.000,0.077,0,0,1045022,15775,86fec96,gating_01_layouts.rst
gate02,mrc_top,route,0.068,0.000,-0.029,0,0,2649877,35381,86fec96,gating_01_layouts.rst
gate03,mrc_channel,route,0.707,0.000,0.064,0,0,1047199,15775,d0249b5,gating_02_candidate_build.rst
gate03,mrc_top,route,0.046,0.000,0.021,0,0,2677692,37474,d0249b5,gating_02_candidate_build.rst
mend01,mrc_channel,route,0.672,0.000,0.073,0,0,1076774,16622,600377d,mends_01_short_epochs.rst
mend01,mrc_top,route,0.139,0.000,0.062,0,0,2677020,37488,600377d,mends_01_short_epochs.rst
release_1_1,mrc_channel,route,0.672,0.000,0.073,0,0,1076774,n/a,9fedd0f,release_1_1.rst
release_1_1,mrc_top,route,0.139,0.000,0.062,0,0,2677020,n/a,9fedd0f,release_1_1.rst
mend02_first,mrc_top,global_route,n/a,n/a,n/a,431,n/a,2690592,37356,13a4043,mends_02_frame_index.rst
mend02,mrc_channel,route,0.624,0.000,0.047,0,0,1075580,16690,13a4043,mends_02_frame_index.rst
mend02,mrc_top,route,0.113,0.000,0.053,0,0,2690592,37356,f5796f7,mends_02_frame_index.rst
mend02_signoff,mrc_channel,route,0.624,0.000,0.047,0,0,1075580,16690,4a9e43c,mends_02_frame_index.rst
mend02_signoff,mrc_top,route,0.113,0.000,0.053,0,0,2690592,37356,4a9e43c,mends_02_frame_index.rst
mend03a,mrc_channel,route,n/a,n/a,n/a,0,19,1075580,16690,3858406,mends_03_metal1_rail.rst
mend03b,mrc_channel,route,0.610,0.000,0.060,0,2,1075580,16690,56a7037,mends_03_metal1_rail.rst
mend03,mrc_channel,route,0.646,0.000,0.053,0,0,1075580,16690,bd5bb1a,mends_03_metal1_rail.rst
mend03_signoff,mrc_channel,route,0.646,0.000,0.053,0,0,1075580,16690,696b3f0,mends_03_metal1_rail.rst
mend03_full,mrc_channel,route,0.646,0.000,0.053,0,0,1075580,16690,76d9fe3,mends_03_metal1_rail.rst
mend03_full,mrc_top,route,0.063,0.000,0.044,0,0,2690592,37356,76d9fe3,mends_03_metal1_rail.rst
mend03_release,mrc_top,route,0.063,0.000,0.044,0,0,2690592,37356,4a2f6e8,mends_03_metal1_rail.rst
mend03_close,mrc_channel,route,0.646,0.000,0.053,0,0,1075580,16690,74f9b27,mends_03_metal1_rail.rst
mend03_close,mrc_top,route,0.060,0.000,0.044,0,0,2690592,37356,74f9b27,mends_03_metal1_rail.rst
