set stage_input $::env(ECO_INPUT)
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set stage $::env(ECO_STAGE)
set repairs $::env(ECO_REPAIRS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# extracted wires
# Sign-off's slow corner is the same extraction with its capacitance scaled by 1.12, so the written
# file takes that scale before it is read back.
set capacitance_scale 1.12
proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::layout_dir/$name.spef
    set file [open $::layout_dir/$name.spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale PF" text]} {
        error "eco: $name.spef has no capacitance unit of 1 PF"
    }
    set file [open $::layout_dir/$name.spef w]
    puts -nonewline $file $text
    close $file
    read_spef $::layout_dir/$name.spef
}

proc worst_slacks {} {
    return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_and_read ${stage}_before
lassign [worst_slacks] setup_before hold_before
puts "before: setup [format %.3f $setup_before] hold [format %.3f $hold_before]"
report_checks -path_delay min_max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/${stage}_before.txt

set failing 0
if {"setup" in $repairs && $setup_before < $setup_margin} {
    set failing 1
}
if {"hold" in $repairs && $hold_before < $hold_margin} {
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
} else {
    puts "eco: nothing to repair"
}

save_stage $stage

# timing at the slow corner on extracted wires
extract_and_read $stage
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end > $layout_dir/reports/${stage}_endpoints.txt
report_checks -path_delay min_max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/${stage}_limits.txt
