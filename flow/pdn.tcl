set stage_input 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memory grid
# Metal5 runs across the memories, whose supply pins stand upright on Metal4, and joins TopMetal1 above.
# The offset keeps every VDD strap clear of the edges of the VDD! and VDDARRAY! pins in all four
# orientations, since a strap that only grazes a pin gets no via.
define_pdn_grid -name memory -macro -cells $sram_master -voltage_domains CORE -orient $macro_orientations \
    -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing $sram_strap_spacing -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
