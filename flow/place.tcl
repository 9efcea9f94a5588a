set stage_input 3_spares
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# buffer trees, scan enable included
estimate_parasitics -placement
repair_design
check_supplies
set scan_enable_loads 0
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
    foreach pad_iterm [[$iterm getInst] getITerms] {
        if {[[$pad_iterm getMTerm] getIoType] eq "OUTPUT" && [$pad_iterm getNet] ne "NULL"} {
            set scan_enable_loads [expr {[llength [[$pad_iterm getNet] getITerms]] - 1}]
        }
    }
}
puts "scan enable: $scan_enable_loads loads at the pad"

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# utilization over the core less the keep-out
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout_area [expr {$keepout_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set report [open $layout_dir/reports/3_place_area.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "keepout_area_um2 %.0f" $keepout_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $report
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $layout_dir/reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/3_place_limits.txt

save_stage 3_place
write_verilog -remove_cells [list $bond_pad $corner_cell {*}$io_fillers] $layout_dir/3_place.v

# congestion estimate, after the stage is saved
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.3
global_route -allow_congestion -congestion_report_file $layout_dir/reports/3_place_congestion.rpt
