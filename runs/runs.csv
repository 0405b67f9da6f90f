run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
r01_first_synthesis,3_3_place,-5.718,-126.972,-0.563,,0,956510
r02_grid_pitch_75,3_3_place,-5.739,-128.336,-0.442,,0,902082
r02_grid_pitch_50,3_3_place,-5.739,-128.336,-0.442,,0,902082
r02_grid_pitch_38,3_3_place,-5.739,-128.336,-0.442,,0,902082
r03_channel_fence,3_3_place,-5.679,-128.246,-0.430,,0,
r04_flow_constraints,3_3_place,-2.536,-19.768,-0.454,0.098,0,902252
r06_iface_baseline,3_3_place,-2.713,-22.507,-0.443,,0,901584
r06_iface_baseline,6_final,-0.477,-9.025,-0.916,,,
r07_pad_registers,3_3_place,0.256,0.000,-0.550,,0,902454
r07_pad_registers,4_1_cts,-0.391,-6.619,-0.604,,,
r08_rx_tree_tx_window,3_3_place,0.303,0.000,-0.541,0.099,0,903105
r08_rx_tree_tx_window,6_final,-0.219,-3.729,-0.590,,0,989543
r23_first_signoff,3_3_place,-0.903,-8.753,-0.450,,0,894886
r23_first_signoff,6_final,-0.253,-4.328,-0.520,0,0,
r23_first_signoff_eco,6_final,-0.242,-4.151,-0.524,0,0,
r24_release,3_3_place,-0.300,-6.584,-0.447,,0,894886
r24_release,6_final,-0.200,-3.374,-0.651,0,0,983809
r25_scan_enable_tree,3_3_place,-0.301,-6.737,-0.451,,0,895920
r25_scan_enable_tree,6_final,-0.211,-3.544,-0.618,0,0,
r28a_shift_d_cut,6_final,-0.200,-3.513,-0.620,0,0,
r28b_eco_margin,6_final,-0.202,-3.540,-0.618,0,0,
r28c_chain_by_root_on_b,6_final,-0.185,-1.618,-0.923,0,0,
r28d_eco_rounds,6_final,-0.202,-3.540,-0.618,0,0,
r29_release,3_3_place,-0.301,-6.737,-0.451,,0,895920
r29_release,6_final,-0.202,-3.540,-0.618,0,0,975561
r30a_shift_delay_on_registers,5_3_eco,-0.208,,-0.624,,,
r30b_shift_delay_before_sram_balance,6_final,-0.214,-3.534,-0.620,0,0,
r30c_shift_delay_after_sram_balance,6_final,-0.210,-3.553,-0.618,0,0,
r30d_shift_delay_at_fast,6_final,-0.206,-3.539,-0.621,0,0,
r30e_via_resistance_everywhere,6_final,-0.328,-5.809,-0.546,0,0,
r30f_via_resistance_extraction,6_final,-0.341,-5.990,-0.514,0,0,
r31_release,3_3_place,-0.301,-6.737,-0.451,,0,895920
r31_release,6_final,-0.341,-5.990,-0.514,0,0,975401
r33a_scan_chains_by_root,6_final,-0.309,-4.162,-0.822,,,
r33b_scan_link_buffer_at_tx_register,6_final,-0.361,-6.534,-0.449,,,
r33c_sram_lead_finer_steps,6_final,-0.361,-6.514,-0.451,0,0,
r34_release,3_3_place,-0.301,-6.035,-0.442,,0,895969
r34_release,6_final,-0.361,-6.514,-0.451,0,0,969194
r35a_tx_chain_centre,6_final,-0.431,-7.798,-0.267,0,0,
r36_release,3_3_place,-0.301,-6.035,-0.442,,0,895969
r36_release,6_final,-0.431,-7.798,-0.267,0,0,974026
r38_rebuild,3_3_place,-0.301,-6.035,-0.442,,0,895969
r38_rebuild,6_final,-0.431,-7.798,-0.267,0,0,974026
r40_tx_spine_tap,3_3_place,0.051,0.000,-0.526,,0,898716
r40_tx_spine_tap,6_final,0.181,0.000,0.053,0,0,972078
r41_release,3_3_place,0.051,0.000,-0.526,,0,898716
r41_release,6_final,0.181,0.000,0.053,0,0,972078
r42_rebuild,6_final,0.181,0.000,0.053,0,0,972078
r43_spares,3_3_place,-0.851,-12.571,-0.464,,0,906797
r43_spares,6_final,0.115,0.000,0.052,0,0,983131
r43_metal_eco,6_final,0.114,0.000,0.052,0,0,983131
r46a_spares_after_gpl,3_3_place,-0.546,-1.100,-0.452,,0,907459
r46c_placement_repair,3_3_place,1.065,0.000,-0.459,,0,903845
r46c_placement_repair,6_final,0.175,0.000,0.052,0,0,
r46e_spare_rules,3_3_place,0.608,0.000,-0.452,,0,910089
r46h_gate_stitch,3_3_place,0.357,0.000,-0.477,,0,910851
r46h_gate_stitch,6_final,0.191,0.000,0.064,0,0,
r47_release,3_3_place,0.357,0.000,-0.477,,0,910851
r47_release,6_final,0.191,0.000,0.064,0,0,
r48a_soft_reset,3_3_place,0.312,0.000,-0.542,,0,905044
r48a_soft_reset,6_final,0.184,0.000,0.069,0,0,
r48b_soft_reset,3_3_place,0.287,0.000,-0.457,,0,911066
r48b_soft_reset,6_final,0.190,0.000,0.058,0,0,
r48c_tx_centre,6_final,0.123,0.000,0.086,0,0,
r49_release,6_final,0.123,0.000,0.086,0,0,
r50_release,3_3_place,0.287,0.000,-0.457,,0,911066
r50_release,6_final,0.122,0.000,0.077,0,0,
r52_release,3_3_place,0.287,0.000,-0.457,,0,911066
r52_release,6_final,0.122,0.000,0.077,0,0,
r53_release,3_3_place,0.287,0.000,-0.457,,0,911066
r53_release,6_final,0.122,0.000,0.077,0,0,
r54_release,3_3_place,0.287,0.000,-0.457,,0,911066
r54_release,6_final,0.122,0.000,0.077,0,0,
