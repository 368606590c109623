# ----------------------------------------------------------------
# duplicate_removal_recovery.toml : sign-off of release 1.5
# ----------------------------------------------------------------
# Release 1.5 is release 1.4's function laid out anew in release 1.4's
# slot, with release 1.3's spare groups. Limits, modes, macros, scan,
# crossings and structure are release 1.4's.
include = "signoff/duplicate_removal_900.limits.toml"
design  = "build/recovery_held/design.json"
name    = "duplicate_removal_recovery"

[files]
synth = "build/recovery_held/synth/duplicate_removal.v"
def   = "build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
gds   = "build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.gds"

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
# Port registers clocked ahead
# ----------------------------------------------------------------
[[timing.offset]]
name   = ["u_port*.buffer*"]
reason = "the fit-worker port registers are clocked ahead of the mean from a branch of their own, so that port-input hold needs few delay cells"

# ----------------------------------------------------------------
# Slot
# ----------------------------------------------------------------
# The top takes release 1.5 with release 1.4's abstract outline and pins.
# The macro places and orientations are held by the project's floorplan
# check.
[frozen]
start  = "build/spares/flow_route/results/asap7/duplicate_removal/truncation/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.5 drops into release 1.4's slot: same ports, pin places and order, outline and M8 and M9 grid with its vias"

# ----------------------------------------------------------------
# Targets of the recovery
# ----------------------------------------------------------------
# Setup at SS holds at the grade's period in both modes.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

# Flat timing at the top reads hold inside a block 4 to 6 ps worse than
# the block alone, so the block keeps 6 ps at FF in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# Release 1.4 draws 55.76 mW at TT on the workload, 48.85 mW of it in
# the SRAM models, which no layout moves (run release-5). The standard
# cells' 6.90 mW must fall by 8%, to 6.35 mW, so the total may not pass
# 55.20 mW; the own check holds the standard-cell figure itself.
[[goal]]
figure = "power_mw"
max = 55.20

# ----------------------------------------------------------------
# Counters at all ones and truncated events
# ----------------------------------------------------------------
[[extra_bench]]
top      = "duplicate_removal_tb"
files    = ["build/recovery_held/model/dr_arith_pkg.sv", "build/recovery_held/model/dr_model_pkg.sv",
            "build/recovery_held/tb/dr_stimulus_pkg.sv", "build/recovery_held/tb/duplicate_removal_tb.sv",
            "build/recovery_held/tb/dr_latency_monitor.sv"]
plusargs = ["+test=directed"]

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------
# The block's layout faults and the spare faults, planted in release
# 1.5's layout. The own checks read it with OWN_CONFIG and RECOVERY.

[[fault]]
name    = "recovery_wire_on_reserved_track"
build   = "python3 tests/faults/wire_on_reserved_track.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-reserved OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "check_reserved_tracks: FAIL"

[[fault]]
name    = "recovery_bank_256x256_in_layout"
build   = "sed -i '0,/ fakeram_256x128 + /s// fakeram7_256x256 + /' build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-macros OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "check_no_256x256: FAIL"
needs   = ["build/recovery/synth/duplicate_removal.v"]

[[fault]]
name    = "recovery_cut_scan_input"
build   = "python3 tests/faults/cut_scan_input.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-scan OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  scan chain"

[[fault]]
name    = "recovery_spare_output_joined"
build   = "python3 tests/faults/spare_output_joined.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  loaded output"

# A spare output on a driven net gives that net two drivers
[[fault]]
name  = "recovery_spare_output_joined_structure"
build = "python3 tests/faults/spare_output_joined.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
fails = "structure:drivers"

[[fault]]
name    = "recovery_spare_group_removed"
build   = "python3 tests/faults/spare_group_removed.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  missing group"

[[fault]]
name    = "recovery_spare_input_open"
build   = "python3 tests/faults/spare_input_open.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  floating input"

[[fault]]
name    = "recovery_spare_in_chain"
build   = "python3 tests/faults/spare_in_chain.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  scan chain"

[[fault]]
name    = "recovery_spare_input_untied"
build   = "python3 tests/faults/spare_input_untied.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  untied input"

[[fault]]
name    = "recovery_spare_far_cell"
build   = "python3 tests/faults/spare_far_cell.py build/recovery/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_recovery.toml RECOVERY=1"
says    = "FAIL  beyond"
