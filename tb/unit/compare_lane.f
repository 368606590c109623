rtl/dr_pkg.sv
model/dr_arith_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
rtl/compare_lane.sv
tb/unit/compare_lane_tb.sv
