run,filter_depth,stage_reached,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,design_area_um2,utilization_pct,cells,record
first_pins,96,3_2 pin placement (PPL-0076),,,,not run,not run,,,,first_placement.rst
first_supplies,96,3_3 global placement (flow checks),,,,not run,not run,,,,first_placement.rst
first_placed,96,3_5 detailed placement,-0.1,-0.1,-18.0,not run,not run,11242,55,37971,placed_timing.rst
grid_variants,96,2_4 grid and floorplan drop,,,,not run,not run,,,,floorplan_grid.rst
trial_32,32,2_1 outline,,,,not run,not run,,,25300,trial_synthesis.rst
trial_64,64,2_1 outline,,,,not run,not run,,,29282,trial_synthesis.rst
trial_96,96,2_1 outline,,,,not run,not run,,,32299,trial_synthesis.rst
base,96,3_5 detailed placement,48.0,0.0,-19.1,not run,not run,11225,55,37966,placed_timing.rst
stitch_tie_env,96,3_3 global placement (scan stitch hook),,,,not run,not run,,,,scan_chains.rst
stitched,96,3_5 detailed placement,,,,not run,not run,11200,55,,scan_chains.rst
cts_uncapped,96,4_1 tree (hold repair stopped by hand),,,-146.5,not run,not run,,,,clock_tree.rst
cts_capped,96,4_1 tree (RSZ-0060),,,-146.0,not run,not run,,,,clock_tree.rst
cts,96,4_1 tree,14.5,0.0,-146.0,not run,not run,,,,clock_tree.rst
grt_enable_unbuffered,96,5_1 global route (stopped by hand),,,,not reached,not run,11548,56,,routing.rst
grt,96,5_1 global route,14.5,0.0,-111.1,0,not run,11782,57,,routing.rst
drt_first_pass,96,5_2 detailed route (first pass),,,,0,14414,11782,57,,routing.rst
drt_second_pass,96,5_2 detailed route (second pass),,,,0,1704,11782,57,,routing.rst
r2,96,3_5 detailed placement,42.7,0.0,-12.8,not run,not run,11202,55,37379,clock_tree.rst
r2_cts,96,4_1 tree,18.4,0.0,12.5,not run,not run,11290,55,,clock_tree.rst
r2_grt,96,5_1 global route,-36.1,-163.9,,0,not run,11904,58,,routing.rst
r2_route,96,6 final (GDS),27.3,0.0,2.2,0,0,11904,58,,signoff.rst
r3_cts,96,4_1 tree,17.9,0.0,13.3,not run,not run,,,,clock_tree.rst
r3_grt,96,5_1 global route,-32.9,-145.0,,0,not run,11870,58,,routing.rst
r3_route,96,6 final (GDS),26.1,0.0,,0,0,11870,58,,routing.rst
r3_eco,96,6_eco post-route repair (DRT-1231 in both attempts),,,,0,920,,,,signoff.rst
r3_eco_cause,96,6_eco post-route repair up to detailed placement (DRT-1231 cause),,,,0,not run,,,,clock_tree.rst
x1,96,4_1 tree (r3 placement; split leaf gates),16.9,0.0,14.3,not run,not run,11404,56,,clock_tree.rst
x2,96,4_1 tree (r3 placement; split leaf gates and small sink clusters),15.8,0.0,11.0,not run,not run,11404,56,,clock_tree.rst
p55,96,3_5 detailed placement (density 0.55),54.0,0.0,-16.0,not run,not run,11203,55,37392,clock_tree.rst
x3,96,4_1 tree (p55 placement; root gates split; stopped by hand),,,,not run,not run,,,,clock_tree.rst
x4,96,4_1 tree (p55 placement; root gates split; stopped by hand),,,,not run,not run,,,,clock_tree.rst
n1-n6,96,4_1 tree before balancing (latency study),,,,not run,not run,,,,clock_tree.rst
y1,96,4_1 tree (macro buffers chained by mistake; stopped by hand),,,,not run,not run,,,,clock_tree.rst
y2,96,4_1 tree (as y1 with balance margin -10; stopped by hand),,,,not run,not run,,,,clock_tree.rst
r4_first_tree,96,5_2 detailed route (first tree; stopped to bound leaf groups by area),,,,0,not run,,,,clock_tree.rst
r4_cts,96,4_1 tree,19.9,0.0,-5.0,not run,not run,11408,56,,clock_tree.rst
r4_grt,96,5_1 global route,-16.8,-65.9,-4.0,0,not run,11951,58,,routing.rst
r4_route,96,6 final (GDS),30.0,0.0,-17.1,0,0,11951,58,,routing.rst
r4_eco_first,96,6_eco post-route repair at 06cda4f (DRT-1231; retry ended with 103 markers),30.0,0.0,3.3,0,103,,,,signoff.rst
r4_full,96,whole sign-off of r4 (FAIL: electrical; open: slack and record),30.0,0.0,-18.5,0,0,11951,58,38707,signoff.rst
r4_eco,96,6_eco post-route repair at 28fecc8 (incremental route DRT-1231; full route 0 violations),32.9,0.0,4.5,0,0,11966,58,,signoff.rst
r4_eco_full,96,whole sign-off of r4_eco (OPEN: record),32.9,0.0,6.1,0,0,11966,58,38850,signoff.rst
base,96,6 final (GDS) in a clean clone at 586da4b,30.0,0.0,-17.1,0,0,11951,58,,signoff.rst
base_eco,96,6_eco post-route repair in a clean clone at 586da4b (incremental route DRT-1231; full route 0 violations),32.9,0.0,4.5,0,0,11966,58,,signoff.rst
base_eco_full,96,whole sign-off of base_eco in make signoff (OPEN: record),32.9,0.0,6.1,0,0,11966,58,38850,signoff.rst
base_eco_record,96,whole sign-off of base_eco with --record (PASS),32.9,0.0,6.1,0,0,11966,58,38850,signoff.rst
base_eco_probe,96,scratch incremental route of base_eco with the wires of 51 nets around the DRT-1231 pin removed (0 markers),,,,not run,0,,,,signoff.rst
base_eco_clean2,96,make signoff in a second clean clone at 94415a9 (SIGNOFF PASS; own checks and views pass),32.9,0.0,6.1,0,0,11966,58,38850,signoff.rst
fill_error,96,ECO of release 1.1 on base_eco through GDS and whole sign-off (all but the record pass; DRT-1231 twice then 0 markers in round 3),32.8,0.0,8.7,0,0,11970,58,38880,eco_fill_error.rst
base_eco_clean3,96,make signoff in a third clean clone at 739f51b (SIGNOFF PASS; own checks and views pass),32.9,0.0,6.1,0,0,11966,58,38850,signoff.rst
fill_error_record,96,whole sign-off of fill_error with --record (PASS),32.8,0.0,8.7,0,0,11970,58,38880,eco_fill_error.rst
fill_error_release,96,release run of fill_error at 02aed15 (SIGNOFF PASS; record 23 of 23),32.8,0.0,8.7,0,0,11970,58,38880,eco_fill_error.rst
fill_error_clean3,96,make eco-release in the third clean clone at 02aed15 after its make signoff (SIGNOFF PASS; own checks and views pass; DEF equal),32.8,0.0,8.7,0,0,11970,58,38880,eco_fill_error.rst
leakage_trial_registers_kept,96,swap trial with every register kept (not kept; TT leakage -39.2% by scripts/leakage_report.tcl),30.6,0.0,,0,not run,,,38880,eco_leakage.rst
leakage,96,threshold-voltage swap on fill_error to GDS (23874 swaps on 19407 cells),31.0,0.0,12.6,0,0,11970,58,38880,eco_leakage.rst
leakage_record,96,whole sign-off of leakage with --record (PASS),31.0,0.0,12.6,0,0,11970,58,38880,eco_leakage.rst
leakage_release,96,release run of leakage at 867cf97 (SIGNOFF PASS; record 23 of 23),31.0,0.0,12.6,0,0,11970,58,38880,eco_leakage.rst
fill_error_recheck,96,whole sign-off of fill_error at 7e1288b against its record (SIGNOFF PASS),32.8,0.0,8.7,0,0,11970,58,38880,eco_leakage.rst
base_eco_clean4,96,make signoff in a fourth clean clone at 163d76b (SIGNOFF PASS; own checks and views pass; DEF equal),32.9,0.0,6.1,0,0,11966,58,38850,eco_leakage.rst
fill_error_clean4,96,make eco-release in the fourth clean clone at 163d76b after its make signoff (SIGNOFF PASS; own checks and views pass; DEF equal),32.8,0.0,8.7,0,0,11970,58,38880,eco_leakage.rst
leakage_clean4,96,make eco-leakage-release in the fourth clean clone at 43b5a9c after make signoff and make eco-release (SIGNOFF PASS; own checks and views pass; DEF equal),31.0,0.0,12.6,0,0,11970,58,38880,eco_leakage.rst
leakage_rebuild6,96,make eco and eco-fill-error and eco-leakage rebuilt leakage on a new machine (23874 swaps on 19407 cells as before); its configuration gives SIGNOFF PASS against the record,31.0,0.0,12.6,0,0,11970,58,38880,eco_spare.rst
spare,96,spare cells on leakage through GDS and whole sign-off (SIGNOFF FAIL: 595 nets rerouted onto M4 to M6 and setup 29.3 ps; spare report and trial pass),29.3,0.0,12.0,0,0,,,40068,eco_spare.rst
rsp_error,96,"release 1.4 ECO on leakage through GDS and whole sign-off (3 cells added, 1 removed, 38 nets rerouted; record run SIGNOFF PASS)",30.7,0.0,12.6,0,0,11970,58,38882,eco_rsp_error.rst
leakage_ss,96,"release 1.2 power and static drop at SS under release 1.4 configuration (VSS 13.6 mV, VDD 11.6 mV, 116.45 mW)",,,,not run,not run,,,,eco_rsp_error.rst
rsp_error_clean,96,make signoff in a clean clone from a54828b pulled to 66cc885: base_eco fill_error leakage rsp_error rebuilt with DEFs equal to the main checkout; each SIGNOFF PASS against its record; rsp_error comparison and views not read there,30.7,0.0,12.6,0,0,11970,58,38882,eco_rsp_error.rst
