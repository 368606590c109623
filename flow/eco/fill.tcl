# ----------------------------------------------------------------
# fill.tcl : fillers after the ECO
# ----------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_route.odb 0_start.sdc

set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
puts "eco fill: [expr {[llength [$block getInsts]] - $before}] fillers placed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
file copy -force $::env(RESULTS_DIR)/0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
