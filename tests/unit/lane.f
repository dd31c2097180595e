rtl/bdp_clock_gate.sv
rtl/bdp_lane_solve.sv
rtl/bdp_lane.sv
tests/unit/lane_solve_checks.sv
tests/unit/bdp_lane_tb.sv
