$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sample_fifo.sv
rtl/window_control.sv
rtl/coef_memory.sv
rtl/tail_subtractor.sv
rtl/lsq_fitter.sv
rtl/tail_updater.sv
rtl/bpm_channel.sv
tb/channel_tb.sv
