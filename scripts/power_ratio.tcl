source flow/settings.tcl

# views at the chosen corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$::env(POWER_CORNER) eq "typ"} {
    set libs [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]
} elseif {$::env(POWER_CORNER) eq "slow"} {
    set libs $slow_libs
} elseif {$::env(POWER_CORNER) eq "fast"} {
    set libs $fast_libs
} else {
    error "unknown corner $::env(POWER_CORNER)"
}
foreach lib $libs {
    read_liberty $lib
}

# netlist and wires
if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $design
}
read_sdc $::env(POWER_SDC)
puts "clk period [format %g [get_property [get_clocks clk] period]]"
source $platform_dir/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# activity of the window
read_vcd -scope churubusco_tb/dut $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
