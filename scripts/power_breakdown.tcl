source flow/settings.tcl

set out_dir $::env(BREAKDOWN_DIR)
set window $::env(BREAKDOWN_WINDOW)

proc clean_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc output_pins {inst} {
    get_pins -quiet -of_objects $inst -filter "direction == output"
}

# typical views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib] {
    read_liberty $lib
}

# layout, constraints and wires
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
puts "clk period [format %g [get_property [get_clocks clk] period]]"
source $platform_dir/setRC.tcl
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# activity of the window
read_vcd -scope churubusco_tb/dut $::env(POWER_VCD)
report_activity_annotation

# Power is taken with ideal clocks first, as the power ratio check takes it, so that the groups match
# that check. The propagated figures follow once the tree is timed.
puts "power ideal"
report_power -digits 6

# power of each cell, with its outputs and how many of them carry a clock
# The timer puts a cell in its clock group when every output is a clock pin, so the decap, antenna and
# fill cells, which have no output, land there too. The counts let the breakdown follow that rule.
set scene [sta::cmd_scene]
set fill_power {0.0 0.0 0.0 0.0}
set table [open $out_dir/$window.cells.tsv w]
puts $table "instance\tcell\toutputs\tclock_outputs\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    if {[string match sg13g2_fill_* $cell]} {
        set fill_power [lmap sum $fill_power value $power {expr {$sum + $value}}]
        continue
    }
    set outputs [output_pins $inst]
    set clocks 0
    foreach pin $outputs {
        if {[sta::is_clock $pin]} {
            incr clocks
        }
    }
    puts $table [join [list [clean_name $inst] $cell [llength $outputs] $clocks {*}$power] \t]
}
puts $table [join [list "(fill)" sg13g2_fill 0 0 {*}$fill_power] \t]
close $table

# clock trees
# Every clock is walked from its source through pads, buffers and clock gates. A clock mux ends the walk
# of the clock that feeds it, because the generated clock on its output is walked from there.
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc pin_figures {pin properties} {
    set figures {}
    foreach property $properties {
        set value [expr {$pin eq "" ? "" : [get_property $pin $property]}]
        lappend figures [expr {$value eq "" ? "-" : $value}]
    }
    return $figures
}

# slack at the enable of a gate and at the data pin of a register
proc data_pin {inst kind} {
    set name [expr {$kind eq "gate" ? "GATE" : "D"}]
    get_pins -quiet -of_objects $inst -filter "lib_pin_name == $name"
}

# arrivals of the rising edge at the source, which is a falling edge behind an inverter
set arrivals {{arrival_max_rise arrival_min_rise} {arrival_max_fall arrival_min_fall}}
set tree [open $out_dir/$window.clock.tsv w]
puts $tree "clock\tkind\tinstance\tcell\tpin\tdriver\tgate\tarrival_max_ns\tarrival_min_ns\ttoggle_per_s\tsetup_slack_ns\thold_slack_ns"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        set is_port [get_property $source is_port]
        if {$is_port && [get_property $source direction] eq "output"} {
            continue
        }
        if {$is_port} {
            set net [get_nets -quiet [get_name $source]]
        } else {
            set net [get_nets -quiet -of_objects $source]
        }
        if {$net eq ""} {
            error "clock $clock_name: no net at [get_full_name $source]"
        }
        set root [expr {$is_port ? "(port)" : [clean_name [get_cells -of_objects $source]]}]
        lappend queue [list $net $root "" 0]
    }
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net driver gate inverted
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set name [clean_name $inst]
            set cell [get_property $inst ref_name]
            set port [get_property $pin lib_pin_name]
            set next_gate $gate
            set next_inverted $inverted
            if {[string match bondpad* $cell]} {
                continue
            } elseif {[string match sg13g2_IOPadIn $cell]} {
                set kind pad
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                set kind buffer
                if {[string match sg13g2_inv* $cell]} {
                    set next_inverted [expr {!$inverted}]
                }
            } elseif {[string match sg13g2_slgcp* $cell] && $port eq "CLK"} {
                set kind gate
                set next_gate $name
            } elseif {[string match *clock_mux* $name]} {
                set kind mux
            } elseif {[string match RM_* $cell]} {
                set kind memory
            } elseif {[get_property $pin is_register_clock]} {
                set kind register
            } else {
                set kind other
            }
            set toggles -
            if {$kind in {pad buffer gate}} {
                set output [output_pins $inst]
                if {[llength $output] != 1} {
                    error "$name: [llength $output] outputs on a clock path"
                }
                set toggles [lindex [get_property $output activity] 0]
                lappend queue [list [get_nets -of_objects $output] $name $next_gate $next_inverted]
            } else {
                set toggles [lindex [get_property $pin activity] 0]
            }
            set data [expr {$kind in {gate register} ? [data_pin $inst $kind] : ""}]
            puts $tree [join [list $clock_name $kind $name $cell $port $driver $gate \
                {*}[pin_figures $pin [lindex $arrivals $inverted]] $toggles \
                {*}[pin_figures $data {slack_max slack_min}]] \t]
        }
    }
}
close $tree

puts "power propagated"
report_power -digits 6

# owners of cells without a unit in their names
set owners [open $out_dir/$window.owners.tsv w]
puts $owners "instance\tloads\tdrivers"
foreach inst [sta::network_leaf_instances] {
    set name [clean_name $inst]
    if {[string first . $name] >= 0 || [string match sg13g2_fill_* [get_property $inst ref_name]]} {
        continue
    }
    set loads {}
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set output [expr {[get_property $pin direction] eq "output"}]
        foreach other [get_pins -quiet -of_objects $net] {
            set other_inst [get_cells -of_objects $other]
            if {$other_inst eq $inst} {
                continue
            }
            set other_output [expr {[get_property $other direction] eq "output"}]
            if {$output && !$other_output} {
                lappend loads [clean_name $other_inst]
            } elseif {!$output && $other_output} {
                lappend drivers [clean_name $other_inst]
            }
        }
    }
    puts $owners [join [list $name [join [lsort -unique $loads] " "] [join [lsort -unique $drivers] " "]] \t]
}
close $owners

puts "BREAKDOWN WRITTEN $window"
