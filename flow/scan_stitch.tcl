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

# registers by clock
set core_box [$block getCoreArea]
set strip_width [expr {([$core_box xMax] - [$core_box xMin]) / 28}]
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
    set strip [expr {int(($x - [$core_box xMin]) / $strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    dict lappend domains [lindex $source 0] [list $strip $along $inst]
    if {[lindex $source 1] % 2} {
        lappend inverted $inst
    }
}
if {[llength $unknown]} {
    error "scan: [llength $unknown] registers reach no clock port, for example [lindex $unknown 0]"
}

# location order, west to east in strips that alternate north and south
set chains {}
set clk_registers [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $domains clk]]] {lindex $entry 2}]
set count [llength $clk_registers]
set clk_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains [lrange $clk_registers $first $last]
}
lappend chains [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $domains $sample_clock_port]]] {lindex $entry 2}]

# Registers on the inverted clock shift first, so the chain needs no lockup latch. A chain never ends on
# the first stage of a synchronizer, whose capture would then be checked as a crossing.
set ordered {}
foreach members $chains {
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

# stitch
# Each chain ends on the input of its scan-out buffer, which the RTL ties low and muxes onto a result pad.
foreach members $ordered scan_in $scan_inputs hook_pattern $scan_out_cells {
    set hooks [lsearch -all -inline -glob $hook_names $hook_pattern]
    if {[llength $hooks] != 1} {
        error "scan: $hook_pattern matches [llength $hooks] scan-out buffers"
    }
    set previous [pad_output_net $scan_in]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block [$inst getName]_scan_q]
        }
        set previous [$q getNet]
    }
    set hook [$block findInst [lindex $hooks 0]]
    set hook_input [$hook findITerm A]
    $hook setDoNotTouch 0
    $hook_input disconnect
    $hook_input connect $previous
    $hook setDoNotTouch 1
    puts "scan: chain [lsearch -exact $scan_out_cells $hook_pattern] from $scan_in to [lindex $hooks 0], [llength $members] registers"
}
