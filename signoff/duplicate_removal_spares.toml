# ----------------------------------------------------------------
# duplicate_removal_spares.toml : sign-off of release 1.3
# ----------------------------------------------------------------
# Release 1.3 is release 1.2 laid out again with groups of spare cells.
# Limits, modes, macros, scan, crossings, structure and slot are release
# 1.2's. The spares need no entry: their inputs are tied and their
# outputs open, and the project's own spare check judges them.
include = "signoff/duplicate_removal_900.limits.toml"
design  = "build/spares/design.json"

[files]
synth = "build/spares/flow_route/results/asap7/duplicate_removal/spares/1_2_yosys.v"
def   = "build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
gds   = "build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.gds"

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
# Slot
# ----------------------------------------------------------------
# The top takes either grade with one abstract, so the grade keeps release
# 1.0's pins, outline and power grid above M7.
[frozen]
start  = "build/flow_route/results/asap7/duplicate_removal/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.3 drops into release 1.0's floorplan slot: same ports, pin places and order, outline and M8 and M9 grid with its vias"

# ----------------------------------------------------------------
# Targets of the grade
# ----------------------------------------------------------------
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than
# the block alone, so the block keeps 6 ps at FF in both modes.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# ----------------------------------------------------------------
# Counters at all ones
# ----------------------------------------------------------------
# As in release 1.1, the directed run deposits a count next to all ones
# through a module bound into the counter file.
[[extra_bench]]
top      = "duplicate_removal_tb"
files    = ["build/eco/model/dr_arith_pkg.sv", "build/eco/model/dr_model_pkg.sv", "build/eco/tb/dr_stimulus_pkg.sv",
            "build/eco/tb/duplicate_removal_tb.sv", "build/eco/tb/dr_latency_monitor.sv"]
plusargs = ["+test=directed"]

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------
# The block's layout faults planted in release 1.3's layout, the faults of
# the spares, and the block's RTL faults in release 1.1's patched copy.
# The own checks read release 1.3's layout with OWN_CONFIG, GRADE and
# SPARES.
[[fault]]
name    = "spares_wire_on_reserved_track"
build   = "python3 tests/faults/wire_on_reserved_track.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-reserved OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "check_reserved_tracks: FAIL"

[[fault]]
name    = "spares_bank_256x256_in_layout"
build   = "sed -i '0,/ fakeram_256x128 + /s// fakeram7_256x256 + /' build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-macros OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "check_no_256x256: FAIL"
needs   = ["build/spares/synth/duplicate_removal.v"]

[[fault]]
name    = "spares_cut_scan_input"
build   = "python3 tests/faults/cut_scan_input.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-scan OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  scan chain"

# A spare output on a driven net gives that net two drivers
[[fault]]
name  = "spare_output_joined_structure"
build = "python3 tests/faults/spare_output_joined.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
fails = "structure:drivers"

[[fault]]
name    = "spare_output_joined"
build   = "python3 tests/faults/spare_output_joined.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  loaded output"

[[fault]]
name    = "spare_group_removed"
build   = "python3 tests/faults/spare_group_removed.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  missing group"

[[fault]]
name    = "spare_input_open"
build   = "python3 tests/faults/spare_input_open.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  floating input"

[[fault]]
name    = "spare_in_chain"
build   = "python3 tests/faults/spare_in_chain.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  scan chain"

[[fault]]
name    = "spare_input_untied"
build   = "python3 tests/faults/spare_input_untied.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  untied input"

[[fault]]
name    = "spare_far_cell"
build   = "python3 tests/faults/spare_far_cell.py build/spares/flow_route/results/asap7/duplicate_removal/spares/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_spares.toml GRADE=900 SPARES=1"
says    = "FAIL  beyond"

# The RTL faults change rtl/, which release 1.3 reads through release
# 1.1's patched copy, so the copy is made again first.
[[fault]]
patch   = "tests/faults/r1_cascade_own_slot.patch"
build   = "make eco-source spares-source"
fails   = "bench:run/test=directed"
release = true

[[fault]]
patch   = "tests/faults/s1_dropped_older_pair.patch"
build   = "make eco-source spares-source"
fails   = "bench:run/test=directed"
release = true
