set stage_input 2_pdn
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# capture registers beside their pads
# Each converter bit and marker is registered in line with its pad, on the first free rows inside the
# core or past the SRAM that faces the pad, and held there. The sample_clk tree then reaches the 45 of
# them along the three converter edges, and no capture register ends a long branch inside the core.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set inset [expr {round($capture_inset * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set held_captures 0
foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_capture_(x|y|ref)\.(sample\\?\[([0-9]+)\\?\]|marker)} [$inst getName] -> channel bit index]} {
        continue
    }
    if {![string match {*df*} [[$inst getMaster] getName]]} {
        continue
    }
    set pad_name [expr {$index eq "" ? "u_pad_${channel}_marker.u_cell" : "u_pad_${channel}_sample_$index.u_cell"}]
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
        error "capture placement: no pad $pad_name for [$inst getName]"
    }
    set pad_box [$pad getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

    # the nearest place in line with the pad, or shifted along the edge, that clears every macro halo
    # and every capture register already held
    if {[$pad_box xMax] <= [$core xMin]} {
        set edge west
    } elseif {[$pad_box xMin] >= [$core xMax]} {
        set edge east
    } elseif {[$pad_box yMax] <= [$core yMin]} {
        set edge south
    } else {
        set edge north
    }
    set best ""
    for {set shift 0} {$shift <= 2 * $capture_shift_max} {incr shift} {
        set offset [expr {($shift % 2 ? -1 : 1) * (($shift + 1) / 2)}]
        if {$edge in {west east}} {
            set y [expr {[$core yMin] + (($pad_y - $height / 2 - [$core yMin]) / $row_step + $offset) * $row_step}]
            set along [expr {abs($y + $height / 2 - $pad_y)}]
            set depth $inset
            set moved 1
            while {$moved} {
                set moved 0
                foreach box $obstacles {
                    lassign $box x0 y0 x1 y1
                    if {$y >= $y1 || $y + $height <= $y0} {
                        continue
                    }
                    if {$edge eq "west" && $x0 < [$core xMin] + $depth + $width && $x1 > [$core xMin] + $depth} {
                        set depth [expr {$x1 - [$core xMin]}]
                        set moved 1
                    } elseif {$edge eq "east" && $x1 > [$core xMax] - $depth - $width && $x0 < [$core xMax] - $depth} {
                        set depth [expr {[$core xMax] - $x0}]
                        set moved 1
                    }
                }
                set depth [expr {(($depth + $site_step - 1) / $site_step) * $site_step}]
            }
            set x [expr {$edge eq "west" ? [$core xMin] + $depth : [$core xMax] - $depth - $width}]
        } else {
            set x [expr {[$core xMin] + (($pad_x - $width / 2 - [$core xMin]) / $site_step + $offset * $row_step / $site_step) * $site_step}]
            set along [expr {abs($x + $width / 2 - $pad_x)}]
            set depth $inset
            set moved 1
            while {$moved} {
                set moved 0
                foreach box $obstacles {
                    lassign $box x0 y0 x1 y1
                    if {$x >= $x1 || $x + $width <= $x0} {
                        continue
                    }
                    if {$edge eq "south" && $y0 < [$core yMin] + $depth + $height && $y1 > [$core yMin] + $depth} {
                        set depth [expr {$y1 - [$core yMin]}]
                        set moved 1
                    } elseif {$edge eq "north" && $y1 > [$core yMax] - $depth - $height && $y0 < [$core yMax] - $depth} {
                        set depth [expr {[$core yMax] - $y0}]
                        set moved 1
                    }
                }
                set depth [expr {(($depth + $row_step - 1) / $row_step) * $row_step}]
            }
            set y [expr {$edge eq "south" ? [$core yMin] + $depth : [$core yMax] - $depth - $height}]
        }
        if {$best eq "" || $along + $depth < $best} {
            set best [expr {$along + $depth}]
            set place [list $x $y]
        }
    }
    lassign $place x y
    lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set orientation R0
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            set orientation [$row getOrient]
            break
        }
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr held_captures
}
if {$held_captures != 45} {
    error "capture placement: $held_captures capture registers held, 45 expected"
}
puts "capture registers held beside their pads: $held_captures"

# first pass, each channel inside its guide
global_placement -timing_driven -density $place_density

# The guides are dropped for the second pass, so that buffers and spill-over can cross the band edges.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $place_density
report_design_area

# The chains are stitched after the last pass, so that their long hops across empty areas pull no cell.
source [file join [file dirname [info script]] scan_stitch.tcl]
check_supplies
check_setup -verbose -unconstrained_endpoints

save_stage 3_gpl
