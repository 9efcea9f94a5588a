set stage_input 5_1_grt
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# detailed route
detailed_route -output_drc $layout_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $layout_dir/reports/5_2_route_antennas.txt

# The database is written ahead of extraction, which drops the router's patches.
save_stage 5_2_route

# timing at the slow corner on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/5_2_route.spef
read_spef $layout_dir/5_2_route.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $layout_dir/reports/5_2_route_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/5_2_route_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/5_2_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/5_2_route_limits.txt
