# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
# The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner, as at sign-off.
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set design churubusco
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# die and pad ring
# The die is set by the two longest sides, south and east, with 25 pads each.
#   2 x 140 (seal ring margin and bond pad) + 2 x 180 (pad and corner) + 25 x 80 + 20 (fillers) = 2660 um
# The 20 um of fillers give each supply pad at least 2 um of filler towards every neighbour
# (5 gaps on the south side, 7 on the east side).
set die_size 2660.0
set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set supply_gap_min 2.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70
set corner_cell sg13g2_Corner

# pad order, west and east from south to north, north and south from west to east
# A name in capitals is a supply pad of that kind, anything else is a port pattern.
set supply_masters [dict create VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]
set pad_order(west) {VDD VSS x_sample[0:6] IOVDD IOVSS x_sample[7:13] x_marker VDD VSS}
set pad_order(north) {VDD VSS rst_n sample_clk clk IOVDD IOVSS y_sample[0:13] y_marker VDD VSS}
set pad_order(south) {test_mode scan_en ref_sample[0:13] ref_marker spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS IOVDD IOVSS}
set pad_order(east) {IOVSS IOVDD VSS VDD IOVSS IOVDD result_data[0:15] result_valid result_frame result_clk}

# core
# The core sits 30 um inside the pad ring for the supply ring and the pad wiring, with its lower left corner
# on the site grid in x and on the row grid in y, and whole sites and rows inside.
#   origin (350.40, 351.54), 4082 sites x 518 rows = 1959.36 x 1958.04 um
set core_margin 30.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42

# keep-out, a quarter of the core width on a side, rounded out to whole sites and rows
#   1021 sites x 130 rows = 490.08 x 491.40 um in the south-east corner
set keepout_fraction 0.25
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}

# macros, lower left corners in um from the core origin, snapped to the site and track grid
# Each channel tile has its two memories face to face around a datapath band 432 um high. The reference
# tile ends one halo short of the keep-out, so that no sliver of row is left between them.
set macro_orientations {R0 MX R180 MY}
set macro_place {
    *u_channel_x*u_template_ram*   0.0     720.0   MX
    *u_channel_x*u_weight_ram*     0.0     1270.78 R0
    *u_channel_y*u_template_ram*   860.0   1288.48 MX
    *u_channel_y*u_weight_ram*     860.0   1839.26 R0
    *u_channel_ref*u_template_ram* 678.72  0.0     MX
    *u_channel_ref*u_weight_ram*   678.72  550.78  R0
    *u_results_ram*                1174.56 760.0   MX
}
set macro_halo 6.0

# soft guides for each channel's logic, in um from the core origin
set channel_guides {
    *u_channel_x*   0.0   838.78  800.0   1270.78
    *u_channel_y*   860.0 1407.26 1644.48 1839.26
    *u_channel_ref* 678.72 118.78 1463.2  550.78
}

# supply grid
set ring_width 10.0
set ring_spacing 2.0
set ring_offset 4.0
set rail_width 0.44
set strap_width 5.0
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 3.0
set sram_strap_pitch 12.0
set sram_strap_offset 3.2
set sram_strap_spacing 3.0

# routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set supply_layer_max TopMetal2

# scan
set scan_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_inputs {x_sample[0] x_sample[1] x_sample[2] y_sample[0] y_sample[1] y_sample[2] ref_sample[0] ref_sample[1]}
set scan_out_cells {*u_scan_out_0 *u_scan_out_1 *u_scan_out_2 *u_scan_out_3 *u_scan_out_4 *u_scan_out_5 *u_scan_out_6 *u_scan_out_7}
set scan_enable_port scan_en
set sample_clock_port sample_clk
set sync_first_stage *stage1*
set scan_hop_limit 100.0
set scan_hop_gate sg13g2_and2_1
set scan_head_cell sg13g2_sdfrbpq_1
set scan_head_inverter sg13g2_inv_2
set scan_tie_low sg13g2_tielo
set scan_tie_high sg13g2_tiehi

# placement
set place_density 0.60
# capture registers, from the core edge facing their pad, and rows or row heights along the edge
set capture_inset 3.0
set capture_shift_max 40
set utilization_max 0.54

# spare cells
# Each island holds one of every kind in the mix and its own tie cells. The flip-flop's clock, data and
# reset are tied low, so it sits in reset with its output at zero.
set spare_mix {
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1
    sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_dfrbpq_1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_ties_low 3
set spare_ties_high 1
set spare_tie_fanout 8
# region, instance patterns, grid pitch in um, fewest cells of the region in an island's square, islands
set spare_regions {
    channel_x      {*u_channel_x.*}                                           250.0 100 7
    channel_y      {*u_channel_y.*}                                           250.0 100 10
    channel_ref    {*u_channel_ref.*}                                         250.0 100 8
    record_packer  {*u_record_packer.*}                                       250.0 100 2
    results_buffer {*u_results_buffer.*}                                      250.0 200 2
    result_pads    {*u_result_port.result_*}                                  400.0 1   5
    result_port    {*u_result_port.*}                                         250.0 100 1
    spi_control    {*u_spi_port.* *u_control_registers.* *u_reset_control.*}  250.0 50  3
    capture_x      {*u_capture_x.sample* *u_capture_x.marker*}                500.0 1   4
    capture_y      {*u_capture_y.sample* *u_capture_y.marker*}                400.0 1   4
    capture_ref    {*u_capture_ref.sample* *u_capture_ref.marker*}            400.0 1   4
}
set spare_distance_max 300.0
