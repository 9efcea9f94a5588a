set stage_input 4_cts
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

# This stage runs with the shift constraints alone. The scan inputs and rst_n reach registers straight
# from their pads in shift mode, where the tester's 1 ns of input hold does not cover the clock tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# shift-mode hold, with the tree stage's margin
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corner_slacks
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/4_1_shift_hold.txt

save_stage 4_1_shift_hold
