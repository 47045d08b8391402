run,stage,vt_order,cells,slvt_pct,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,synthesis,RVT LVT SLVT,45395,31.0,,,,,,,9160,first_placement.rst
first_placement,global placement,RVT LVT SLVT,45395,31.0,162.43 x 108.27,-238.6,-98622,-15.3,0.099,,9949,first_placement.rst
first_placement,detailed placement,RVT LVT SLVT,45395,31.0,162.43 x 108.27,-166.8,-103130,-15.3,,,10165,first_placement.rst
no_slvt,global placement,RVT LVT,45405,0.0,162.43 x 108.27,-321.5,-144265,-12.5,0.099,,10039,first_placement.rst
lvt_flops,global placement,LVT RVT SLVT,45361,32.2,162.43 x 108.27,-181.3,-36488,-12.4,0.100,,9900,first_placement.rst
no_slvt_lvt_flops,global placement,LVT RVT,45375,0.0,162.43 x 108.27,-262.4,-222081,-12.7,0.099,,10017,first_placement.rst
five_pipes,global placement,LVT RVT SLVT,47861,30.8,165.56 x 110.16,-168.4,-65381,-12.5,0.099,,10349,first_placement.rst
placed_repair,detailed placement,LVT RVT SLVT,47861,25.8,165.56 x 110.16,-171.2,-53944,-12.3,,,10449,placed_timing.rst
placed_repair,placed repair,LVT RVT SLVT,47861,23.9,165.56 x 110.16,10.6,0,-12.3,,,10467,placed_timing.rst
reader_loop,detailed placement,LVT RVT SLVT,47166,24.0,164.81 x 109.89,-87.5,-13153,-12.5,,,,placed_timing.rst
reader_loop,placed repair,LVT RVT SLVT,47166,24.0,164.81 x 109.89,16.1,0,-12.5,,,10277,placed_timing.rst
one_gate_level,detailed placement,LVT RVT SLVT,47625,24.2,165.40 x 110.16,1.5,0,,,,10322,clock_tree.rst
one_gate_level,placed repair,LVT RVT SLVT,47641,24.0,165.40 x 110.16,21.7,0,,,,,clock_tree.rst
one_gate_level,clock tree,LVT RVT SLVT,52577,22.3,165.40 x 110.16,0.7,0,4.6,,,11115,clock_tree.rst
one_gate_level,global route,LVT RVT SLVT,52577,22.3,165.40 x 110.16,,,,64709,,,congestion.rst
one_row_banks,global route,LVT RVT SLVT,,,165.40 x 110.16,,,,36770,,,congestion.rst
drain_fences,global placement,LVT RVT SLVT,,,165.40 x 110.16,,,,,,,congestion.rst
bank_columns,global placement,LVT RVT SLVT,,,165.40 x 110.16,,,,,,,congestion.rst
scan_order,global route,LVT RVT SLVT,,,165.40 x 110.16,,,,0,,,congestion.rst
first_route,placed repair,LVT RVT SLVT,46866,24.0,165.40 x 110.16,60.8,0,,,,,first_route.rst
first_route,clock tree,LVT RVT SLVT,52984,22.0,165.40 x 110.16,10.2,0,,,,11085,first_route.rst
first_route,global route,LVT RVT SLVT,,,165.40 x 110.16,3.7,0,,0,,,first_route.rst
first_route,detailed route,LVT RVT SLVT,,,165.40 x 110.16,,,,,0,,first_route.rst
first_route,sign-off,LVT RVT SLVT,53351,21.85,165.40 x 110.16,-11.7,-29.4,1.2,,,11112,first_route.rst
power_grid,floorplan,LVT RVT SLVT,,,165.40 x 110.16,,,,,,,power_grid.rst
second_route,placed repair,LVT RVT SLVT,46837,24.0,165.40 x 110.16,50.0,0,,,,,second_route.rst
second_route,clock tree,LVT RVT SLVT,,,165.40 x 110.16,-4.9,,,,,,second_route.rst
second_route,global route,LVT RVT SLVT,52909,,165.40 x 110.16,15.2,0,,0,,,second_route.rst
second_route,detailed route,LVT RVT SLVT,,,165.40 x 110.16,,,,,0,,second_route.rst
second_route,sign-off,LVT RVT SLVT,53029,21.97,165.40 x 110.16,-22.9,-195.5,-0.5,,,11089,second_route.rst
third_route,placed repair,LVT RVT SLVT,50766,22.6,165.40 x 110.16,20.0,0,,,,,third_route.rst
third_route,clock tree,LVT RVT SLVT,,,165.40 x 110.16,25.1,0,10.0,,,,third_route.rst
third_route,global route,LVT RVT SLVT,58258,,165.40 x 110.16,17.5,0,9.2,0,,,third_route.rst
third_route,detailed route,LVT RVT SLVT,,,165.40 x 110.16,,,,,0,,third_route.rst
third_route,sign-off,LVT RVT SLVT,58378,21.58,165.40 x 110.16,29.3,0,2.45,,,11527,third_route.rst
eco_trial,ECO (stopped),LVT RVT SLVT,,,165.40 x 110.16,29.3,0,5.3,,821,,third_route.rst
third_route_clean,sign-off,LVT RVT SLVT,58378,21.58,165.40 x 110.16,29.3,0,2.45,0,0,11527,third_route.rst
rebuild_1_0_1,sign-off,LVT RVT SLVT,58378,21.58,165.40 x 110.16,29.3,0,2.45,0,0,11527,eco_trial.rst
eco_trial,ECO sign-off (failed),LVT RVT SLVT,,,165.40 x 110.16,47.6,0,8.0,,70,,eco_trial.rst
eco_trial2,ECO (stopped),LVT RVT SLVT,,,165.40 x 110.16,,,,,72,,eco_trial.rst
eco_trial3,ECO sign-off,LVT RVT SLVT,,,165.40 x 110.16,40.1,0,6.53,,0,,eco_trial.rst
rebuild_1_0_2,sign-off,LVT RVT SLVT,58378,21.58,165.40 x 110.16,29.3,0,2.45,0,0,11527,eco_trial.rst
eco1_trial1,ECO 1 (routed; a new shift link at +0.8 ps hold in the flow),LVT RVT SLVT,,,165.40 x 110.16,29.3,0,0.8,,0,,eco1.rst
eco1,ECO 1 sign-off,LVT RVT SLVT,58610,21.49,165.40 x 110.16,29.3,0,2.46,,0,11560,eco1.rst
release_1_1,sign-off (ECO 1),LVT RVT SLVT,58610,21.49,165.40 x 110.16,29.3,0,2.46,,0,11560,eco1.rst
pre_repair,final report (RTL before the repairs),LVT RVT SLVT,,,165.40 x 110.16,35.6,0,,,0,,fourth_route.rst
fourth_route,placed repair,LVT RVT SLVT,51792,24.0,165.40 x 110.16,21.7,0,,,,,fourth_route.rst
fourth_route,clock tree,LVT RVT SLVT,,,165.40 x 110.16,25.2,0,10.0,,,,fourth_route.rst
fourth_route,global route,LVT RVT SLVT,59416,,165.40 x 110.16,23.8,0,9.5,0,,,fourth_route.rst
fourth_route,detailed route,LVT RVT SLVT,,,165.40 x 110.16,,,,,0,,fourth_route.rst
fourth_route,sign-off of the flow's result (failed),LVT RVT SLVT,59536,21.61,165.40 x 110.16,14.1,0,-5.0,,0,11721,fourth_route.rst
fourth_route_leaf_trial,ECO with leaf and register moves (stopped),LVT RVT SLVT,,,165.40 x 110.16,17.5,0,5.1,,,,fourth_route.rst
fourth_route,sign-off after the shift pass,LVT RVT SLVT,59536,21.61,165.40 x 110.16,14.1,0,2.9,,0,11721,fourth_route.rst
clock_repair,ECO first pass with the clock repair (hold missed),LVT RVT SLVT,,,165.40 x 110.16,9.7,0,-10.9,,0,,clock_repair.rst
clock_repair,ECO second round and sign-off (passed),LVT RVT SLVT,59601,21.58,165.40 x 110.16,9.6,0,5.0,,0,11727,clock_repair.rst
vt_recovery,ECO leakage pass and sign-off (passed),LVT RVT SLVT,59601,3.52,165.40 x 110.16,10.1,0,5.0,,0,11727,vt_recovery.rst
fifth_route,placed repair,LVT RVT SLVT,55156,22.0,165.40 x 110.16,21.7,0,,,,,fifth_route.rst
fifth_route,clock tree,LVT RVT SLVT,,,165.40 x 110.16,25.1,0,10.0,,,,fifth_route.rst
fifth_route,global route,LVT RVT SLVT,62838,,165.40 x 110.16,22.5,0,9.7,0,,,fifth_route.rst
fifth_route,detailed route and final report,LVT RVT SLVT,,,165.40 x 110.16,11.6,0,,,0,,fifth_route.rst
fifth_route,ECO with the leakage pass and sign-off (IR and crossings failed),LVT RVT SLVT,62996,4.32,165.40 x 110.16,12.4,0,3.6,,0,12096,fifth_route.rst
fifth_route,ECO rail pass and sign-off (passed),LVT RVT SLVT,62996,4.32,165.40 x 110.16,11.9,0,3.3,,0,12096,fifth_route.rst
rebuild_1_3,make signoff from a clean clone (same database),LVT RVT SLVT,62996,4.32,165.40 x 110.16,11.9,0,3.3,0,0,12096,fifth_route.rst
sixth_route,synthesis,LVT RVT SLVT,53146,,,,,,,,9976,sixth_route.rst
sixth_route,global route,LVT RVT SLVT,,,165.40 x 110.16,-3.9,,9.9,0,,,sixth_route.rst
sixth_route,detailed route and final report,LVT RVT SLVT,,,165.40 x 110.16,-7.7,,,,0,,sixth_route.rst
sixth_route,ECO first start (stopped in its second round on RSZ-0074),LVT RVT SLVT,,,165.40 x 110.16,-6.9,,-13.7,,,,sixth_route.rst
sixth_route,ECO with the setup flavour swap and the clock power pass and sign-off (passed),LVT RVT SLVT,64490,1.84,165.40 x 110.16,6.6,0,4.0,,0,12294,sixth_route.rst
