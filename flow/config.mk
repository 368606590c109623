# ----------------------------------------------------------------
# config.mk : layout flow settings for duplicate_removal
# ----------------------------------------------------------------
FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# ----------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------
export DESIGN_NAME         = duplicate_removal
export DESIGN_NICKNAME     = duplicate_removal
export PLATFORM            = asap7
export PLATFORM_DIR        = $(PROJECT_DIR)/build/platform

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/duplicate_removal.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/duplicate_removal.sdc
export BLOCK_SDC_FILE      = $(SDC_FILE)

# The store's macro, a column of SRAM_STACK of them for each store word
export SRAM_MACRO          = fakeram_256x128
export SRAM_STACK          = 1
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# ----------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------
# LVT leads, so flip-flops, clock buffers and tie cells are LVT.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's bars, plus DFFHQx4, which has no scan twin. The platform
# assigns this list after this file is read, hence the override. Its
# pattern for reduced drive cells (*xp*) is spelt out by family here so
# that it leaves out the kit's delay cells (HB1xp67 to HB4xp67). Hold
# repair needs them, because one gives the delay of two or three small
# buffers, and the port inputs need 20 to 60 ps at SS.
REDUCED_DRIVE_CELLS = A*xp*_ASAP7* FI*xp*_ASAP7* HA*xp*_ASAP7* IN*xp*_ASAP7* MA*xp*_ASAP7* \
                      N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(REDUCED_DRIVE_CELLS) SDF* ICG* DFFHQx4_* DFFLQx4_*

export NUM_CORES           = 8

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
# The outline is fixed at RTL freeze, as outline.tcl worked it out from
# the netlist's area at the 52% starting utilization and an aspect of
# 1.3; outline.tcl still prints the computed one beside it.
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT      = 1.3
export FLOORPLAN_MARGIN      = 2.16
export DIE_AREA              = 0.000 0.000 170.100 219.780
export CORE_AREA             = 2.160 2.160 167.940 217.620

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)reserve_tracks.tcl

# Bank pairs: a 12 um pin channel, a west strip for the input buffers and
# an east strip for the output register.
export BANK_CHANNEL_WIDTH  = 12.0
export WEST_STRIP_WIDTH    = 12.0
export EAST_STRIP_WIDTH    = 6.0
export MACRO_HALO          = 1.0
export CHANNEL_MAX_DENSITY = 40

export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------
# Signals stay on M7 and below (M1 for pin access only), supplies take
# M8 and M9, and every third M7 track is left to the sector links.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export RESERVED_LAYER        = M7
export RESERVED_TRACK_STRIDE = 3

export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export SCAN_CHAINS            = 16
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)post_place.tcl

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again after
# it and timing is repaired there, at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)post_cts.tcl

# SRAM clock pins lead the registers around them by the advance at SS
# (ps), through one buffer a bank of one of these sizes, fed from a tree
# net within reach (um).
export SRAM_CLOCK_ADVANCE     = 60
export SRAM_CLOCK_BUFFERS     = BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
export SRAM_CLOCK_TAP_REACH   = 150
export SRAM_CLOCK_TAP_TRIES   = 8

# Hold is repaired once, at global route, to 10 ps. Sign-off read 1.6 ps
# less than that margin on the layout of run signoff-4 and 2.7 ps less on
# that of run hold-1 (6.3 ps at FF, shift mode), so 10 ps keeps the 6 ps
# that flat timing at the top needs, with 1.3 ps to spare.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------
# Global route
# ----------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)post_grt.tcl

# ----------------------------------------------------------------
# Final report
# ----------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)final_rc.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)final_timing.tcl
