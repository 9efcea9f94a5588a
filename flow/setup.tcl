source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $layout_dir/reports

foreach lib $slow_libs {
    read_liberty $lib
}

if {[info exists stage_input]} {
    read_db $layout_dir/$stage_input.odb
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $design
}

read_sdc $sdc_file
source $platform_dir/setRC.tcl

# wire values fitted to sign-off's slow-corner extraction
# The platform gives each cut 2 ohm where the technology LEF and sign-off's extraction give 20, and
# its capacitance per layer leaves out the slow corner's scale of 1.12.
set_layer_rc -layer Metal2 -resistance 4.50E-04 -capacitance 1.48E-04
set_layer_rc -layer Metal3 -resistance 4.45E-04 -capacitance 2.11E-04
set_layer_rc -layer Metal4 -resistance 4.34E-04 -capacitance 1.24E-04
set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.24E-04
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_wire_rc -signal -resistance 4.38E-04 -capacitance 1.28E-04
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are unconnected, for example [lindex $open 0]"
    }
}
