rtl/dr_pkg.sv
model/dr_arith_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
rtl/recip_table.sv
rtl/merge_unit.sv
tb/unit/merge_unit_tb.sv
