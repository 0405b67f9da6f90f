run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
r01_first_synthesis,3_3_place,-5.718,-126.972,-0.563,,0,956510
r02_grid_pitch_75,3_3_place,-5.739,-128.336,-0.442,,0,902082
r02_grid_pitch_50,3_3_place,-5.739,-128.336,-0.442,,0,902082
r02_grid_pitch_38,3_3_place,-5.739,-128.336,-0.442,,0,902082
r03_channel_fence,3_3_place,-5.679,-128.246,-0.430,,0,
r04_flow_constraints,3_3_place,-2.536,-19.768,-0.454,0.098,0,902252
