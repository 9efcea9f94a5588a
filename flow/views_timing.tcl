source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set spef $views_dir/${design}_$corner.spef

# One corner a session, because with several corners loaded the fast model takes the slow delays.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $layout_dir/6_final.odb
read_sdc $::env(VIEW_FUNC_SDC)
set_propagated_clock [all_clocks]
set period [format %g [get_property [get_clocks clk] period]]
puts "clk period $period ns (grade $::env(VIEW_GRADE))"

# parasitics
# Sign-off's SPEF for the corner is copied in ahead of this session when it exists. Otherwise the router
# extracts with the platform's rules, which hold a single model, so every corner gets the same wires.
# The nets from the ports to the pads end on the bond pads, which the netlists leave out, so they are
# not written, as in sign-off's SPEF.
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set core_nets {}
    foreach net [[ord::get_db_block] getNets] {
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[$net getSigType] ni {POWER GROUND} && $bond_pad ni $masters} {
            lappend core_nets [$net getName]
        }
    }
    write_spef -nets [get_nets $core_nets] $spef
}
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set lib $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib

# the grade and its clk period ahead of the library group
set stream [open $lib]
set written [read $stream]
close $stream
set stream [open $lib w]
puts $stream "/* clk period $period ns (grade $::env(VIEW_GRADE)), from $::env(VIEW_FUNC_SDC) */"
puts -nonewline $stream $written
close $stream
