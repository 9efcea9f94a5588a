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
    set registers($region) {}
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
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend members($region) $point
            if {[string match {*df*} [[$inst getMaster] getName]]} {
                lappend registers($region) $point
            }
            break
        }
    }
}

# island places
# The region's cells are counted on a grid from the core's corner. The fullest squares, as many as the
# plan gives the region, each take an island at the region cell nearest their centroid, which is
# placeable by construction. Each of them must hold at least the region's floor of cells.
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
    set ranked [lsort -decreasing -integer -index 1 [lmap key [lsort [array names squares]] {list $key [llength $squares($key)]}]]
    if {[llength $ranked] < $planned} {
        error "spares: region $region covers [llength $ranked] squares where the plan has $planned islands"
    }
    set chosen {}
    foreach entry [lrange $ranked 0 [expr {$planned - 1}]] {
        lassign $entry key count
        if {$count < $fewest} {
            error "spares: region $region takes a square with $count cells, under its floor of $fewest"
        }
        lappend chosen $key
    }
    set chosen [lsort $chosen]
    set index 0
    set places {}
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
        lappend places $place
    }

    # Each island then moves to the region cell nearest the centre of the registers that it serves,
    # the centre that halves their largest Manhattan distance, so that outlying registers at a square's
    # edge are not left beyond the reach of every island.
    for {set round 0} {$round < 10 && [llength $registers($region)]} {incr round} {
        set served [lrepeat [llength $places] {}]
        foreach point $registers($region) {
            lassign $point x y
            set nearest 0
            set best ""
            set island 0
            foreach place $places {
                set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $island
                }
                incr island
            }
            lset served $nearest [concat [lindex $served $nearest] [list $point]]
        }
        set moved 0
        set island 0
        foreach group $served {
            if {[llength $group]} {
                set sums [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
                set differences [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
                set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
                set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
                set centre_x [expr {($sum + $difference) / 2}]
                set centre_y [expr {($sum - $difference) / 2}]
                set best ""
                foreach point $members($region) {
                    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set place $point
                    }
                }
                if {$place ne [lindex $places $island]} {
                    lset places $island $place
                    set moved 1
                }
            }
            incr island
        }
        if {!$moved} {
            break
        }
    }
    foreach place $places {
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
