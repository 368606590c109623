# ----------------------------------------------------------------
# grade.mk : layout settings of the 900 MHz grade
# ----------------------------------------------------------------
# The grade lays release 1.1's RTL out again in release 1.0's slot, so
# the block's settings stand unless they are set again below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade/synth/duplicate_removal.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/duplicate_removal_900.sdc
export BLOCK_SDC_FILE      = $(SDC_FILE)

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Handshake clock gates go beside their ports, and wide drivers on the
# merge unit's failing paths get copies, before placement repair.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)grade/post_place.tcl

export PLACE_GATES_PORTS     = out_ready fw*_valid
export PLACE_GATES_LEVELS    = 12
export PLACE_GATES_INSET     = 4.0

export SPLIT_FANOUT_SCOPE    = u_merge_unit
export SPLIT_FANOUT_PATHS    = 2000
export SPLIT_FANOUT_LIMIT    = 16
export SPLIT_FANOUT_GROUP    = 12

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
export POST_CTS_TCL          = $(FLOW_DIR)grade/post_cts.tcl

# Gated branches at the capture end of merge and lane paths are retarded
# by up to 20 ps. The router's timing reads these paths 10 to 14 ps short
# of sign-off, so paths under +30 ps qualify (run grade-3).
export RETARD_SCOPE          = u_merge_unit gen_lane*
export RETARD_PATHS          = 2000
export RETARD_SLACK          = 30
export RETARD_LEAD           = 20
export RETARD_MAX            = 20
export RETARD_CELLS          = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L

# Bank taps may come from higher tree nets, so that bank 1, far from the
# root, reaches the planned advance, and no two banks share a net, since
# taps on one leaf slow each other down (run grade-1).
export SRAM_CLOCK_TAP_REACH   = 300
export SRAM_CLOCK_TAP_OWN_NET = 1
