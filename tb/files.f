tb/xbar_slice_tb.sv
