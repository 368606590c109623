# ----------------------------------------------------------------
# post_cts.tcl : constraints again on the built tree, then repair
# ----------------------------------------------------------------
# The port budgets count from the mean clock arrival, which only exists
# once the tree is built, so the constraints are read again here. The
# flow has cleared SDC_FILE by this stage, hence the block's own name.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
