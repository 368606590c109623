# ----------------------------------------------------------------
# duplicate_removal.toml : sign-off configuration of the block
# ----------------------------------------------------------------
include = "signoff/duplicate_removal.limits.toml"
design  = "design.json"

[files]
synth = "build/flow_route/results/asap7/duplicate_removal/base/1_2_yosys.v"
def   = "build/flow_route/results/asap7/duplicate_removal/base/6_final.def"
gds   = "build/flow_route/results/asap7/duplicate_removal/base/6_final.gds"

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
# Faults
# ----------------------------------------------------------------
# Each is planted in a throw-away copy of the project and its build, so
# the damage scripts take relative paths. The macro check also reads the
# synthesized netlist, which a copy holds only when a fault needs it.
[[fault]]
name    = "wire_on_reserved_track"
build   = "python3 tests/faults/wire_on_reserved_track.py build/flow_route/results/asap7/duplicate_removal/base/6_final.def"
command = "make check-reserved"
says    = "check_reserved_tracks: FAIL"

[[fault]]
name    = "restored_256x256_views"
build   = "tests/faults/restore_256x256.sh build/platform"
command = "make check-macros"
says    = "check_no_256x256: FAIL"
needs   = ["build/synth/duplicate_removal.v"]

# One bank macro back on the withdrawn master
[[fault]]
name    = "bank_256x256_in_layout"
build   = "sed -i '0,/ fakeram_256x128 + /s// fakeram7_256x256 + /' build/flow_route/results/asap7/duplicate_removal/base/6_final.def"
command = "make check-macros"
says    = "check_no_256x256: FAIL"
needs   = ["build/synth/duplicate_removal.v"]

[[fault]]
name    = "cut_scan_input"
build   = "python3 tests/faults/cut_scan_input.py build/flow_route/results/asap7/duplicate_removal/base/6_final.def"
command = "make check-scan"
says    = "FAIL  scan chain"

# The RTL faults rebuild and rerun the whole testbench, so they are
# planted at a release only.
[[fault]]
patch   = "tests/faults/r1_cascade_own_slot.patch"
fails   = "bench:run/test=directed"
release = true

[[fault]]
patch   = "tests/faults/s1_dropped_older_pair.patch"
fails   = "bench:run/test=directed"
release = true
