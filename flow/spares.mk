# ----------------------------------------------------------------
# spares.mk : layout settings of release 1.3, with spares
# ----------------------------------------------------------------
# Release 1.3 is the 900 MHz grade laid out again with groups of spare
# cells, so the grade's settings stand unless they are set again below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))grade.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/spares/synth/duplicate_removal.v

# ----------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------
# Placed and fixed after global placement, so that the rest of the flow
# builds around them. The stitch and reorder steps leave them out by name.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)spares/place_spares.tcl
export SPARE_PITCH           = 15.0
export SPARE_SEARCH          = 4.0
export SCAN_EXCLUDE          = spare_*

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The grade's steps after the tree, with a buffer put back on any output
# port that the chain reorder joined straight to a flip-flop (run
# spares-2), and SLVT cells with 60 ps of slack to spare put back to LVT,
# since placement repair took the SLVT share over its limit (run
# spares-3). The margin is in ps.
export POST_CTS_TCL         = $(FLOW_DIR)spares/post_cts.tcl
export PORT_BUFFER_CELL     = BUFx2_ASAP7_75t_R
export RECOVER_SETUP_MARGIN = 60
