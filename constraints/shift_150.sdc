# tester clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name sample_clk -period 40.0 [get_ports sample_clk]

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# test mode selects clk for the result registers, bypasses the reset synchronizers and routes the scan
# outputs to result_data[7:0]
set_case_analysis 1 [get_ports test_mode]
# shift mode holds scan_en high, so every scan register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# board
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# tester ports
# the tester times every port against both of its clocks, because the scan chains of the two domains
# enter and leave through the same buses
set tester_inputs [get_ports {x_sample[*] x_marker y_sample[*] y_marker ref_sample[*] ref_marker \
    spi_sclk spi_cs_n spi_mosi rst_n}]
foreach clock {clk sample_clk} {
    set_input_delay -clock $clock -max 10.0 -add_delay $tester_inputs
    set_input_delay -clock $clock -min 1.0 -add_delay $tester_inputs
    set_output_delay -clock $clock -max 10.0 -add_delay [all_outputs]
    set_output_delay -clock $clock -min 0.0 -add_delay [all_outputs]
}

# clock domain crossings
# the functional crossings between clk and sample_clk carry no scan data, and each ends in a synchronizer or a
# register loaded under a synchronized pointer, so they keep the functional bound with no hold relation. They
# are named register to register, because the tester ports are timed against both clocks.
set sample_registers [all_registers -clock sample_clk]
set core_registers [all_registers -clock clk]
set_max_delay 6.6 -ignore_clock_latency -from $sample_registers -to $core_registers
set_false_path -hold -from $sample_registers -to $core_registers
# the same bound for the read pointers, enables and flush that cross from clk into the converter domain
set_max_delay 6.6 -ignore_clock_latency -from $core_registers -to $sample_registers
set_false_path -hold -from $core_registers -to $sample_registers
