`timescale 1ns/1ps

package cell_probe;

    logic gate_enable[string];
    logic output_level[string];
    realtime rise_at[string];
    realtime fall_at[string];

    // instance path below the design, without escapes
    function automatic string design_path(input string path);
        string plain = "";
        int start;
        for (int i = 0; i < path.len(); i++)
            if (path[i] != "\\" && path[i] != " ")
                plain = {plain, path[i]};
        start = 0;
        for (int i = 0; i + 5 <= plain.len(); i++)
            if (plain.substr(i, i + 4) == ".dut.") begin
                start = i + 5;
                break;
            end
        for (int i = plain.len() - 1; i >= start; i--)
            if (plain[i] == ".")
                return plain.substr(start, i - 1);
        return plain;
    endfunction

    function automatic logic enable(input string gate_cell);
        if (!gate_enable.exists(gate_cell))
            $fatal(1, "cell probe: no clock gate cell %s", gate_cell);
        return gate_enable[gate_cell];
    endfunction

    function automatic logic level(input string mux_cell);
        if (!output_level.exists(mux_cell))
            $fatal(1, "cell probe: no multiplexer cell %s", mux_cell);
        return output_level[mux_cell];
    endfunction

    function automatic void note_edge(input string name, input logic was, input logic level_now, input realtime at);
        if (was !== 1'b1 && level_now === 1'b1)
            rise_at[name] = at;
        if (was !== 1'b0 && level_now === 1'b0)
            fall_at[name] = at;
    endfunction

    // last rise or fall of a gate enable or multiplexer output, -1 if none yet
    function automatic realtime last_rise(input string cell_name);
        if (!gate_enable.exists(cell_name) && !output_level.exists(cell_name))
            $fatal(1, "cell probe: no probed cell %s", cell_name);
        return rise_at.exists(cell_name) ? rise_at[cell_name] : -1.0;
    endfunction

    function automatic realtime last_fall(input string cell_name);
        if (!gate_enable.exists(cell_name) && !output_level.exists(cell_name))
            $fatal(1, "cell probe: no probed cell %s", cell_name);
        return fall_at.exists(cell_name) ? fall_at[cell_name] : -1.0;
    endfunction

endpackage

module cell_probe_gate (
    input wire gate
);

    string name;
    logic was = 1'bx;

    initial begin
        name = cell_probe::design_path($sformatf("%m"));
        forever begin
            cell_probe::note_edge(name, was, gate, $realtime);
            cell_probe::gate_enable[name] = gate;
            was = gate;
            @(gate);
        end
    end

endmodule

module cell_probe_output (
    input wire out
);

    string name;
    logic was = 1'bx;

    initial begin
        name = cell_probe::design_path($sformatf("%m"));
        forever begin
            cell_probe::note_edge(name, was, out, $realtime);
            cell_probe::output_level[name] = out;
            was = out;
            @(out);
        end
    end

endmodule

// A random start draws a register apart from the level of its asynchronous reset, and a derived
// reset drawn low never falls, so the registers behind closed clock gates would keep their drawn
// values through rst_n. Every kit multiplexer output, the derived resets among them, is held high
// for the first 0.5 ns and then released, so that a reset whose driver is low falls and clears its
// registers, as the level does in silicon.
module cell_probe_settle;

    initial begin
        force sg13g2_mux2_1.X = 1'b1;
        #0.5;
        release sg13g2_mux2_1.X;
    end

endmodule

// The probes bind to kit cells because the cells keep their instance names in the RTL, in a
// flattened copy of it and in both netlists, where no other internal name survives. The layout
// resizes some multiplexers, the sample_clk domain's reset among them, to sg13g2_mux2_2.
bind sg13g2_slgcp_1 cell_probe_gate u_cell_probe (.gate(GATE));
bind sg13g2_mux2_1 cell_probe_settle u_cell_settle ();
bind sg13g2_mux2_1 cell_probe_output u_cell_output (.out(X));
bind sg13g2_mux2_2 cell_probe_output u_cell_output (.out(X));
