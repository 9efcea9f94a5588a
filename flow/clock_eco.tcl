set stage_input $::env(ECO_INPUT)
set with_fast_corner 1
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set stage $::env(ECO_STAGE)

# always-on clock loads fed early, on the routed database
# The tree builder brings every load of a clock to the insertion delay of the gated registers. The
# loads that hang below no gate of their own get it from chains of buffers that switch in every
# workload window, whether or not a channel works. Three kinds of load need no balanced clock:
# - registers that hang below no clock gate: the enable, SPI and reset synchronizers, the marker
#   vote's write flag, the arming counter and the flush register. Their inputs cross from the other
#   clock, come from pads under a maximum delay that ignores clock latency, or are tied, and what they
#   launch within their clock changes seldom (a reset, an enable, a synchronized pin), so hold and
#   removal repair on those paths costs little switching. The capture ports' enables gate the
#   converter bits, so their repair lands on nets that follow the converter;
# - the SPI port's receive and frame gates, whose registers take and give only SPI and configuration
#   data, which change only during an SPI access;
# - the channels' synchronizer gates, whose balancing delay moves below them (see below).
# Each such load is hung from the nearest net of its always-on tree that stays and arrives no later,
# and the chains left without loads are removed. A leaf buffer that serves two or more such loads
# moves with them. The capture registers keep their balanced clock, since sign-off holds them to the
# mean of the sample_clk registers, and so do the result port's registers and clock mux, since its
# forwarded clock has a port skew in shift mode near its bound, and the SPI port's send gate, whose
# MISO register sign-off holds to the mean of the clk registers.
# In the shift mode every register lies on a scan path from a port, and sign-off holds each to within
# 1.2 ns of the mean of its clock's registers at every corner. So a load takes no net that arrives more
# than 1.0 ns before that mean at the slow corner, which binds, on the placement's estimate.
set kept_sinks {u_core.u_capture_*.sample* u_core.u_capture_*.marker* u_core.u_result_port.*}
set quiet_gates {u_core.u_spi_port.u_receive_clock_gate.u_cell u_core.u_spi_port.u_frame_clock_gate.u_cell}
set coarse_gates {u_core.u_channel_*.u_clk_gate.u_cell u_core.u_channel_*.u_sample_clk_gate.u_cell
    u_core.u_capture_*.u_sample_clock_gate.u_cell}
set clock_pads {clk u_pad_clk.u_cell sample_clk u_pad_sample_clk.u_cell}
set shift_window 1.0
# the kit's fanout limit, which holds on clock nets too
set fanout_limit 8
# slew at a moved load at the slow corner: 0.15 ns at a register, as the clock tree stage holds its
# always-on buffers to, and 0.25 ns at a buffer or gate
set slew_limits {register 0.15 buffer 0.25}

# synchronizer gates
# Each channel's synchronizer gate clocks the registers that bring its FIFO's write pointer and
# overflow toggle across from sample_clk, and stops only for a disabled channel. The tree builder
# balanced it with always-on buffers above it. It takes its clock instead from the net that feeds its
# channel's clk gate, and buffers below it, which stop with it, bring its registers back to their
# arrival, so that their paths into the channel keep their timing.
set sync_gates {}
foreach channel {x y ref} {
    lappend sync_gates u_core.u_channel_$channel.u_sync_clk_gate.u_cell u_core.u_channel_$channel.u_clk_gate.u_cell
}
set sync_buffer sg13g2_buf_1
set sync_tolerance 0.05

set block [ord::get_db_block]

proc master_name {inst} {
    return [[$inst getMaster] getName]
}
proc is_clock_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [master_name $inst]]
}
proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [master_name $inst]]
}
proc is_gate {inst} {
    return [regexp {^sg13g2_s?lgcp} [master_name $inst]]
}
proc matches {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# a load that moves on its own: a free register or a quiet gate
proc movable {inst} {
    if {[is_flop $inst]} {
        return [expr {![matches $inst $::kept_sinks]}]
    }
    return [matches $inst $::quiet_gates]
}

# the always-on nets of one clock, from the pad down to the first gate, mux or register
proc always_on_nets {net} {
    set nets [list $net]
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend nets {*}[always_on_nets [output_net $inst]]
        }
    }
    return $nets
}

# a net dies when each of its loads moves away or is a buffer whose net dies
proc net_dies {net} {
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
        return 0
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[info exists ::moving($inst)]} {
            continue
        }
        if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL" && [net_dies [output_net $inst]]} {
            continue
        }
        return 0
    }
    return 1
}

# the loads that stay below a net, other than buffers: gates, muxes and kept registers
proc kept_ends {net} {
    set ends {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[info exists ::moving($inst)]} {
            continue
        }
        if {[is_clock_buffer $inst]} {
            if {[output_net $inst] ne "NULL"} {
                lappend ends {*}[kept_ends [output_net $inst]]
            }
        } else {
            lappend ends [$inst getName]
        }
    }
    return $ends
}

# a net that feeds a channel's or capture port's coarse gate keeps its load, so that the channels'
# trees keep their arrival
proc feeds_coarse_gate {net} {
    foreach iterm [net_loads $net] {
        if {[matches [$iterm getInst] $::coarse_gates]} {
            return 1
        }
    }
    return 0
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [pin_of $iterm] arrival_max_rise]
        }
    }
    return 0.0
}
proc mean_clock_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [net_loads $net] {
        set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}
# registers below a gate's output, through buffers
proc registers_below {net} {
    set pins {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend pins {*}[registers_below [output_net $inst]]
        } elseif {[is_flop $inst]} {
            lappend pins [pin_of $iterm]
        }
    }
    return $pins
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# connections and places before the change, to find the nets that the router lays again
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[master_name $inst]:[$inst getLocation]:[$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set before([$net getName]) [net_signature $net]
    }
}
global_route -start_incremental

estimate_parasitics -placement
set moved 0
set removed 0
set moved_pins {}

# the synchronizer gates first, onto their channel's clk gate net
set sync_registers {}
foreach {sync_name gate_name} $sync_gates {
    set sync [$block findInst $sync_name]
    set gate [$block findInst $gate_name]
    if {$sync eq "NULL" || $gate eq "NULL"} {
        error "synchronizer gates: $sync_name or $gate_name not found"
    }
    set clock_pin [$sync findITerm CLK]
    set registers [registers_below [[$sync findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
        error "synchronizer gates: no registers below $sync_name"
    }
    dict set sync_registers $sync_name [list $registers [mean_arrival $registers]]
    set target [[$gate findITerm CLK] getNet]
    set old [$clock_pin getNet]
    if {$old eq $target} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $target
    lappend moved_pins $sync_name/CLK
    puts "synchronizer gate $sync_name from [$old getName] to [$target getName]"
    incr moved
}

foreach {clock pad} $clock_pads {
    set root [[[$block findInst $pad] findITerm p2c] getNet]
    set nets [always_on_nets $root]
    set clock_registers {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_property $pin instance] is_macro]} {
            lappend clock_registers $pin
        }
    }
    set floor [expr {[mean_arrival $clock_registers] - $shift_window}]
    puts [format "always-on %s: %d registers, no load earlier than %.3f ns" $clock [llength $clock_registers] $floor]

    # the loads that move, and the leaf buffers that serve two or more of them alone
    array unset ::moving
    set units {}
    foreach net $nets {
        set free {}
        set others 0
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![is_clock_buffer $inst] && [movable $inst]} {
                lappend free $iterm
            } else {
                incr others
            }
        }
        if {[llength $free] == 0} {
            continue
        }
        set driver [$net getFirstDriverInst]
        if {$others == 0 && [llength $free] >= 2 && $driver ne "NULL" && [string match {sg13g2_buf_*} [master_name $driver]]} {
            set ::moving($driver) 1
            lappend units [$driver findITerm A]
        } else {
            foreach iterm $free {
                set ::moving([$iterm getInst]) 1
                lappend units $iterm
            }
        }
    }

    # the nets that stay, with their loads, places and arrival; a net that serves only registers, or
    # only the result port, takes no new load
    set staying {}
    foreach net $nets {
        if {[net_dies $net]} {
            continue
        }
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && [info exists ::moving($driver)]} {
            continue
        }
        set serves_more 0
        set count 0
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists ::moving($inst)]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL" && [net_dies [output_net $inst]]} {
                    continue
                }
                if {![is_flop $inst]} {
                    set serves_more 1
                }
                incr count
            }
            lappend places [inst_centre $inst]
        }
        if {!$serves_more || [feeds_coarse_gate $net]} {
            continue
        }
        set ends [kept_ends $net]
        if {[llength [lsearch -all -inline -not $ends {u_core.u_result_port.*}]] == 0} {
            continue
        }
        dict set staying [$net getName] [list $net $count $places [net_arrival $net]]
    }

    # each unit to the nearest net that stays, arrives no later, has room below the fanout limit, and
    # keeps the slew at each of its loads within 0.25 ns (a register over 0.15 ns gets a leaf below)
    foreach unit $units {
        set inst [$unit getInst]
        set here [inst_centre $inst]
        set arrival [net_arrival [$unit getNet]]
        set choices {}
        dict for {name entry} $staying {
            lassign $entry net count places net_time
            if {$count >= $fanout_limit || $net_time > $arrival || $net_time < $floor} {
                continue
            }
            set nearest ""
            foreach place $places {
                set d [distance $here $place]
                if {$nearest eq "" || $d < $nearest} {
                    set nearest $d
                }
            }
            lappend choices [list $nearest $name]
        }
        set old [$unit getNet]
        set best ""
        foreach choice [lrange [lsort -integer -index 0 $choices] 0 5] {
            lassign $choice best_distance name
            lassign [dict get $staying $name] net count places net_time
            $unit disconnect
            $unit connect $net
            estimate_parasitics -placement
            set worst 0.0
            foreach iterm [net_loads $net] {
                set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
            }
            if {$worst <= [dict get $slew_limits buffer]} {
                set best $name
                break
            }
            $unit disconnect
            $unit connect $old
        }
        if {$best eq ""} {
            puts "always-on $clock: [$inst getName] stays on [$old getName]"
            continue
        }
        dict set staying $best [list $net [expr {$count + 1}] [concat $places [list $here]] $net_time]
        puts [format "always-on %s: %s from %s to %s, %.0f um away, %.3f ns earlier" $clock [$inst getName] \
            [$old getName] $best [expr {$best_distance / 1000.0}] [expr {$arrival - $net_time}]]
        lappend moved_pins [$inst getName]/[[$unit getMTerm] getName]
        incr moved
    }

    # buffers of the tree left without loads
    set tree_buffers {}
    foreach net $nets {
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && [string match {sg13g2_buf_*} [master_name $driver]]} {
            lappend tree_buffers [$driver getName]
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $tree_buffers {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} {
                continue
            }
            if {[llength [net_loads $output]] == 0 && [llength [$output getBTerms]] == 0} {
                puts "always-on $clock: removed [$inst getName] ([master_name $inst])"
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set changed 1
            }
        }
    }
}
puts "always-on loads: $moved loads moved, $removed buffers removed"

# buffers below each moved synchronizer gate until its registers are back at their arrival
set sync_inserted 0
foreach {sync_name gate_name} $sync_gates {
    lassign [dict get $sync_registers $sync_name] registers old_arrival
    set sync [$block findInst $sync_name]
    set place [inst_centre $sync]
    set place [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    for {set round 0} {$round < 24} {incr round} {
        estimate_parasitics -placement
        set arrival [mean_arrival $registers]
        if {$arrival >= $old_arrival - $sync_tolerance} {
            break
        }
        insert_buffer -buffer_cell $sync_buffer -net [[$sync findITerm GCLK] getNet] \
            -buffer_name sync_balance_[string map {. _} [regsub {\.u_cell$} $sync_name {}]]_$round -location $place
        incr sync_inserted
    }
    set arrival [mean_arrival $registers]
    puts [format "synchronizer gate %s: registers at %.3f ns, %.3f before" $sync_name $arrival $old_arrival]
    if {$arrival < $old_arrival - $sync_tolerance} {
        error "synchronizer gates: $sync_name stays early"
    }
}
puts "synchronizer gates: $sync_inserted buffers below them"

# late capture branches
# The moves leave some marker registers at the end of a chain of buffers with one load each, built to
# bring the loads that shared it to the tree's delay. A marker register that arrives more than 0.1 ns
# after the mean of the sample_clk registers loses the highest such buffer above it, one at a time,
# while it stays within 0.1 ns of that mean and the slew at the buffer's load within 0.25 ns.
set capture_tolerance 0.1
set sample_registers {}
foreach pin [all_registers -clock sample_clk -rise_clock sample_clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
        lappend sample_registers $pin
    }
}
set bypassed 0
foreach marker [get_pins {u_core.u_capture_*.marker*/CLK}] {
    set register [$block findInst [get_full_name [get_property $marker instance]]]
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set target [mean_arrival $sample_registers]
        set arrival [get_property $marker arrival_max_rise]
        if {$arrival <= $target + $capture_tolerance} {
            break
        }
        set top ""
        set net [[$register findITerm CLK] getNet]
        while {1} {
            set driver [$net getFirstDriverInst]
            if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [master_name $driver]] || [llength [net_loads $net]] != 1} {
                break
            }
            set top $driver
            set net [[$driver findITerm A] getNet]
        }
        if {$top eq "" || [llength [net_loads $net]] >= $fanout_limit} {
            break
        }
        set output [[$top findITerm X] getNet]
        set load [lindex [net_loads $output] 0]
        $load disconnect
        $load connect $net
        estimate_parasitics -placement
        set arrival_after [get_property $marker arrival_max_rise]
        if {$arrival_after < [mean_arrival $sample_registers] - $capture_tolerance || [get_property [pin_of $load] slew_max] > [dict get $slew_limits buffer]} {
            $load disconnect
            $load connect $output
            break
        }
        puts [format "capture branch: %s loses %s (%s), %.3f to %.3f ns against %.3f" [$register getName] [$top getName] \
            [master_name $top] $arrival $arrival_after $target]
        odb::dbInst_destroy $top
        odb::dbNet_destroy $output
        incr bypassed
    }
}
puts "capture branches: $bypassed buffers bypassed"
detailed_placement
check_placement -verbose

# a moved register whose clock pin ends a long wire of a trunk net gets a leaf buffer beside it
set leaf_buffer sg13g2_buf_2
set leaves 0
estimate_parasitics -placement
foreach name $moved_pins {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![is_flop $inst] || [get_property $pin slew_max] <= [dict get $slew_limits register]} {
        continue
    }
    set place [inst_centre $inst]
    insert_buffer -buffer_cell $leaf_buffer -load_pins [list $pin] -buffer_name always_on_leaf_$leaves \
        -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    puts "always-on loads: leaf buffer for $name"
    incr leaves
}
if {$leaves} {
    detailed_placement
    check_placement -verbose
}

# slew at the moved loads
estimate_parasitics -placement
set worst_slew 0.0
foreach name $moved_pins {
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set limit [dict get $slew_limits [expr {[is_flop $inst] ? "register" : "buffer"}]]
    if {$slew > $limit} {
        error [format "always-on loads: slew %.3f ns at %s, over %.2f ns" $slew $name $limit]
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
}
puts [format "always-on loads: worst slew at a moved load %.3f ns" $worst_slew]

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

report_corner_slacks
report_tns -digits 3
report_clock_latency -corner slow -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $layout_dir/reports/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $layout_dir/reports/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/${stage}_limits.txt
