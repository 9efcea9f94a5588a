tb/bench_case.sv
tb/spi_master.sv
tb/result_monitor.sv
tb/churubusco_tb.sv
