# ----------------------------------------------------------------
# grade.mk : layout settings of the 900 MHz grade
# ----------------------------------------------------------------
# The grade lays release 1.1's RTL out again in release 1.0's slot, so
# the block's settings stand unless they are set again below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/grade/synth/duplicate_removal.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/duplicate_removal_900.sdc
export BLOCK_SDC_FILE      = $(SDC_FILE)
