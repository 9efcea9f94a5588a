{
  "top": "churubusco",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/capture_port.sv",
    "rtl/marker_vote.sv",
    "rtl/sample_fifo.sv",
    "rtl/window_control.sv",
    "rtl/coef_memory.sv",
    "rtl/tail_subtractor.sv",
    "rtl/lsq_fitter.sv",
    "rtl/tail_updater.sv",
    "rtl/bpm_channel.sv",
    "rtl/record_packer.sv",
    "rtl/results_buffer.sv",
    "rtl/result_port.sv",
    "rtl/spi_port.sv",
    "rtl/control_registers.sv",
    "rtl/reset_control.sv",
    "rtl/bpm_core.sv",
    "rtl/churubusco.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "sample_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "churubusco_tb",
    "files": ["tb/churubusco_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
