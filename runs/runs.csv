run,filter_depth,stage_reached,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,design_area_um2,utilization_pct,cells,record
first_pins,96,3_2 pin placement (PPL-0076),,,,not run,not run,,,,first_placement.rst
first_supplies,96,3_3 global placement (flow checks),,,,not run,not run,,,,first_placement.rst
first_placed,96,3_5 detailed placement,-0.1,-0.1,-18.0,not run,not run,11242,55,37971,placed_timing.rst
grid_variants,96,2_4 grid and floorplan drop,,,,not run,not run,,,,floorplan_grid.rst
trial_32,32,2_1 outline,,,,not run,not run,,,25300,trial_synthesis.rst
trial_64,64,2_1 outline,,,,not run,not run,,,29282,trial_synthesis.rst
trial_96,96,2_1 outline,,,,not run,not run,,,32299,trial_synthesis.rst
base,96,3_5 detailed placement,48.0,0.0,-19.1,not run,not run,11225,55,37966,placed_timing.rst
