# ----------------------------------------------------------------
# x64.mk : layout settings of release 1.6, the 256x64 store
# ----------------------------------------------------------------
# Release 1.6 lays release 1.5's function out again with release 1.5's
# flow, on a store of two 256x64 macros a word, so release 1.5's settings
# stand unless they are set again below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))recovery.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/x64/synth/duplicate_removal.v

# ----------------------------------------------------------------
# Platform and store
# ----------------------------------------------------------------
# The run-time platform copy has no 256x128 views, so any step that still
# names that macro stops. Each 84 um column of release 1.5 holds two
# abutting 42 um macros.
export PLATFORM_DIR        = $(PROJECT_DIR)/build/platform_x64
export SRAM_MACRO          = fakeram_256x64
export SRAM_STACK          = 2

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The store's write gates drive registers along both macros of a stack,
# so they are sized up after the tree
export SIZED_CLOCK_GATES     = u_bank*.u_write_gate.u_icg
export SIZED_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# SRAM taps are legalized and held in place before they are tuned. The
# inner taps stand 4 um from their pins: at 1 um, in the full rows at the
# joint of a stack, legalization put two of them 18 um away beyond the
# macros, and their advance fell to 3 ps (run x64-6).
export SRAM_CLOCK_TAP_FIRM   = 1
export SRAM_CLOCK_TAP_INSET  = 4

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Release 1.5's spare groups, placed again with four in each channel, and
# each bank's address and enable registers moved into its channel.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)x64/post_global_place.tcl
