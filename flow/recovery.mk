# ----------------------------------------------------------------
# recovery.mk : layout settings of release 1.5
# ----------------------------------------------------------------
# Release 1.5 lays release 1.4's function out anew in release 1.3's slot,
# with release 1.3's spare groups, so release 1.3's settings stand unless
# they are set again below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))spares.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/recovery/synth/duplicate_removal.v

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# Gates at the centre of their registers, and a tree of large buffers
# with leaves aimed at 45 ps at SS: about 34 ps at TT, which leaves room
# under the 60 ps clock-pin limit for one more SDFHx1 and 11 um of wire
# on any leaf.
export PRE_CTS_TCL  = $(FLOW_DIR)recovery/clock_tree.tcl
export CLOCK_GATES_AT_PORTS = u_port*.u_buffer_gate.u_icg u_output_drain.u_head_gate.u_icg \
                              u_output_drain.u_skid_gate.u_icg
export CTS_ARGS     = -max_slew 45 -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx24_ASAP7_75t_L \
                      -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
export POST_CTS_TCL = $(FLOW_DIR)recovery/post_cts.tcl

# The two lanes' gates of a stage are brought within 10 ps of each other
# at SS, the earlier one retarded by a buffer of the grade's list.
export LANE_GATE_STAGES = stage1 stage2 stage3
export LANE_GATE_GAP    = 10

# A clock gate whose clock pin is slower than 60.5 ps at SS on placement
# estimates gets a buffer beside it (the head gate, 125 ps, and lane 1's
# stage-3 gate, 61 ps, which read 105 and 62 ps at TT at sign-off)
export CLOCK_GATE_SLEW   = 60.5
export CLOCK_GATE_BUFFER = BUFx8_ASAP7_75t_L

# SRAM advance aimed at FF, where hold is decided. At least 23 ps is
# needed on every bank; at 25 to 28 ps the SRAM inputs still took 429 hold
# cells, and at 31 to 41 ps the read paths took more. A BUFx6f tap left
# bank 3's clock pins at 58 ps of slew at TT, so taps start at BUFx8.
export SRAM_CLOCK_SCENE     = fast
export SRAM_CLOCK_ADVANCE   = 31
export SRAM_CLOCK_TAP_TRIES = 16
export SRAM_CLOCK_BUFFERS   = BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Port registers clocked ahead of the mean at FF, from a branch of their
# own: a trunk of two buffers from the clock pin to the port strip, the
# gates sized up, and the net that feeds the trunk chosen for the advance.
export PORT_CLOCK_GATES      = u_port*.u_buffer_gate.u_icg
export PORT_CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_L
export PORT_CLOCK_TRUNK      = 2
export PORT_CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export PORT_CLOCK_INSET      = 6
export PORT_CLOCK_ADVANCE    = 30
export PORT_CLOCK_TAP_REACH  = 300
export PORT_CLOCK_TAP_TRIES  = 16

# Fit-worker data inputs take the largest delay cell as their port buffer
export PORT_INPUT_DELAYED     = fw*_data*
export PORT_INPUT_BUFFER_CELL = HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------
# SLVT cells go back to LVT where the extracted slack at SS keeps 72 ps
# on paths into the fix-site units and 20 ps elsewhere. Sign-off read a
# path into the control unit 7 ps below the flow's figure after the swaps
# (54.1 ps against 61), so the fix sites keep 12 ps over their 60.
export RECOVER_FIX_SITE_UNITS  = u_dedup_control u_slot_table u_arbiter u_output_drain u_csr_file
export RECOVER_FIX_SITE_MARGIN = 72
export RECOVER_ROUTED_MARGIN   = 20
