tb/models/ICGx1_ASAP7_75t_L.v
build/recovery_held/rtl/sync_2ff.sv
build/recovery_held/rtl/clock_gate.sv
build/recovery_held/rtl/csr_bridge.sv
tb/unit/csr_bridge_held_tb.sv
