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

# Abutting macros failed sign-off's routing check (run x64-8): each outer
# macro's rd_out[0] pin lies 48 nm from its edge, and so from the inner
# macro's M4 obstruction, where the kit asks 72 nm beside wide metal. One
# M4 pitch left the two obstructions 48 nm apart (run x64-9), so the
# macros stand two pitches apart, which keeps the pins on the tracks.
export SRAM_STACK_GAP      = 0.096

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# Each bank has one tap on the tree, as in release 1.5, beside a buffer
# for each level of its stacks. That is one buffer more than a tap for
# each level, and the north banks' taps came 15 to 17 ps late from the
# earliest net that release 1.5 allows (run x64-12), so the root buffer's
# net may feed them too.
export SRAM_CLOCK_LEVEL_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_CLOCK_TAP_ROOT     = 1

# The store's write gates drive registers along both macros of a stack,
# so they are sized up after the tree
export SIZED_CLOCK_GATES     = u_bank*.u_write_gate.u_icg
export SIZED_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# SRAM taps and level buffers are legalized and held in place before the
# taps are tuned, 4 um from their pins and the taps 8 um, in room cut from
# the channel's blockage (runs x64-6 and x64-7).
export SRAM_CLOCK_TAP_FIRM   = 1
export SRAM_CLOCK_TAP_INSET  = 4

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Release 1.5's spare groups, placed again with four in each channel, and
# each bank's address and enable registers moved into its channel.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)x64/post_global_place.tcl
