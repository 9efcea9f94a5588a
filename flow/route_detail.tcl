set stage_input 5_1_grt
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# decap cells beside the keep-out
# The density windows that overlap the keep-out must find their Activ in the rows beside it, because the
# keep-out stays empty for the process monitor and fill keeps its distance from every cell. Free sites
# within reach of the keep-out take decap cells, which are clean when they are placed before detailed
# routing.
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_reach 400.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
set core_box [$block getCoreArea]
set reach [expr {round($decap_reach * $dbu)}]
set region_x1 [expr {max([$core_box xMin], [$keepout_box xMin] - $reach)}]
set region_y2 [expr {min([$core_box yMax], [$keepout_box yMax] + $reach)}]

array set row_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $region_x1 || [$box yMin] >= $region_y2} {
        continue
    }
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
}

set decaps 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {$y >= $region_y2 || [$row_box xMax] <= $region_x1} {
        continue
    }
    set site [$row getSpacing]
    set x_start [expr {max([$row_box xMin], $region_x1)}]
    set x_start [expr {[$row_box xMin] + (($x_start - [$row_box xMin] + $site - 1) / $site) * $site}]
    set x_end [$row_box xMax]
    if {$y < [$keepout_box yMax]} {
        set x_end [expr {min($x_end, [$keepout_box xMin])}]
    }
    set taken [lsort -integer -index 0 [expr {[info exists row_cells($y)] ? $row_cells($y) : {}}]]
    lappend taken [list $x_end $x_end]
    set x $x_start
    foreach span $taken {
        lassign $span from to
        foreach name $decap_masters {
            set master [[ord::get_db] findMaster $name]
            set width [$master getWidth]
            while {$x + $width <= min($from, $x_end)} {
                set inst [odb::dbInst_create $block $master decap_$decaps]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + $width}]
                incr decaps
            }
        }
        if {$to > $x} {
            set x [expr {[$row_box xMin] + (($to - [$row_box xMin] + $site - 1) / $site) * $site}]
        }
    }
}
puts "decap cells: $decaps"
check_supplies
check_placement -verbose

# detailed route
detailed_route -output_drc $layout_dir/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $layout_dir/reports/5_2_route_antennas.txt

# The database is written ahead of extraction, which drops the router's patches.
save_stage 5_2_route

# timing on extracted wires, setup at the slow corner and hold at the fast one
extract_and_read 5_2_route
report_corner_slacks
report_tns -digits 3
report_clock_latency -corner slow -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $layout_dir/reports/5_2_route_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/5_2_route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/5_2_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/5_2_route_limits.txt
