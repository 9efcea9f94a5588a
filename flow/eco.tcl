set stage_input $::env(ECO_INPUT)
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set stage $::env(ECO_STAGE)
set repairs $::env(ECO_REPAIRS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Setup is judged at the slow corner and hold at both, where the fast one binds.
extract_and_read ${stage}_before
set setup_before [worst_slack -max -corner slow]
set hold_slow_before [worst_slack -min -corner slow]
set hold_fast_before [worst_slack -min -corner fast]
puts [format "before: setup %.3f hold slow %.3f hold fast %.3f" $setup_before $hold_slow_before $hold_fast_before]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/${stage}_before.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $layout_dir/reports/${stage}_before.txt

set failing 0
if {"setup" in $repairs && $setup_before < $setup_margin} {
    set failing 1
}
if {"hold" in $repairs && min($hold_slow_before, $hold_fast_before) < $hold_margin} {
    set failing 1
}

# connections and places before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

if {$failing} {
    set block [ord::get_db_block]
    array set before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set before([$net getName]) [net_signature $net]
        }
    }

    global_route -start_incremental
    if {"setup" in $repairs} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
    }
    if {"hold" in $repairs} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    check_placement -verbose

    # Wires of a net whose pins changed or moved are taken out, so that the router lays them again.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[info exists before($name)] && $before($name) eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"

    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $layout_dir/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $layout_dir/reports/${stage}_antennas.txt
    check_supplies
    save_stage $stage
    extract_and_read $stage
} else {
    # An unchanged stage copies its input, so that nothing differs but the name.
    puts "eco: nothing to repair"
    foreach suffix {odb def} {
        file copy -force $layout_dir/$::env(ECO_INPUT).$suffix $layout_dir/$stage.$suffix
    }
    file rename -force $layout_dir/${stage}_before.spef $layout_dir/$stage.spef
}

# timing on extracted wires, setup at the slow corner and hold at the fast one
report_corner_slacks
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $layout_dir/reports/${stage}_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $layout_dir/reports/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/${stage}_limits.txt
