# core clock
create_clock -name clk -period 6.6667 [get_ports clk]

# converter clock
create_clock -name sample_clk -period 10.0 [get_ports sample_clk]

# result port clocks
# result_launch_clk is declared on the output of the test-mode clock mux, since the tree builder fails on a
# generated clock at the divider register's own output. The mux passes the divider while test_mode is low.
create_generated_clock -name result_launch_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_core.u_result_port.u_launch_clock_mux.u_cell/X]
# result_clk comes from a divider on the falling edge of clk and rises 1.5 core periods after each rising
# edge of result_launch_clk, so its waveform takes master edges 4, 6 and 8.
create_generated_clock -name result_clk -source [get_ports clk] -edges {4 6 8} [get_ports result_clk]

# margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# functional mode holds test_mode low, which selects the divided launch clock and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# functional mode holds scan_en low, so the scan path of every register is idle
set_case_analysis 0 [get_ports scan_en]

# board
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# converter buses
set converter_inputs [get_ports {x_sample[*] x_marker y_sample[*] y_marker ref_sample[*] ref_marker}]
set_input_delay -clock sample_clk -max 4.5 $converter_inputs
set_input_delay -clock sample_clk -min 1.0 $converter_inputs

# result port
set result_outputs [get_ports {result_data[*] result_valid result_frame}]
set_output_delay -clock result_clk -max 6.5 $result_outputs
set_output_delay -clock result_clk -min -1.0 $result_outputs

# spi
set_output_delay -clock clk -max 3.6 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]
# the MISO register changes only in the cycle after a synchronized SCLK falling edge and then holds for at
# least one more cycle (a testbench assertion checks that it never changes in two consecutive cycles), so
# the pad path gets two core cycles for setup and keeps its hold check on the launching edge
set_multicycle_path -setup 2 -to [get_ports spi_miso]
set_multicycle_path -hold 1 -to [get_ports spi_miso]

# SCLK, CS and MOSI are asynchronous to clk and enter through two-flop synchronizers. The zero input delay
# only gives the timer an arrival, the bound keeps the pad-to-first-stage path short, and hold does not
# apply to inputs that the board does not time to clk.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock clk 0.0 $spi_inputs
set_max_delay 6.6 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# reset
# rst_n clears every register asynchronously and is released through a synchronizer in each domain. The
# bound keeps the assertion within one core period across the reset tree, and hold does not apply to an
# input with no board timing.
set_max_delay 6.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# clk and sample_clk are asynchronous. Every crossing from the converter domain is a Gray write pointer or
# overflow toggle into a two-flop synchronizer, or a FIFO word held stable under the synchronized pointer,
# so each path is bounded to one core period less margin and has no hold relation.
set_max_delay 6.6 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks clk]
# the read pointers and channel enables cross into the converter domain through two-flop synchronizers and
# the flush through the converter reset synchronizer, with the same bound and no hold relation
set_max_delay 6.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sample_clk]
