set stage_input 2_pdn
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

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
