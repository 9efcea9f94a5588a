`timescale 1ns/1ps

module random_start;

    // A random start draws a register apart from the level of its asynchronous reset, and a
    // derived reset drawn low never falls, so the registers behind closed clock gates would keep
    // their drawn values through rst_n. Each derived reset is held high for the first 0.5 ns and then
    // released, so that one whose driver is low falls and clears its registers, as the level does
    // in silicon. The released testbench acts first at 1 ns.
    initial begin
        force churubusco_tb.dut.u_core.clk_rst_n = 1'b1;
        force churubusco_tb.dut.u_core.sample_rst_n = 1'b1;
        force churubusco_tb.dut.u_core.u_result_port.forward_rst_n = 1'b1;
        #0.5;
        release churubusco_tb.dut.u_core.clk_rst_n;
        release churubusco_tb.dut.u_core.sample_rst_n;
        release churubusco_tb.dut.u_core.u_result_port.forward_rst_n;
    end

endmodule
