source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/6_final.odb

# netlists
set physical_cells [list $bond_pad $corner_cell {*}$io_fillers sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1]
write_verilog -remove_cells $physical_cells $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/${design}_pg.v

# constraints of each mode, headed by the grade and the mode's clk period
# The clock tree is built, so every clock is written as propagated.
set grade $::env(VIEW_GRADE)
set mode_sdc [dict create func $::env(VIEW_FUNC_SDC) shift $::env(VIEW_SHIFT_SDC)]
foreach mode {func shift} {
    set_mode $mode
    read_sdc [dict get $mode_sdc $mode]
    set_propagated_clock [all_clocks]
    set sdc $views_dir/${design}_$mode.sdc
    write_sdc -digits 4 $sdc
    set period [format %g [get_property [get_clocks clk] period]]
    puts "$mode: clk period $period ns (grade $grade)"
    set stream [open $sdc]
    set written [read $stream]
    close $stream
    set stream [open $sdc w]
    puts $stream "# clk period $period ns (grade $grade, $mode mode), from [dict get $mode_sdc $mode]"
    puts -nonewline $stream $written
    close $stream
}

# abstract
# The signal pins lie on Metal5 under each bond pad for the router. For the abstract they are moved up
# to the opening on TopMetal2, where the supply pins already are and where the bond wire lands.
set block [ord::get_db_block]
set pad_layer [[ord::get_db_tech] findLayer $supply_layer_max]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer_max} {
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $pad_layer {*}$corners
            }
        }
    }
}
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
