build/x64/rtl/sram_256x128.sv
tb/models/fakeram_256x64.v
tb/unit/sram_256x128_x64_tb.sv
