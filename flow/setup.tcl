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
