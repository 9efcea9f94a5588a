set stage_input 4_1_shift_hold
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# routing capacity
# Metal2 and Metal3 are held back more than the upper layers, since pin access on them decides how long
# detailed routing takes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_layer_max 0.15
# The router writes its report only where it finds congestion, so a report from an earlier pass or run
# is removed first, or the overflow below would count it.
set congestion_report $layout_dir/reports/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report

# repair on global routes, setup at the slow corner and hold at the fast one, as after the tree
# Hold is repaired only where an end misses the margin. Padded as well, the ends that met it took 146
# more delay cells, most on the converter inputs, which switch with the converter data in every
# window (layout run a1); the stages after routing repair hold on the extracted wires.
set hold_margin 0.05
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.04
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# antennas
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 20
check_antennas -report_file $layout_dir/reports/5_1_grt_antennas.txt
check_placement -verbose
check_supplies

# timing, setup at the slow corner and hold at the fast one
estimate_parasitics -global_routing
report_corner_slacks
report_tns -digits 3
report_clock_latency -corner slow -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $layout_dir/reports/5_1_grt_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/5_1_grt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/5_1_grt_limits.txt

# overflow
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "overflow $overflow"

save_stage 5_1_grt
