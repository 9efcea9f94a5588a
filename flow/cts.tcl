set stage_input 3_place
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

# router hooks
set cts_options {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/cts.tcl]} {
    source $::env(PNR_HOOKS)/cts.tcl
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer may drive more than eight sinks.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter {*}$cts_options

# port budgets after the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair against the built tree
# Setup binds at the slow corner and hold at the fast one. Hold is kept 0.05 ns clear at both, because
# sign-off times the extracted wires, which the placement's estimates only approach, and the change
# stages after routing repair what is left on the same extraction as sign-off.
set hold_margin 0.05
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_corner_slacks
report_tns -digits 3
report_clock_latency -corner slow -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $layout_dir/reports/4_cts_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/4_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/4_cts_limits.txt

save_stage 4_cts
