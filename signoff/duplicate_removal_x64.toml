# ----------------------------------------------------------------
# duplicate_removal_x64.toml : sign-off of release 1.6
# ----------------------------------------------------------------
# Release 1.6 is release 1.5's function and flow on a store of sixteen
# 256x64 macros, in release 1.5's slot. Modes, scan, crossings and
# structure are release 1.5's.
include = "signoff/duplicate_removal_x64.limits.toml"
design  = "build/x64_held/design.json"
name    = "duplicate_removal_x64"

[files]
synth = "build/x64_held/synth/duplicate_removal.v"
def   = "build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
gds   = "build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.gds"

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
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
# The top takes release 1.6 with release 1.5's abstract outline and pins.
# The macro places and orientations are held by the project's floorplan
# check, and the macro list by its census. Release 1.5's layout is read
# without its 256x128 macros (make x64-slot), which cannot be linked here.
[frozen]
start  = "build/x64/release_1_5_slot.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.6 drops into release 1.5's slot: same ports, pin places and order, outline and M8 and M9 grid with its vias"

# ----------------------------------------------------------------
# Targets of the derivative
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

# The merge result leaves 13 cycles after its pair's last record, as in
# every release; the grade's limit allows 14.
[[goal]]
figure = "bench_merge_latency_cycles"
max = 13

# Standard cells, SLVT cells, standard-cell power, hold repair cells,
# overflow, SRAM advance, leaf slew, fix-site margin, spare reach and the
# macro census are the own checks' (make own-checks OWN_CONFIG=this X64=1).

# ----------------------------------------------------------------
# Counters at all ones and truncated events
# ----------------------------------------------------------------
[[extra_bench]]
top      = "duplicate_removal_tb"
files    = ["build/x64_held/model/dr_arith_pkg.sv", "build/x64_held/model/dr_model_pkg.sv",
            "build/x64_held/tb/dr_stimulus_pkg.sv", "build/x64_held/tb/duplicate_removal_tb.sv",
            "build/x64_held/tb/dr_latency_monitor.sv"]
plusargs = ["+test=directed"]

# ----------------------------------------------------------------
# Faults
# ----------------------------------------------------------------
# The block's layout faults and the spare faults, planted in release
# 1.6's layout. The own checks read it with OWN_CONFIG and X64.
[[fault]]
name    = "x64_wire_on_reserved_track"
build   = "python3 tests/faults/wire_on_reserved_track.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-reserved OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "check_reserved_tracks: FAIL"

[[fault]]
name    = "x64_bank_256x256_in_layout"
build   = "sed -i '0,/ fakeram_256x64 + /s// fakeram7_256x256 + /' build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-macros OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "check_no_256x256: FAIL"
needs   = ["build/x64/synth/duplicate_removal.v"]

[[fault]]
name    = "x64_cut_scan_input"
build   = "python3 tests/faults/cut_scan_input.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-scan OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  scan chain"

[[fault]]
name    = "x64_spare_output_joined"
build   = "python3 tests/faults/spare_output_joined.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  loaded output"

# A spare output on a driven net gives that net two drivers
[[fault]]
name  = "x64_spare_output_joined_structure"
build = "python3 tests/faults/spare_output_joined.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
fails = "structure:drivers"

[[fault]]
name    = "x64_spare_group_removed"
build   = "python3 tests/faults/spare_group_removed.py --group b2w0 build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  missing group"

[[fault]]
name    = "x64_spare_input_open"
build   = "python3 tests/faults/spare_input_open.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  floating input"

[[fault]]
name    = "x64_spare_in_chain"
build   = "python3 tests/faults/spare_in_chain.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  scan chain"

[[fault]]
name    = "x64_spare_input_untied"
build   = "python3 tests/faults/spare_input_untied.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  untied input"

[[fault]]
name    = "x64_spare_far_cell"
build   = "python3 tests/faults/spare_far_cell.py build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-spares OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "FAIL  beyond"

# A 256x128 macro named in one stack of the layout's text: its views are
# withdrawn, so the census reads the DEF without linking it.
[[fault]]
name    = "x64_stack_256x128_in_layout"
build   = "sed -i '0,/ fakeram_256x64 + /s// fakeram_256x128 + /' build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.def"
command = "make check-census OWN_CONFIG=signoff/duplicate_removal_x64.toml X64=1"
says    = "check_macro_census: FAIL"
needs   = ["build/x64/synth/duplicate_removal.v", "build/x64/flow/results/asap7/duplicate_removal/x64/2_floorplan.def",
           "build/x64/flow/results/asap7/duplicate_removal/x64/3_place.def",
           "build/x64/flow_route/results/asap7/duplicate_removal/held/6_final.v"]

# The wrapper patch itself is patched to send each half of the write
# data to the other macro, and the copy made again.
[[fault]]
patch   = "tests/faults/x64_write_bits_swapped.patch"
build   = "make x64-held-source"
fails   = "bench:run/test=workload"
