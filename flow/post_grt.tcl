# ----------------------------------------------------------------
# post_grt.tcl : slew and load repair after hold repair
# ----------------------------------------------------------------
# The stage repairs slew and load before timing, and hold repair then
# inserts delay cells of reduced drive. One of them on a long net broke
# the slew limit at SS, so slew and load are repaired again here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
