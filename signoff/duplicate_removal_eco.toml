# ----------------------------------------------------------------
# duplicate_removal_eco.toml : sign-off configuration of release 1.1
# ----------------------------------------------------------------
# Release 1.1 is release 1.0's routed layout with the counter ECO. Every
# limit of the block holds for it. Modes, macros, scan, crossings and
# structure are those of the block's own configuration.
include = ["signoff/duplicate_removal.limits.toml", "signoff/duplicate_removal_eco.frozen.toml"]
design  = "build/eco/design.json"
name    = "duplicate_removal_eco"

[files]
synth = "build/eco/synth/duplicate_removal.v"
def   = "build/flow_route/results/asap7/duplicate_removal/eco/6_final.def"
gds   = "build/flow_route/results/asap7/duplicate_removal/eco/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/duplicate_removal.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duplicate_removal.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset enters its domains only through a three-flop chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_bridge.request_level", "u_csr_bridge.ack_level"]
reason = "the register request and its acknowledge cross as levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_bridge.address_hold", "u_csr_bridge.write_data_hold", "u_csr_bridge.write_hold"]
to     = ["u_csr_bridge.core_addr", "u_csr_bridge.core_wdata", "u_csr_bridge.core_we"]
reason = "held in reg_clk from the request until the acknowledge, and loaded into clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_bridge.read_data_hold"]
to     = ["u_csr_bridge.csr_rdata"]
reason = "held in clk while the acknowledge level is high, and loaded into reg_clk when the synchronized acknowledge rises"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fw*_data[251]", "fw*_data[252]", "fw*_data[253]", "fw*_data[254]", "fw*_data[255]"]
reason = "the merge count and reserved bits of an incoming record are ignored and set to zero at admission"

# ----------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------
# The cone of the changed counters gives 852 cells to copy and 764 to
# sweep, 107 of them repair cells of release 1.0 (run eco-2). Repair on
# the new cones may add up to 250 cells. The router rewires the nets that
# the edit touched and moves some neighbours' wires, and removed and new
# nets count as rerouted too.
[[goal]]
figure = "cells_added"
min = 852
max = 1100

[[goal]]
figure = "cells_removed"
min = 764
max = 764

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# ----------------------------------------------------------------
# Counters at all ones
# ----------------------------------------------------------------
# Reaching all ones takes 2^32 increments, so the directed run deposits a
# count next to it through a module bound into the counter file. That
# reaches inside the design, which the main bench may not do.
[[extra_bench]]
top      = "duplicate_removal_tb"
files    = ["build/eco/model/dr_arith_pkg.sv", "build/eco/model/dr_model_pkg.sv", "build/eco/tb/dr_stimulus_pkg.sv",
            "build/eco/tb/duplicate_removal_tb.sv", "build/eco/tb/dr_latency_monitor.sv"]
plusargs = ["+test=directed"]

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------
# The block's layout faults, planted in release 1.1's layout, and one of
# the ECO itself. The own checks read that layout with OWN_CONFIG.
[[fault]]
name    = "eco_wire_on_reserved_track"
build   = "python3 tests/faults/wire_on_reserved_track.py build/flow_route/results/asap7/duplicate_removal/eco/6_final.def"
command = "make check-reserved OWN_CONFIG=signoff/duplicate_removal_eco.toml"
says    = "check_reserved_tracks: FAIL"

[[fault]]
name    = "eco_bank_256x256_in_layout"
build   = "sed -i '0,/ fakeram_256x128 + /s// fakeram7_256x256 + /' build/flow_route/results/asap7/duplicate_removal/eco/6_final.def"
command = "make check-macros OWN_CONFIG=signoff/duplicate_removal_eco.toml"
says    = "check_no_256x256: FAIL"
needs   = ["build/synth/duplicate_removal.v"]

[[fault]]
name    = "eco_cut_scan_input"
build   = "python3 tests/faults/cut_scan_input.py build/flow_route/results/asap7/duplicate_removal/eco/6_final.def"
command = "make check-scan OWN_CONFIG=signoff/duplicate_removal_eco.toml"
says    = "FAIL  scan chain"

# A counter that wraps again must fail the patched bench. Only the
# project's runs reach all ones, by a deposit that sign-off's bench
# cannot make, so the fault is judged by that run.
[[fault]]
name    = "eco_counter_wraps"
patch   = "tests/faults/eco_counter_wraps.patch"
build   = "make eco-source"
command = "make eco-bench BENCH_SIMULATORS=verilator BENCH_RUNS=+test=directed"
says    = "FAIL  verilator test=directed"
release = true
