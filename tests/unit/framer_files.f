../../rtl/bdp_clock_gate.sv
../../rtl/bdp_framer.sv
framer_checks.sv
framer_tb.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
