source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch {mode ceil}} {
    set steps [expr {$value / $pitch}]
    switch $mode {
        ceil {set steps [expr {ceil($steps - 1e-6)}]}
        floor {set steps [expr {floor($steps + 1e-6)}]}
        round {set steps [expr {round($steps)}]}
    }
    return [format %.3f [expr {$steps * $pitch}]]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# die and core
set ring_inside [expr {$io_offset + $pad_depth}]
set core_x [snap [expr {$ring_inside + $core_margin}] $site_width]
set core_y [snap [expr {$ring_inside + $core_margin}] $row_height]
set core_limit [expr {$die_size - $ring_inside - $core_margin}]
set core_width [snap [expr {$core_limit - $core_x}] $site_width floor]
set core_height [snap [expr {$core_limit - $core_y}] $row_height floor]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts "core origin ($core_x, $core_y), size $core_width x $core_height um"

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $io_offset

set supply_pads [dict create]
dict for {kind master} $supply_masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    dict set supply_pads $kind [lsort -dictionary $found]
}

proc port_pad {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad ring: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pad ring: port $port reaches no pad"
}

set side_length [expr {$die_size - 2 * $ring_inside}]
set supply_count 0
foreach side {west north south east} {
    set pads {}
    foreach token $pad_order($side) {
        if {[dict exists $supply_masters $token]} {
            lappend pads [list $token supply]
        } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend pads [list "$base\[$bit\]" port]
            }
        } else {
            lappend pads [list $token port]
        }
    }

    # A supply pad needs a filler towards each neighbour, the corner included. Spare length is spread
    # over every gap where that leaves each supply gap its minimum, and over the supply gaps alone where not.
    set count [llength $pads]
    set spare [expr {$side_length - $count * $pad_width}]
    set gaps {}
    set supply_gaps 0
    for {set index 0} {$index <= $count} {incr index} {
        set before [expr {$index > 0 && [lindex $pads $index-1 1] eq "supply"}]
        set after [expr {$index < $count && [lindex $pads $index 1] eq "supply"}]
        lappend gaps [expr {$before || $after}]
        incr supply_gaps [expr {$before || $after}]
    }
    set even [expr {floor($spare / ($count + 1))}]
    if {$even >= $supply_gap_min} {
        set widths [lrepeat [expr {$count + 1}] $even]
    } else {
        set share [expr {floor($spare / $supply_gaps)}]
        if {$share < $supply_gap_min} {
            error "pad ring: $side side leaves $share um between supply pads"
        }
        set widths {}
        foreach supply $gaps {
            lappend widths [expr {$supply ? $share : 0.0}]
        }
    }

    set row IO_[string toupper $side]
    set position $ring_inside
    foreach pad $pads width [lrange $widths 0 end-1] {
        set position [expr {$position + $width}]
        lassign $pad name kind
        if {$kind eq "port"} {
            place_pad -row $row -location $position [port_pad $name]
        } else {
            set master [dict get $supply_masters $name]
            set free [dict get $supply_pads $name]
            set pick [lsearch -glob $free *_${side}_*]
            if {$pick < 0 && [llength $free]} {
                set pick 0
            }
            if {$pick >= 0} {
                place_pad -row $row -location $position [lindex $free $pick]
                dict set supply_pads $name [lreplace $free $pick $pick]
            } else {
                place_pad -master $master -row $row -location $position u_pad_[string tolower $name]_$side$supply_count
            }
            incr supply_count
        }
        set position [expr {$position + $pad_width}]
    }
}

dict for {kind left} $supply_pads {
    if {[llength $left]} {
        error "pad ring: $kind pads $left are not in the pad order"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        error "pad ring: [$inst getName] is not placed"
    }
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners $corner_cell
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getName]
    }
}
place_bondpad -bond $bond_pad -offset [list 5.0 [expr {-1.0 * $io_offset / 2}]] $pad_cells

# Signal pins move from the pad opening on TopMetal2 to the bond pad's Metal5, the top signal layer,
# which lies under the same 70 um square. Supply pins stay on TopMetal2 with the grid.
set pin_layer [$tech findLayer $signal_layer_max]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin $pin_layer {*}$box
        }
        $bpin setPlacementStatus "FIRM"
    }
}
remove_io_rows

# keep-out
set keepout_width [snap [expr {$core_width * $keepout_fraction}] $site_width]
set keepout_height [snap [expr {$core_width * $keepout_fraction}] $row_height]
set keepout [list [format %.3f [expr {$core_x + $core_width - $keepout_width}]] $core_y \
                  [format %.3f [expr {$core_x + $core_width}]] [format %.3f [expr {$core_y + $keepout_height}]]]
puts "keep-out $keepout_width x $keepout_height um at ([lindex $keepout 0], [lindex $keepout 1])"
create_blockage -region $keepout
lassign [lmap value $keepout {dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# The rows are cut back to the keep-out's west edge, so that no filler or tap lands inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
        continue
    }
    set site_dbu [[$row getSite] getWidth]
    set sites [expr {($keepout_x1 - [$box xMin]) / $site_dbu}]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $site_dbu
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
    }
}
set placed {}
foreach {pattern x y orient} $macro_place {
    set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $matches] != 1} {
        error "macros: $pattern matches [llength $matches] instances"
    }
    set inst [$block findInst [lindex $matches 0]]
    $inst setOrient $orient
    $inst setLocation [dbu [snap [expr {$core_x + $x}] $site_width round]] [dbu [snap [expr {$core_y + $y}] $track_pitch_y round]]
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName]
}
foreach inst $macros {
    if {[$inst getName] ni $placed} {
        error "macros: [$inst getName] has no place"
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] scan_swap.tcl]

# channel guides
foreach {pattern x1 y1 x2 y2} $channel_guides {
    set name guide_[string trim $pattern *]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region [dbu [expr {$core_x + $x1}]] [dbu [expr {$core_y + $y1}]] \
        [dbu [expr {$core_x + $x2}]] [dbu [expr {$core_y + $y2}]]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
            incr members
        }
    }
    puts "$name: $members cells"
}

save_stage 1_floorplan
