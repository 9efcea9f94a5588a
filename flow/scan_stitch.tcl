set scan_masters [dict values $scan_map]
set hook_names {}
foreach inst [$block getInsts] {
    lappend hook_names [$inst getName]
}

proc pad_output_net {port} {
    set bterm [$::block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} {
            continue
        }
        foreach pad_iterm [$pad getITerms] {
            if {[[$pad_iterm getMTerm] getIoType] eq "OUTPUT"} {
                return [$pad_iterm getNet]
            }
        }
    }
    error "scan: $port reaches no input pad"
}

# Walks back from a clock pin to the clock port, through buffers, inverters, gates, muxes and dividers.
# Returns the port and the number of inversions on the way, or an empty list.
proc clock_source {net depth} {
    if {$depth > 40 || $net eq "NULL"} {
        return {}
    }
    if {[info exists ::clock_memo([$net getId])]} {
        return $::clock_memo([$net getId])
    }
    set result {}
    foreach bterm [$net getBTerms] {
        set result [list [$bterm getName] 0]
    }
    foreach iterm [$net getITerms] {
        if {$result ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isPad]} {
            foreach pad_iterm [$driver getITerms] {
                if {[[$pad_iterm getMTerm] getName] eq "pad"} {
                    set result [clock_source [$pad_iterm getNet] [expr {$depth + 1}]]
                }
            }
            continue
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set inputs [list $clock_pin]
        } else {
            set inputs {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            set source [clock_source [$input getNet] [expr {$depth + 1}]]
            if {[lindex $source 0] in [list $::sample_clock_port clk]} {
                set inversions [lindex $source 1]
                if {[string match *_inv_* [$master getName]]} {
                    incr inversions
                }
                set result [list [lindex $source 0] $inversions]
                break
            }
        }
    }
    set ::clock_memo([$net getId]) $result
    return $result
}

# position along a Hilbert curve over the core, so that chain neighbours stay close
proc curve_index {x y order} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set right [expr {($x & $size) > 0}]
        set up [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# registers by clock
set core_box [$block getCoreArea]
set cell_size [expr {max([$core_box dx], [$core_box dy]) / 1024.0}]
set domains [dict create clk {} $sample_clock_port {}]
set unknown {}
set inverted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet] 0]
    if {$source eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$core_box xMin]) / $cell_size) & 1023}]
    set row [expr {int(($y - [$core_box yMin]) / $cell_size) & 1023}]
    dict lappend domains [lindex $source 0] [list [curve_index $column $row 10] $inst]
    if {[lindex $source 1] % 2} {
        lappend inverted $inst
    }
}
if {[llength $unknown]} {
    error "scan: [llength $unknown] registers reach no clock port, for example [lindex $unknown 0]"
}

# chains in curve order, balanced by length
set chains {}
set clk_registers [lmap entry [lsort -integer -index 0 [dict get $domains clk]] {lindex $entry 1}]
set count [llength $clk_registers]
set clk_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains [lrange $clk_registers $first $last]
}
lappend chains [lmap entry [lsort -integer -index 0 [dict get $domains $sample_clock_port]] {lindex $entry 1}]

# Each chain starts at its end nearer the scan input pad. Registers on the inverted clock shift first, so
# the chain needs no lockup latch. A chain never ends on the first stage of a synchronizer, whose capture
# would then be checked as a crossing.
set ordered {}
foreach members $chains scan_in $scan_inputs {
    set pad_box [[[lindex [[[$block findBTerm $scan_in] getNet] getITerms] 0] getInst] getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    lassign [[lindex $members 0] getLocation] head_x head_y
    lassign [[lindex $members end] getLocation] tail_x tail_y
    if {abs($tail_x - $pad_x) + abs($tail_y - $pad_y) < abs($head_x - $pad_x) + abs($head_y - $pad_y)} {
        set members [lreverse $members]
    }
    set falling {}
    set rising {}
    foreach inst $members {
        if {$inst in $inverted} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set members [concat $falling $rising]
    set tail [expr {[llength $members] - 1}]
    while {$tail > 0 && [string match $sync_first_stage [[lindex $members $tail] getName]]} {
        incr tail -1
    }
    if {$tail < [llength $members] - 1} {
        set moved [lindex $members $tail]
        set members [linsert [lreplace $members $tail $tail] end $moved]
    }
    lappend ordered $members
}

# A long hop gets a gate at its start, so that its wire loads no functional net. The gate passes the
# scan data only while the scan enable is asserted, so the hop and the scan input behind it stay still
# in the functional mode, where the register selects its functional data anyway.
set hop_master [[ord::get_db] findMaster $scan_hop_gate]
set hop_limit [expr {$scan_hop_limit * [$block getDbUnitsPerMicron]}]
set hop_enable [[[lindex $ordered 0 0] findITerm SCE] getNet]
set hops 0
proc scan_hop {net from_x from_y to_x to_y} {
    if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $::hop_limit} {
        return $net
    }
    set gate [odb::dbInst_create $::block $::hop_master scan_hop_$::hops]
    set hop_net [odb::dbNet_create $::block scan_hop_${::hops}_out]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $::hop_enable
    [$gate findITerm X] connect $hop_net
    $gate setLocation [expr {min($from_x, [$::core_box xMax] - 10000)}] $from_y
    $gate setPlacementStatus PLACED
    incr ::hops
    return $hop_net
}

# the core's edge beside a scan input pad
proc pad_point {scan_in} {
    set pad_box [[[lindex [[[$::block findBTerm $scan_in] getNet] getITerms] 0] getInst] getBBox]
    set inset [expr {5 * [$::block getDbUnitsPerMicron]}]
    set x [expr {max([$::core_box xMin] + $inset, min([$::core_box xMax] - $inset, ([$pad_box xMin] + [$pad_box xMax]) / 2))}]
    set y [expr {max([$::core_box yMin] + $inset, min([$::core_box yMax] - $inset, ([$pad_box yMin] + [$pad_box yMax]) / 2))}]
    return [list $x $y]
}

# chain heads
# A chain whose first register shifts on the rising edge gets a head register beside its scan input pad,
# on the falling edge of a clock branch of the chain's domain. The tester drives the scan input 1 ns after the clock pin, well before the clock
# reaches a register behind the channel and memory gates, so a rising-edge first register needs more hold
# delay than the functional bound on the same input allows. The head captures half a period later and
# takes a tied-low data input, so it holds zero in the functional mode. Its reset is tied off, because a
# release from the reset synchronizer would have only half a period to reach it. The sample_clk chain gets
# no head: its tree is shallow enough for shift hold at its first register, and the input pad's slow
# falling edge would put a falling-edge head 0.9 ns behind the domain's other port registers.
set head_master [[ord::get_db] findMaster $scan_head_cell]
set head_inverter_master [[ord::get_db] findMaster $scan_head_inverter]
set tie_low_master [[ord::get_db] findMaster $scan_tie_low]
set tie_high_master [[ord::get_db] findMaster $scan_tie_high]
set heads 0
# the register that a pad's input feeds in the functional mode, through buffers
proc port_register {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
        if {$depth < 4 && [string match {sg13g2_buf_*} $master]} {
            set found [port_register [[$inst findITerm X] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# whether a clock net is reached through a multiplexer (the result port's launch clock)
proc through_mux {net depth} {
    if {$depth > 40 || $net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match *_mux* [[$driver getMaster] getName]]} {
            return 1
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                return [through_mux [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return 0
}

# The head's clock branch is that of the pad's own port register where it lies in the chain's domain, so
# that it arrives with the other port registers, and otherwise that of the chain's first register. A
# first register on the result port's launch clock lends no branch, since a head there would time its
# scan input against the launch clock in the functional mode: the next register on clk does.
proc head_clock_net {members scan_in} {
    set first [lindex $members 0]
    foreach member $members {
        if {![through_mux [[$member findITerm CLK] getNet] 0]} {
            set first $member
            break
        }
    }
    set branch [[$first findITerm CLK] getNet]
    set register [port_register [pad_output_net $scan_in] 0]
    if {$register ne ""} {
        set register_branch [[$register findITerm CLK] getNet]
        set source [clock_source $register_branch 0]
        if {[lindex $source 0] eq [lindex [clock_source $branch 0] 0] && [lindex $source 1] % 2 == 0} {
            return $register_branch
        }
    }
    return $branch
}

proc chain_head {chain members scan_in} {
    set first [lindex $members 0]
    set head [odb::dbInst_create $::block $::head_master scan_head_$chain]
    set inverter [odb::dbInst_create $::block $::head_inverter_master scan_head_${chain}_inverter]
    set tie_low [odb::dbInst_create $::block $::tie_low_master scan_head_${chain}_tie_low]
    set tie_high [odb::dbInst_create $::block $::tie_high_master scan_head_${chain}_tie_high]
    set clock_net [odb::dbNet_create $::block scan_head_${chain}_clock]
    set low_net [odb::dbNet_create $::block scan_head_${chain}_low]
    set high_net [odb::dbNet_create $::block scan_head_${chain}_high]
    [$inverter findITerm A] connect [head_clock_net $members $scan_in]
    [$inverter findITerm Y] connect $clock_net
    [$tie_low findITerm L_LO] connect $low_net
    [$tie_high findITerm L_HI] connect $high_net
    [$head findITerm CLK] connect $clock_net
    [$head findITerm D] connect $low_net
    [$head findITerm SCE] connect [[$first findITerm SCE] getNet]
    [$head findITerm RESET_B] connect $high_net
    lassign [pad_point $scan_in] x y
    foreach inst [list $head $inverter $tie_low $tie_high] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr ::heads
    return $head
}

set chain 0
set headed {}
foreach members $ordered scan_in $scan_inputs {
    set first [lindex $members 0]
    set domain [lindex [clock_source [[$first findITerm CLK] getNet] 0] 0]
    if {$first ni $inverted && $domain ne $sample_clock_port} {
        set members [linsert $members 0 [chain_head $chain $members $scan_in]]
    }
    lappend headed $members
    incr chain
}
set ordered $headed

# stitch
# Each chain ends on the input of its scan-out buffer, which the RTL ties low and muxes onto a result pad.
foreach members $ordered scan_in $scan_inputs hook_pattern $scan_out_cells {
    set hooks [lsearch -all -inline -glob $hook_names $hook_pattern]
    if {[llength $hooks] != 1} {
        error "scan: $hook_pattern matches [llength $hooks] scan-out buffers"
    }
    # A chain whose first register lies far from its pad starts with a gated hop beside the pad, since the
    # converter keeps that pin moving in every functional window.
    set previous [pad_output_net $scan_in]
    lassign [pad_point $scan_in] from_x from_y
    foreach inst $members {
        lassign [$inst getLocation] to_x to_y
        set previous [scan_hop $previous $from_x $from_y $to_x $to_y]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block [$inst getName]_scan_q]
        }
        set previous [$q getNet]
        lassign [list $to_x $to_y] from_x from_y
    }
    set hook [$block findInst [lindex $hooks 0]]
    set hook_input [$hook findITerm A]
    lassign [$hook getLocation] to_x to_y
    set previous [scan_hop $previous $from_x $from_y $to_x $to_y]
    $hook setDoNotTouch 0
    $hook_input disconnect
    $hook_input connect $previous
    $hook setDoNotTouch 1
    puts "scan: chain [lsearch -exact $scan_out_cells $hook_pattern] from $scan_in to [lindex $hooks 0], [llength $members] registers"
}
puts "scan: $hops long hops gated by the scan enable, $heads chain heads on the falling edge"
