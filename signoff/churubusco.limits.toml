kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[timing]
max_delay_ns = 7.2

# core clock from a pad
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# converter data clock, asynchronous to clk
[[timing.clock]]
name = ["sample_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.22]

# result port clocks, clk divided by two, launched and forwarded
[[timing.clock]]
name = ["result_*"]
modes = ["func"]
period_ns = 14.5455
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["result_*"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.22]
optional = true

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# converter buses against the forwarded sample clock
[[timing.port]]
name = ["x_sample*", "x_marker", "y_sample*", "y_marker", "ref_sample*", "ref_marker"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# result port against the forwarded result clock
[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [-1.0, 6.5]
load_ff = 5000
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 5000
against = "pin"

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 5000
against = "pin"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# sustained bunch rate at the minimum spacing of 16 samples
[[goal]]
figure = "bench_bunch_rate_khz"
min = 6250

# the bench measures from the sample_clk edge that captures a window's last sample to the launch of
# its first record word; the 20 cycles from the converter pins to the result pins less up to 9.0 ns
# before that edge and about 9 ns of clock tree and output pad after it leave 17 at 150 MHz
[[goal]]
figure = "bench_record_latency_cycles"
max = 17

# pad-limited die, 2660 um square, set by the 25 pads of the south and east sides
[[goal]]
figure = "die_area_um2"
max = 7075600
