# rtl/churubusco.sv
s/assign result_data_pad\[7:0\]  = core_test_mode ? scan_out : core_result_data\[7:0\];/assign result_data_pad[7:0]  = core_test_mode ? {1'b0, scan_out[6:0]} : core_result_data[7:0];/
