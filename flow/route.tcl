source flow/setup.tcl
read_db $build_dir/6_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/reports/6_2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/6_2_antennas.rpt

write_db $build_dir/6_2_route.odb
