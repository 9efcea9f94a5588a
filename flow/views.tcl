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

# constraints of each mode
# The clock tree is built, so every clock is written as propagated.
foreach mode {func shift} {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views_dir/${design}_$mode.sdc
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
