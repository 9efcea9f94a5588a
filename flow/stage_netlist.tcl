set stage_input $::env(STAGE)
source [file join [file dirname [info script]] setup.tcl]

# the stage's netlist, for the power script's simulation beside the stage's DEF
write_verilog -remove_cells [list $bond_pad $corner_cell {*}$io_fillers] $layout_dir/$stage_input.v
