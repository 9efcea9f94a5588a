source [file join [file dirname [info script]] .. flow settings.tcl]

set out_dir $::env(RC_OUT)
set step $::env(RC_STEP)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

proc write_lines {name lines} {
    set file [open $::out_dir/$name w]
    puts -nonewline $file [join $lines ""]
    close $file
}

proc worst_ns {} {
    format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]
}

proc setup_ends {count} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {[$end check_role] eq "setup"} {
            lappend ends $end
        }
    }
    set order {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}}
    return [lrange [lsort -command $order $ends] 0 $count-1]
}

proc record {source} {
    lappend ::lines "worst_slack\t$source\t[worst_ns]\n"
    foreach pin $::end_pins name $::ends {
        lappend ::lines "slack\t$source\t$name\t[format %.4f [get_property $pin slack_max]]\n"
    }
    set scene [sta::cmd_scene]
    foreach name [dict keys $::nets] {
        set cap [expr {[[get_nets $name] wire_capacitance $scene max] * 1e15}]
        lappend ::lines "wire_cap\t$source\t$name\t[format %.6g $cap]\n"
    }
    report_checks -path_delay max -to $::worst_pin -fields {input_pins cap slew} -digits 4 > $::out_dir/worst_path_$source.rpt
}

if {$step eq "paths"} {
    # worst setup paths and their nets under sign-off's parasitics
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $::env(RC_SPEF)
    set lines [list "worst_slack\t[worst_ns]\n"]
    set rank 0
    foreach end [setup_ends $::env(RC_COUNT)] {
        incr rank
        lappend lines "path\t$rank\t[format %.4f [expr {[$end slack] * 1e9}]]\t[get_full_name [$end pin]]\n"
        if {$rank == 1} {
            set worst_pin [$end pin]
        }
        foreach pin [[$end path] pins] {
            set net [$pin net]
            if {$net eq "NULL" && [$pin is_top_level_port]} {
                set net [get_nets -quiet [get_full_name $pin]]
            }
            if {$net in {NULL {}}} continue
            lappend lines "net\t$rank\t[get_full_name $net]\t[get_full_name $pin]\t[sta::is_clock $pin]\n"
        }
    }
    write_lines paths.tsv $lines

    # Any later path search frees the path ends, so the report comes last.
    report_checks -path_delay max -to $worst_pin -fields {input_pins cap slew} -digits 4 > $out_dir/worst_path_signoff.rpt

} elseif {$step eq "compare"} {
    # the same ends under each source of parasitics, in one session
    set ends {}
    set nets {}
    set file [open $::env(RC_PATHS)]
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            path { lappend ends [lindex $fields 3] }
            net { dict set nets [lindex $fields 2] 1 }
        }
    }
    close $file
    if {[llength $ends] == 0} {
        error "no paths in $::env(RC_PATHS)"
    }
    set end_pins [lmap name $ends { get_pins $name }]
    set worst_pin [lindex $end_pins 0]
    set lines {}

    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
    lappend lines "worst_slack\tpresent_single\t[worst_ns]\n"
    set_operating_conditions -analysis_type on_chip_variation
    record present

    source $::env(RC_FITTED)
    estimate_parasitics -global_routing
    record fitted

    read_spef $::env(RC_FLOW_SPEF)
    record flow_spef

    read_spef $::env(RC_SPEF)
    record signoff

    write_lines compare.tsv $lines

} else {
    error "RC_STEP must be paths or compare, not $step"
}
