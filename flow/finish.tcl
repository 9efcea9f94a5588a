set stage_input 5_4_eco
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# fill cells
# Decap cells are left out, since they break the kit's rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_supplies
check_placement -verbose

# final checks
drt::check_drc -output_file $layout_dir/reports/6_final_drc.rpt
check_antennas -report_file $layout_dir/reports/6_final_antennas.txt

save_stage 6_final
write_verilog -remove_cells [list $bond_pad $corner_cell {*}$io_fillers {*}$fill_cells] $layout_dir/6_final.v

# timing on extracted wires, setup at the slow corner and hold at the fast one
extract_and_read 6_final
report_corner_slacks
report_tns -digits 3
report_clock_latency -corner slow -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $layout_dir/reports/6_final_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/6_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/6_final_limits.txt
