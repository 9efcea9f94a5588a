{
  "top": "churubusco",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_control.sv",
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
    "rtl/bpm_core.sv",
    "rtl/churubusco.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "sample_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "churubusco_tb",
    "files": [
      "tb/bench_case.sv",
      "tb/spi_master.sv",
      "tb/result_monitor.sv",
      "tb/churubusco_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=numeric",
      "+test=markers",
      "+test=sustained",
      "+test=flush_open+arm_marker",
      "+test=spi",
      "+test=resets",
      "+test=reset_phase",
      "+test=train_reads",
      "+test=reconfig+fit_zero",
      "+test=overflow",
      "+test=capture_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
