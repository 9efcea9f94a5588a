source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $layout_dir/reports

# corners
# Stages from the clock tree on time the fast corner beside the slow one, for hold.
if {[info exists with_fast_corner]} {
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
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

# Sign-off's fast corner takes the same extraction with its capacitance scaled by 0.88, so the fast
# values are the slow ones times 0.88 / 1.12.
if {[info exists with_fast_corner]} {
    set fast_scale [expr {0.88 / 1.12}]
    set_layer_rc -corner fast -layer Metal2 -resistance 4.50E-04 -capacitance [expr {1.48E-04 * $fast_scale}]
    set_layer_rc -corner fast -layer Metal3 -resistance 4.45E-04 -capacitance [expr {2.11E-04 * $fast_scale}]
    set_layer_rc -corner fast -layer Metal4 -resistance 4.34E-04 -capacitance [expr {1.24E-04 * $fast_scale}]
    set_layer_rc -corner fast -layer Metal5 -resistance 4.40E-04 -capacitance [expr {1.24E-04 * $fast_scale}]
    set_wire_rc -corner fast -signal -resistance 4.38E-04 -capacitance [expr {1.28E-04 * $fast_scale}]
    set_wire_rc -corner fast -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $fast_scale}]
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# extracted wires at each corner
# Sign-off's slow and fast corners take the typical extraction with its capacitance scaled by 1.12 and
# 0.88. The file as extracted is kept, and each corner reads a scaled copy.
set capacitance_scales {slow 1.12 fast 0.88}
proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::layout_dir/$name.spef
    set file [open $::layout_dir/$name.spef]
    set text [read $file]
    close $file
    foreach {corner scale} $::capacitance_scales {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "$name.spef has no capacitance unit of 1 PF"
        }
        set path $::layout_dir/${name}_$corner.spef
        set file [open $path w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $path
        file delete $path
    }
}

proc report_corner_slacks {} {
    foreach corner {slow fast} {
        foreach side {max min} {
            puts "worst slack $side $corner [format %.3f [worst_slack -$side -corner $corner]]"
        }
    }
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
