set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# slow corner, memory last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# pads only where the rtl places them, or input pads turn up as buffers
set_dont_use {sg13g2_IOPad*}

# registers keep their names, polarity and duplicates for the rtl equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every port lands on a pad pin, so the layout adds no port buffers
set_layout_estimate -no_port_buffers

# units stay apart so that every cell carries its unit in its name, for the floorplan guides and
# per-unit counts, while the core and the result port are flattened to keep the launch clock mux at the
# name that the constraints give it
set_keep_hierarchy {
    bpm_channel capture_port marker_vote sample_fifo window_control coef_memory tail_subtractor
    lsq_fitter tail_updater record_packer results_buffer spi_port control_registers reset_control
}

read_rtl -top churubusco $sources
# the constraints that the layout closes against, from the make file
read_sdc $::env(SYNTH_SDC)

# an instantiated clock gate whose enable folds to 1 would otherwise be removed
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/churubusco.v
