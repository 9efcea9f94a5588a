set stage_input 3_gpl
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# areas that take no island
set avoid {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend avoid [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc avoided {x y} {
    foreach box $::avoid {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# cell centres of each region
set functional {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        lappend functional $inst
    }
}
foreach {region patterns pitch fewest planned} $spare_regions {
    set members($region) {}
}
foreach inst $functional {
    set name [$inst getName]
    foreach {region patterns pitch fewest planned} $spare_regions {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            set box [$inst getBBox]
            lappend members($region) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}

# island places
# The region's cells are counted on a grid from the core's corner. Each square with enough of them
# takes an island at the region cell nearest their centroid, which is placeable by construction.
set islands {}
foreach {region patterns pitch fewest planned} $spare_regions {
    if {![llength $members($region)]} {
        error "spares: region $region matches no cell"
    }
    set step [expr {$pitch * $dbu}]
    array unset squares
    foreach point $members($region) {
        lassign $point x y
        set key [expr {int(($x - [$core xMin]) / $step)}],[expr {int(($y - [$core yMin]) / $step)}]
        lappend squares($key) $point
    }
    puts "spares: $region squares [lsort -integer -decreasing [lmap key [array names squares] {llength $squares($key)}]]"
    set chosen [lsort [lmap key [array names squares] {
        if {[llength $squares($key)] < $fewest} continue
        set key
    }]]
    if {![llength $chosen]} {
        set most 0
        foreach key [array names squares] {
            if {[llength $squares($key)] > $most} {
                set most [llength $squares($key)]
                set chosen [list $key]
            }
        }
    }
    if {[llength $chosen] != $planned} {
        error "spares: region $region takes [llength $chosen] islands where the plan has $planned"
    }
    set index 0
    foreach key $chosen {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $squares($key) {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set mean_x [expr {$sum_x / [llength $squares($key)]}]
        set mean_y [expr {$sum_y / [llength $squares($key)]}]
        set best ""
        foreach point $squares($key) {
            lassign $point x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set place $point
            }
        }
        if {[avoided {*}$place]} {
            error "spares: island $region $index falls into the keep-out or a macro"
        }
        lappend islands [list $region $index {*}$place]
        incr index
    }
}

# The functional cells are legalized and held first, so that each island takes free sites around its
# place and pushes no register or datapath cell aside.
detailed_placement
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# islands
set tie_low_master [$db findMaster $spare_tie_low]
set tie_high_master [$db findMaster $spare_tie_high]
set spare_count 0
foreach island $islands {
    lassign $island region index x y
    set prefix spare_${region}_${index}
    set cells {}
    set slot 0
    foreach master_name $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        lappend cells [odb::dbInst_create $block $master ${prefix}_[format %02d $slot]_[string range $master_name 7 end]]
        incr slot
    }

    # Flip-flop pins go first, so that they all fall on a low tie.
    set pins {}
    foreach inst [lsort -command {apply {{a b} {
        expr {([[$b getMaster] findMTerm CLK] ne "NULL") - ([[$a getMaster] findMTerm CLK] ne "NULL")}
    }}} $cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins $iterm
            }
        }
    }
    set ties {}
    for {set tie 0} {$tie < $spare_ties_low} {incr tie} {
        lappend ties [odb::dbInst_create $block $tie_low_master ${prefix}_tie_low_$tie] L_LO
    }
    for {set tie 0} {$tie < $spare_ties_high} {incr tie} {
        lappend ties [odb::dbInst_create $block $tie_high_master ${prefix}_tie_high_$tie] L_HI
    }
    if {[llength $pins] > [llength $ties] / 2 * $spare_tie_fanout} {
        error "spares: [llength $pins] inputs in an island with room for [expr {[llength $ties] / 2 * $spare_tie_fanout}]"
    }
    set tie_index 0
    foreach {tie output} $ties {
        set net [odb::dbNet_create $block ${prefix}_tie_$tie_index]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins [expr {$tie_index * $spare_tie_fanout}] [expr {($tie_index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr tie_index
    }

    # Gates and ties are held, flip-flops are left free, because a held flip-flop stops the tree builder.
    foreach inst $cells {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        incr spare_count
    }
}

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set report [open $layout_dir/reports/3_spares.txt w]
foreach island $islands {
    lassign $island region index x y
    puts $report [format "%s %d %.2f %.2f" $region $index [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report
puts "spares: [llength $islands] islands, $spare_count cells, [llength $functional] functional cells"
check_supplies

save_stage 3_spares
