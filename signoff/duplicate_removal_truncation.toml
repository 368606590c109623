# ----------------------------------------------------------------
# duplicate_removal_truncation.toml : sign-off of release 1.4
# ----------------------------------------------------------------
# Release 1.4 is release 1.3's routed layout with the truncated-event
# flag built from release 1.3's spare cells, in the metal layers alone.
# Limits, modes, macros, scan, crossings and structure are release 1.3's.
# Equivalence holds the fixed layout to the patched RTL synthesized anew.
include = ["signoff/duplicate_removal_900.limits.toml", "signoff/duplicate_removal_truncation.frozen.toml"]
design  = "build/truncation/design.json"
name    = "duplicate_removal_truncation"

[files]
synth = "build/truncation/synth/duplicate_removal.v"
def   = "build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def"
gds   = "build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/duplicate_removal_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duplicate_removal_900.sdc"]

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
# Targets of the fix
# ----------------------------------------------------------------
# Only spares are used, and only wires and vias on M1 to M7 change. About
# 16 spares with 45 rewired pins touch about 35 nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Flat timing at the top reads hold inside a block 4 to 6 ps worse than
# the block alone, so the block keeps 6 ps at FF in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# ----------------------------------------------------------------
# Counters at all ones and truncated events
# ----------------------------------------------------------------
# As in release 1.1, the directed run deposits a count next to all ones
# through a module bound into the counter file.
[[extra_bench]]
top      = "duplicate_removal_tb"
files    = ["build/truncation/model/dr_arith_pkg.sv", "build/truncation/model/dr_model_pkg.sv",
            "build/truncation/tb/dr_stimulus_pkg.sv", "build/truncation/tb/duplicate_removal_tb.sv",
            "build/truncation/tb/dr_latency_monitor.sv"]
plusargs = ["+test=directed"]

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------
# The block's layout faults planted in release 1.4's layout, a flag
# clocked from a gated leaf, a filler moved by one site, and a flag that
# is never cleared in the patched RTL. The own checks read release 1.4's
# layout with OWN_CONFIG, GRADE and SPARES.
[[fault]]
name    = "truncation_wire_on_reserved_track"
build   = "python3 tests/faults/wire_on_reserved_track.py build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def"
command = "make check-reserved OWN_CONFIG=signoff/duplicate_removal_truncation.toml GRADE=900 SPARES=1"
says    = "check_reserved_tracks: FAIL"

[[fault]]
name    = "truncation_bank_256x256_in_layout"
build   = "sed -i '0,/ fakeram_256x128 + /s// fakeram7_256x256 + /' build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def"
command = "make check-macros OWN_CONFIG=signoff/duplicate_removal_truncation.toml GRADE=900 SPARES=1"
says    = "check_no_256x256: FAIL"
needs   = ["build/spares/synth/duplicate_removal.v"]

[[fault]]
name    = "truncation_cut_scan_input"
build   = "python3 tests/faults/cut_scan_input.py build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def"
command = "make check-scan OWN_CONFIG=signoff/duplicate_removal_truncation.toml GRADE=900 SPARES=1"
says    = "FAIL  scan chain"

# Equivalence proves clock gates as enables, so a flag that loads only
# with the output head fails it whatever the traffic.
[[fault]]
name  = "truncation_flag_on_gated_leaf"
build = "python3 tests/faults/flag_clock_gated.py build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def"
fails = "equiv"

[[fault]]
name    = "truncation_filler_moved"
build   = "python3 tests/faults/filler_moved.py build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.gds"
command = "make check-masks OWN_CONFIG=signoff/duplicate_removal_truncation.toml GRADE=900 SPARES=1"
says    = "FAIL  mask"

# The patch of release 1.4 is itself patched, and its copy made again.
[[fault]]
patch   = "tests/faults/t1_flag_never_cleared.patch"
build   = "make truncation-source"
fails   = "bench:run/test=directed"
release = true
