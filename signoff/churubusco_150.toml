include = "signoff/churubusco_150.limits.toml"
design = "design_150.json"

[files]
synth = "build/synth/churubusco.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_150.sdc"]

# the kit's views with its I/O cells and bond pads, which the pad ring places
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# pad views beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the board's 5 pF on each output lies above the output pad's Liberty limit but inside its delay tables
[[timing.macro_pin]]
name = ["u_pad_result_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "board load of 5 pF on every output pad, within the range of the pad's delay tables"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_channel_*.u_fifo.write_gray[*", "u_core.u_channel_*.u_fifo.read_gray[*", "u_core.u_channel_*.u_fifo.overflow_toggle$*"]
reason = "FIFO pointers cross in Gray code and the overflow event as a toggle, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_channel_*.u_fifo.g_entry[*].stored*"]
reason = "FIFO words are read only behind the synchronized write pointer, which is published after the word is written"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_control_registers.channel_enable*"]
reason = "channel enables change only while idle and reach the converter-domain clock gates through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are asynchronous to clk and are oversampled through two-flop synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins are held by the tester for the whole of each mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset_control.flush*"]
modes = ["func"]
reason = "the flush register asserts the converter-domain reset asynchronously, and its release passes the same reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n drives every asynchronous reset from the pin"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the layout flow swaps in scan registers after the floorplan and stitches eight chains after placement; in test mode result_data[7:0] carry the chain outputs, so the functional mode (scan_en and test_mode at 0) is compared over every output"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# activity gating at the pins: markers around each branch close, quiet stretches, table access,
# enables and resets with the gates closed, clk stopped outside and within a write span, and a channel
# disabled across an arming flush and enabled again while disarmed
[[extra_bench]]
top = "gating_tb"
files = ["tb/bench_case.sv", "tb/spi_master.sv", "tb/result_monitor.sv", "tests/cell_probe.sv", "tests/gating_tb.sv"]
plusargs = ["+test=close", "+test=quiet", "+test=access", "+test=enables", "+test=resets", "+test=overflow", "+test=rearm"]
timescale = "1ns/1ps"

# resets alone and together at their shortest lengths, in mid-train and swept over each crossing
# between the clocks, with STATUS and the register reset values after each, and the sample_clk
# gates after rst_n read through probes bound to the gate cells
[[extra_bench]]
top = "reset_tb"
files = ["tb/bench_case.sv", "tb/spi_master.sv", "tb/result_monitor.sv", "tests/cell_probe.sv", "tests/reset_tb.sv"]
plusargs = ["+test=power_up +seed=1", "+test=spi +seed=1", "+test=rst_traffic +seed=1", "+test=capture +seed=1", "+test=arm +seed=1", "+test=overflow +seed=1", "+test=together +seed=1", "+test=first_sample +seed=1", "+test=power_up +seed=2", "+test=spi +seed=2", "+test=rst_traffic +seed=2", "+test=capture +seed=2", "+test=arm +seed=2", "+test=overflow +seed=2", "+test=together +seed=2", "+test=first_sample +seed=2"]
timescale = "1ns/1ps"
