../../rtl/bdp_clock_gate.sv
../../rtl/bdp_tracker.sv
tracker_checks.sv
tracker_tb.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
