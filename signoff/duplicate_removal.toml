# ----------------------------------------------------------------
# duplicate_removal.toml : sign-off configuration of the block
# ----------------------------------------------------------------
include = "signoff/duplicate_removal.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/duplicate_removal.v"
def   = "build/flow/results/asap7/duplicate_removal/base/6_final.def"
gds   = "build/flow/results/asap7/duplicate_removal/base/6_final.gds"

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
