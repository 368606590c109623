# ----------------------------------------------------------------
# post_place.tcl : setup repair on the placed design
# ----------------------------------------------------------------
# Without this the flow repairs no setup between placement and the clock
# tree, and placement already leaves the merge multiplier and the third
# lane stage short. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
