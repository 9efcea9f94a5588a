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

# always-on buffers
# The trunks and the branches to the ungated registers switch in every workload window. Each of their
# nets drives one to four loads over at most 0.3 pF of wire, where a buf_16 draws about 0.04 mW at the
# typical corner and a buf_8 about 0.017 mW. They are sized down to buf_8, which keeps the slew at
# their loads under 0.25 ns at the slow corner. Buffers below a clock gate keep their size.
# The path to the ungated registers passes more of these buffers than the paths to the channels'
# coarse gates, so those registers come about 0.3 ns later at the slow corner. Their removal and hold
# paths gain from it, but the shift-mode port skew of the result_clk divider rises to 1.14 ns of its
# 1.2 ns (run r2).
set always_on_cell sg13g2_buf_8
proc always_on_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            continue
        }
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[always_on_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set block [ord::get_db_block]
set resized 0
foreach pad {u_pad_clk.u_cell u_pad_sample_clk.u_cell} {
    foreach inst [always_on_buffers [[[$block findInst $pad] findITerm p2c] getNet]] {
        if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
            $inst swapMaster [[ord::get_db] findMaster $always_on_cell]
            incr resized
        }
    }
}
puts "always-on clock buffers resized: $resized"

# always-on buffers sized by slew
# A buf_8 is more than many of these nets need, above all at the leaves of the ungated registers,
# which drive one to four registers. Each always-on buffer takes the smallest size that keeps the
# slew at its loads within 0.25 ns at the slow corner, or 0.15 ns where it drives registers or gates.
# Buffers that lead to the result port's clock registers keep their size, since the forwarded clock's
# port skew in shift mode is near its bound.
proc reaches_result_port {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || $load eq $inst} {
                continue
            }
            if {[string match {u_core.u_result_port.*} [$load getName]]} {
                return 1
            }
            if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] && [reaches_result_port $load]} {
                return 1
            }
        }
    }
    return 0
}
proc load_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set downsized 0
foreach pad {u_pad_clk.u_cell u_pad_sample_clk.u_cell} {
    foreach inst [always_on_buffers [[[$block findInst $pad] findITerm p2c] getNet]] {
        if {[reaches_result_port $inst]} {
            continue
        }
        set limit 0.25
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
                set limit 0.15
            }
        }
        set original [$inst getMaster]
        foreach size {2 4 8} {
            set master [[ord::get_db] findMaster sg13g2_buf_$size]
            if {[$master getWidth] >= [$original getWidth]} {
                break
            }
            $inst swapMaster $master
            if {[load_slew $inst] <= $limit} {
                set original_master($inst) $original
                incr downsized
                break
            }
            $inst swapMaster $original
        }
    }
}
puts "always-on clock buffers sized down by slew: $downsized"

# port skew of the capture registers
# A capture register far from its pad, such as a marker register beside the marker vote, can end a long
# branch whose buffers were all sized down. It then came 0.64 ns after the mean of the sample_clk port
# registers at the slow corner, over sign-off's 0.5 ns (layout run s1). The sized-down buffers on the
# latest register's path take their size back until the spread is within 0.35 ns on the placement's
# estimate, which leaves room for the extracted wires.
set port_skew_target 0.35
set capture_clocks [get_pins -quiet {u_core.u_capture_*.sample*/CLK u_core.u_capture_*.marker*/CLK}]
if {[llength $capture_clocks] != 45} {
    error "port skew: [llength $capture_clocks] capture register clock pins, 45 expected"
}
set restored 0
for {set round 0} {$round < 20} {incr round} {
    set total 0.0
    set latest ""
    set latest_arrival -1.0
    foreach pin $capture_clocks {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        if {$arrival > $latest_arrival} {
            set latest_arrival $arrival
            set latest $pin
        }
    }
    set spread [expr {$latest_arrival - $total / [llength $capture_clocks]}]
    puts [format "port skew: capture registers spread %.3f ns, latest %s" $spread [get_full_name $latest]]
    if {$spread <= $port_skew_target} {
        break
    }
    set net [[[$block findInst [get_full_name [get_property $latest instance]]] findITerm CLK] getNet]
    set changed 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            break
        }
        if {[info exists original_master($driver)]} {
            $driver swapMaster $original_master($driver)
            unset original_master($driver)
            incr restored
            incr changed
        }
        set net [[$driver findITerm A] getNet]
    }
    if {!$changed} {
        break
    }
}
puts "always-on clock buffers given their size back for port skew: $restored"

# channel coarse gates at the head of their trunk segments
# The tree builder balances each channel's coarse gate with a chain of buffers that serves that gate
# alone, and the chain keeps switching while the channel is stopped. Each gate is moved up to the head
# of its chain: it takes the chain's input, the chain carries the gated clock, and the chain's last
# buffer drives the gate's old loads. The buffers are not inverting, so every register sees the same
# clock, and the latency changes only by the wire from the gate's new place.
set channel_gates {}
foreach channel {x y ref} {
    lappend channel_gates u_core.u_channel_$channel.u_clk_gate.u_cell u_core.u_channel_$channel.u_sync_clk_gate.u_cell \
        u_core.u_channel_$channel.u_sample_clk_gate.u_cell u_core.u_capture_$channel.u_sample_clock_gate.u_cell
}
proc single_load_driver {net} {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
        return NULL
    }
    if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
        return NULL
    }
    return $driver
}
set moved_buffers 0
foreach name $channel_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        error "coarse gate $name not found"
    }
    set gate_clock [$gate findITerm CLK]
    set gate_output [$gate findITerm GCLK]
    set chain_last [single_load_driver [$gate_clock getNet]]
    if {$chain_last eq "NULL"} {
        continue
    }
    set head $chain_last
    set count 1
    while {[set above [single_load_driver [[$head findITerm A] getNet]]] ne "NULL"} {
        set head $above
        incr count
    }
    set head_input [$head findITerm A]
    set source_net [$head_input getNet]
    set last_net [[$chain_last findITerm X] getNet]
    set loads_net [$gate_output getNet]
    set gated_net [odb::dbNet_create $block ${name}_head]
    $gated_net setSigType CLOCK

    $head_input disconnect
    $gate_clock disconnect
    $gate_output disconnect
    $gate_clock connect $source_net
    $gate_output connect $gated_net
    $head_input connect $gated_net
    foreach iterm [$loads_net getITerms] {
        $iterm disconnect
        $iterm connect $last_net
    }
    odb::dbNet_destroy $loads_net
    set location [$head getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    puts "coarse gate $name moved above $count buffers to [$head getName]"
    incr moved_buffers $count
}
puts "buffers below the moved coarse gates: $moved_buffers"
detailed_placement
check_placement -verbose

# capture registers balanced
# Sign-off holds each capture register to within 0.5 ns of the mean arrival of every sample_clk
# register. The converter bits of each channel sit behind that channel's capture gate and the markers
# on leaves of their own, and the tree builder leaves these branches up to 0.45 ns from that mean at
# the slow corner (the Y bits and the markers late, over more buffers). A late branch loses a ballast
# buffer that the tree builder left beside its load, or else moves its head (the capture gate or the
# marker register) one buffer up the tree, and an early one gets a buffer at its head, until every
# branch is within 0.1 ns of the mean.
proc capture_branches {} {
    set branches {}
    foreach channel {x y ref} {
        dict set branches $channel.sample [get_pins u_core.u_capture_$channel.sample*/CLK]
        dict set branches $channel.marker [get_pins u_core.u_capture_$channel.marker*/CLK]
    }
    return $branches
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc branch_head {branch} {
    set block [ord::get_db_block]
    lassign [split $branch .] channel kind
    if {$kind eq "sample"} {
        return [[$block findInst u_core.u_capture_$channel.u_sample_clock_gate.u_cell] findITerm CLK]
    }
    set pin [lindex [dict get [capture_branches] $branch] 0]
    return [[$block findInst [get_full_name [get_property $pin instance]]] findITerm CLK]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set sample_registers {}
foreach pin [all_registers -clock sample_clk -rise_clock sample_clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
        lappend sample_registers $pin
    }
}
set balance_tolerance 0.1
# sign-off allows 150 ps at the typical corner
set balance_slew_max 0.15
set balance_buffer sg13g2_buf_4
set balance_inserted 0
set balance_bypassed 0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $sample_registers]
    set arrivals [dict map {branch pins} [capture_branches] {mean_arrival $pins}]
    puts [format "capture branches against %.3f: %s" $target [join [lmap {branch arrival} $arrivals {format %s\ %.3f $branch $arrival}] {, }]]
    set changed 0
    dict for {branch arrival} $arrivals {
        set head [branch_head $branch]
        set location [[$head getInst] getLocation]
        set place [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
        if {$arrival > $target + $balance_tolerance} {
            # a ballast buffer on the branch, between two nets of one load each and beside its load
            set ballast ""
            set net [$head getNet]
            for {set depth 0} {$depth < 12 && $ballast eq ""} {incr depth} {
                set driver [$net getFirstDriverInst]
                if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
                    break
                }
                set upper [[$driver findITerm A] getNet]
                if {[string match {capture_*} [$driver getName]]} {
                    set net $upper
                    continue
                }
                set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
                if {[llength $loads] == 1 && [llength [$upper getITerms]] == 2} {
                    set load_location [[[lindex $loads 0] getInst] getLocation]
                    set driver_location [$driver getLocation]
                    if {abs([lindex $load_location 0] - [lindex $driver_location 0]) + abs([lindex $load_location 1] - [lindex $driver_location 1]) < 25000} {
                        set ballast $driver
                    }
                }
                set net $upper
            }
            if {$ballast ne ""} {
                set output [[$ballast findITerm X] getNet]
                set input [[$ballast findITerm A] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                odb::dbInst_destroy $ballast
                odb::dbNet_destroy $output
                incr balance_bypassed
                incr changed
                continue
            }

            # otherwise the head itself moves one buffer up, and a marker register whose clock pin then
            # ends a long wire gets a repeater beside it, which is the head from then on
            if {[string match {*marker} $branch]} {
                set driver [[$head getNet] getFirstDriverInst]
                if {$driver ne "NULL" && [string match {capture_repeater*} [$driver getName]]} {
                    set head [$driver findITerm A]
                }
            }
            set net [$head getNet]
            set driver [$net getFirstDriverInst]
            if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
                continue
            }
            set upper [[$driver findITerm A] getNet]
            if {[llength [$upper getITerms]] > 8} {
                continue
            }
            $head disconnect
            $head connect $upper
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
            if {[string match {*marker} $branch] && [[$head getMTerm] getName] eq "CLK"} {
                estimate_parasitics -placement
                if {[get_property [get_pins [[$head getInst] getName]/CLK] slew_max] > $balance_slew_max} {
                    lassign [split $branch .] channel kind
                    insert_buffer -buffer_cell $balance_buffer -load_pins [dict get [capture_branches] $branch] \
                        -buffer_name capture_repeater_${channel}_marker -location $place
                }
            }
            incr balance_bypassed
            incr changed
        } elseif {$arrival < $target - $balance_tolerance} {
            lassign [split $branch .] channel kind
            if {$kind eq "sample"} {
                insert_buffer -buffer_cell $balance_buffer -net [[[$head getInst] findITerm GCLK] getNet] \
                    -buffer_name capture_balance_$channel -location $place
            } else {
                insert_buffer -buffer_cell $balance_buffer -load_pins [dict get [capture_branches] $branch] \
                    -buffer_name capture_balance_${channel}_marker -location $place
            }
            incr balance_inserted
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
}
puts "capture branch heads moved up the tree: $balance_bypassed"
puts "capture balance buffers: $balance_inserted"
estimate_parasitics -placement
set target [mean_arrival $sample_registers]
set worst 0.0
foreach pin [get_pins {u_core.u_capture_*.sample*/CLK u_core.u_capture_*.marker*/CLK}] {
    set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $target))}]
}
puts [format "port skew: capture registers at most %.3f ns from the mean of the sample_clk registers" $worst]
check_placement -verbose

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
