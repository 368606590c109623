# ----------------------------------------------------------------
# Makefile : build, check and sign-off targets
# ----------------------------------------------------------------
include tools/flow.mk

DESIGN     := duplicate_removal
BUILD      := build
PLATFORM   := $(BUILD)/platform

# ----------------------------------------------------------------
# Release being laid out
# ----------------------------------------------------------------
# Release 1.0 by default. GRADE=900 lays out release 1.2, the 900 MHz
# grade: release 1.1's patched RTL from a full flow of its own, under
# build/grade, with its own constraints and settings.
GRADE    ?=
SPARES   ?=
RECOVERY ?=
X64      ?=
# Release 1.6 is release 1.5's flow on the 256x64 store
ifneq ($(X64),)
override RECOVERY := 1
endif
# Release 1.5 is the grade with spares, laid out anew
ifneq ($(RECOVERY),)
override GRADE  := 900
override SPARES := 1
endif
ifneq ($(SPARES),)
ifneq ($(GRADE),900)
$(error SPARES=1 lays out release 1.3, which is the 900 MHz grade: set GRADE=900 too)
endif
endif
SRAM_MACRO          := fakeram_256x128
PLATFORM_WITHDRAWN  := fakeram7_256x256
ifneq ($(X64),)
FLOW_VARIANT := x64
FLOW_CONFIG  := flow/x64.mk
SDC          := constraints/$(DESIGN)_900.sdc
VARIANT_DIR  := $(BUILD)/x64
RTL_DESIGN   := $(BUILD)/x64/design.json
PLATFORM     := $(BUILD)/platform_x64
SRAM_MACRO   := fakeram_256x64
PLATFORM_WITHDRAWN += fakeram_256x128
else ifneq ($(RECOVERY),)
FLOW_VARIANT := recovery
FLOW_CONFIG  := flow/recovery.mk
SDC          := constraints/$(DESIGN)_900.sdc
VARIANT_DIR  := $(BUILD)/recovery
RTL_DESIGN   := $(BUILD)/recovery/design.json
else ifeq ($(GRADE),)
FLOW_VARIANT := base
FLOW_CONFIG  := flow/config.mk
SDC          := constraints/$(DESIGN).sdc
VARIANT_DIR  := $(BUILD)
RTL_DESIGN   := design.json
else ifneq ($(SPARES),)
FLOW_VARIANT := spares
FLOW_CONFIG  := flow/spares.mk
SDC          := constraints/$(DESIGN)_900.sdc
VARIANT_DIR  := $(BUILD)/spares
RTL_DESIGN   := $(BUILD)/eco/design.json
else ifeq ($(GRADE),900)
FLOW_VARIANT := grade
FLOW_CONFIG  := flow/grade.mk
SDC          := constraints/$(DESIGN)_900.sdc
VARIANT_DIR  := $(BUILD)/grade
RTL_DESIGN   := $(BUILD)/eco/design.json
else
$(error GRADE=$(GRADE) is no grade of the block, only 900 is)
endif

# A grade's constraints read the block's
SDC_FILES  := $(sort $(SDC) constraints/$(DESIGN).sdc)

STAMPS     := $(VARIANT_DIR)/stamps
SYNTH_DIR  := $(VARIANT_DIR)/synth
NETLIST    := $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK  := $(VARIANT_DIR)/flow
RESULTS    := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS    := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)

RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RTL_DESIGN)"))["files"]))' 2>/dev/null)

FLOW_CONFIGS    := $(sort flow/config.mk $(FLOW_CONFIG) $(if $(GRADE),flow/grade.mk $(wildcard flow/grade/*.tcl)) \
                          $(if $(SPARES),flow/spares.mk $(wildcard flow/spares/*.tcl)) $(if $(RECOVERY),flow/recovery.mk) \
                          $(if $(X64),$(wildcard flow/x64/*.tcl)))
FLOORPLAN_HOOKS := $(FLOW_CONFIGS) flow/check_stage.tcl flow/outline.tcl flow/scan_rules.tcl flow/scan_swap.tcl \
                   flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/reserve_tracks.tcl
PLACE_HOOKS     := $(FLOW_CONFIGS) flow/scan_rules.tcl flow/scan_stitch.tcl flow/post_place.tcl flow/check_stage.tcl \
                   flow/write_def.tcl flow/report_timing.tcl flow/route_check.tcl flow/picture.tcl

# Run-time files of the flow's synthesis step, which the netlist replaces
FLOW_SYNTH := -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

export PLATFORM_DIR := $(abspath $(PLATFORM))
export SRAM_MACRO

# A setting of the flow, as the flow scripts resolve it; an empty one
# stops the build
flow_setting = $(shell $(FLOW_RUN) print-$(1) | sed -n 's/^$(1): //p')
flow_value   = $(or $(call flow_setting,$(1)),$(error flow setting $(1) is empty))

# Fails on a constraint gap or a constraint that matches nothing, an
# illegal macro or an unconnected supply of the stage's database
STAGE_GAP_MESSAGES := not found|^Warning: There (is|are)|$(PNR_GAP_MESSAGES)

define check_stage
	STAGE_DB=$(1) STAGE_SDC=$(SDC) STAGE_SPARES='$(call flow_setting,SCAN_EXCLUDE)' $(PNR_RUN) flow/check_stage.tcl > $(1:.odb=_check.log) 2>&1 \
	    || { grep FAIL $(1:.odb=_check.log); exit 1; }
	grep check_stage: $(1:.odb=_check.log)
	! grep -E '$(STAGE_GAP_MESSAGES)' $(1:.odb=_check.log)
endef

.PHONY: platform synth floorplan place equivalence early check-floorplan clean FORCE

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages follow content rather than dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "inputs of $* changed"; fi
endef

$(STAMPS)/%.sum: FORCE
	$(stamp)

# The platform copy serves every release but 1.6, which has its own, so
# their stamps are the block's
$(BUILD)/stamps/%.sum: FORCE
	$(stamp)

PLATFORM_STAMP  := $(BUILD)/stamps/$(notdir $(PLATFORM)).sum
INPUTS_platform  = flow/platform.sh
INPUTS_platform_x64 = flow/platform.sh
INPUTS_synth     = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/platform.sh
INPUTS_floorplan = $(NETLIST) $(SDC_FILES) $(FLOORPLAN_HOOKS)
INPUTS_place     = $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)

$(STAMPS)/floorplan.sum: | $(NETLIST)
$(STAMPS)/place.sum: | $(RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------
# Platform
# ----------------------------------------------------------------
platform: $(PLATFORM)/.done

$(PLATFORM)/.done: $(PLATFORM_STAMP)
	flow/platform.sh $(PLATFORM) $(PLATFORM_WITHDRAWN)
	scripts/check_no_256x256.sh $(PLATFORM)
	touch $@

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum | $(PLATFORM)/.done
	@test -n "$(RTL_FILES)" || { echo "synth: design.json names no RTL files"; exit 1; }
	$(SYNTH_RUN) $(SYNTH_DIR) $(PLATFORM) $(SDC) $(RTL_FILES) > $(SYNTH_DIR).log 2>&1 || { tail -20 $(SYNTH_DIR).log; exit 1; }
	scripts/check_no_256x256.sh $@
	cat $(SYNTH_DIR)/unit_cells.txt

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILES) $(RESULTS)/
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_RUN) $(FLOW_SYNTH) floorplan
	$(call check_stage,$@)
	STAGE_DB=$@ $(PNR_RUN) scripts/grid_stacks.tcl > $(@:.odb=_stacks.log) 2>&1 \
	    || { tail -2 $(@:.odb=_stacks.log); exit 1; }
	grep -E '^grid_stacks: [0-9]+ M8 straps' $(@:.odb=_stacks.log)
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(PNR_RUN) flow/write_def.tcl
	scripts/check_no_256x256.sh $(@:.odb=.def)

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(FLOW_RUN) $(FLOW_SYNTH) clean_place
	$(FLOW_RUN) $(FLOW_SYNTH) place
	$(call check_stage,$@)
	STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(PNR_RUN) flow/write_def.tcl
	STAGE_DB=$@ STAGE_SDC=$(SDC) $(PNR_RUN) flow/report_timing.tcl > $(REPORTS)/3_place_timing.txt
	STAGE_DB=$@ STAGE_CONGESTION=$(REPORTS)/3_place_congestion.rpt \
	    MIN_ROUTING_LAYER=$(call flow_value,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call flow_value,MAX_ROUTING_LAYER) \
	    MIN_CLK_ROUTING_LAYER=$(call flow_value,MIN_CLK_ROUTING_LAYER) \
	    $(PNR_RUN) flow/route_check.tcl > $(REPORTS)/3_place_route_check.log
	STAGE_DEF=$(@:.odb=.def) STAGE_PICTURE=$(REPORTS)/3_place.png $(PICTURE_RUN) flow/picture.tcl
	scripts/check_no_256x256.sh $(@:.odb=.def)
	grep -E '^(wns|tns|flavour)' $(REPORTS)/3_place_timing.txt
	grep -E '$(PNR_CONGESTION_MESSAGES)|^Total ' $(REPORTS)/3_place_route_check.log

# ----------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------
# These stages run in a folder of their own from a copy of the placed
# design, its netlist and constraints, so placement can be rerun beside
# them. Each stage restarts from the last database whose inputs changed.
ROUTE_WORK    := $(VARIANT_DIR)/flow_route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)
ROUTE_LOGS    := $(ROUTE_WORK)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
ROUTE_RUN      = $(FLOW_RUN) WORK_HOME=$(abspath $(ROUTE_WORK))

CTS_HOOKS     := $(FLOW_CONFIGS) flow/clock_tree.tcl flow/post_cts.tcl flow/sram_clock.tcl flow/scan_rules.tcl \
                 flow/scan_reorder.tcl $(SDC_FILES) $(if $(RECOVERY),$(wildcard flow/recovery/*.tcl))
FINAL_HOOKS   := flow/final_rc.tcl flow/final_timing.tcl flow/sram_clock.tcl flow/check_reserved.tcl \
                 $(if $(RECOVERY),flow/recovery/recover_routed.tcl)

# Release 1.5 takes repair's SLVT overshoot back on the routed layout
define recover_routed
	$(ROUTE_RUN) RUN_SCRIPT=$(abspath flow/recovery/recover_routed.tcl) RUN_LOG_NAME_STEM=6_recover run > /dev/null \
	    || { tail -20 $(ROUTE_LOGS)/6_recover.log; exit 1; }
	grep '^recover_routed:' $(ROUTE_LOGS)/6_recover.log
endef

.PHONY: cts grt route signoff

$(ROUTE_RESULTS)/3_place.odb: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	cp -p $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(@D)/
	if test -e $(RESULTS)/spare_groups.tsv; then cp -p $(RESULTS)/spare_groups.tsv $(@D)/; fi

cts: $(ROUTE_RESULTS)/4_cts.odb

$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ROUTE_RUN) do-cts
	grep -E '$(PNR_TREE_MESSAGE)|^(post_cts|sram_clock):' $(ROUTE_LOGS)/4_1_cts.log

grt: $(ROUTE_RESULTS)/5_1_grt.odb

GRT_HOOKS     := $(FLOW_CONFIGS) flow/post_grt.tcl

$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(GRT_HOOKS)
	$(ROUTE_RUN) do-5_1_grt
	grep -E '$(PNR_CONGESTION_MESSAGES)|RSZ-0032' $(ROUTE_LOGS)/5_1_grt.log
	grep -A2 'report_worst_slack' $(ROUTE_REPORTS)/5_global_route.rpt

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb
	$(ROUTE_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E 'Number of violations|ANT-0002' $(ROUTE_LOGS)/5_2_route.log > $(ROUTE_REPORTS)/5_2_route_counts.txt
	tail -2 $(ROUTE_REPORTS)/5_2_route_counts.txt
	grep 'Number of violations' $(ROUTE_LOGS)/5_2_route.log | tail -1 | grep -q ' = 0\.' \
	    || { echo "route: FAIL, the router left violations"; exit 1; }

$(ROUTE_RESULTS)/6_final.def: $(ROUTE_RESULTS)/5_route.odb $(FINAL_HOOKS)
	rm -f $(ROUTE_REPORTS)/6_final_timing.rpt
	$(ROUTE_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(if $(RECOVERY),$(recover_routed))
	STAGE_DB=$(ROUTE_RESULTS)/6_final.odb \
	    RESERVED_LAYER=$(call flow_value,RESERVED_LAYER) \
	    RESERVED_TRACK_STRIDE=$(call flow_value,RESERVED_TRACK_STRIDE) \
	    $(PNR_RUN) flow/check_reserved.tcl > $(ROUTE_REPORTS)/6_check_reserved.log 2>&1 \
	    || { tail -5 $(ROUTE_REPORTS)/6_check_reserved.log; exit 1; }
	grep check_reserved: $(ROUTE_REPORTS)/6_check_reserved.log
	grep -E '^sram_clock:' $(ROUTE_LOGS)/6_report.log
	head -24 $(ROUTE_REPORTS)/6_final_timing.rpt

$(ROUTE_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/6_final.def
	$(ROUTE_RUN) do-gds
	STAGE_DEF=$(ROUTE_RESULTS)/6_final.def STAGE_PICTURE=$(ROUTE_REPORTS)/6_final.png \
	    $(PICTURE_RUN) flow/final_picture.tcl
	scripts/check_no_256x256.sh $(ROUTE_RESULTS)/6_final.def

route: $(ROUTE_RESULTS)/6_final.gds

# Global-route overflow by floorplan region: pin-channel mouths, channels,
# over the macros, elsewhere
.PHONY: congestion
congestion: $(ROUTE_RESULTS)/5_1_grt.odb
	python3 scripts/congestion_regions.py --def $(RESULTS)/3_place.def --lef $(PLATFORM)/lef/$(SRAM_MACRO).lef \
	    --macro $(SRAM_MACRO) $(if $(X64),--stacks $(STACK_GAP)) \
	    $(ROUTE_REPORTS)/congestion.rpt

# Hold endpoints by class before and after the global route stage's
# repair, which alone repairs hold, and on the final layout, in both modes
HOLD_STAGES := grt_unrepaired:4_cts:global_route grt:5_1_grt:global_route final:6_final:spef

.PHONY: hold-classes
hold-classes: $(ROUTE_RESULTS)/6_final.def
	for stage in $(HOLD_STAGES); do \
	    name=$${stage%%:*}; rest=$${stage#*:}; db=$${rest%%:*}; parasitics=$${rest#*:}; pids=; \
	    for mode in func shift; do \
	        STAGE_DB=$(ROUTE_RESULTS)/$$db.odb STAGE_SDC=$(SDC) STAGE_SPEF=$(ROUTE_RESULTS)/6_final.spef \
	            HOLD_MODE=$$mode HOLD_PARASITICS=$$parasitics HOLD_MARGIN=$(call flow_value,HOLD_SLACK_MARGIN) \
	            MIN_ROUTING_LAYER=$(call flow_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_value,MAX_ROUTING_LAYER) \
	            MIN_CLK_ROUTING_LAYER=$(call flow_value,MIN_CLK_ROUTING_LAYER) \
	            $(PNR_CHECK_RUN) flow/hold_classes.tcl > $(ROUTE_REPORTS)/hold_$${name}_$$mode.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || exit 1; done; \
	done
	for log in $(ROUTE_REPORTS)/hold_*.log; do \
	    grep -q '^total ' $$log || { echo "hold-classes: no table in $$log"; exit 1; }; \
	    sed -n '/^hold_classes:/,/^total /p' $$log; \
	done

# Releases 1.0 to 1.6, each judged by the sign-off command and
# then by the project's own checks on its layout. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
#
# The runs go one at a time: two side by side ran out of memory. Release
# 1.2's took 107 minutes in run release-3, most of it in the timing audit
# that its slow-clock fault repeats on a faulted and a clean copy.
SIGNOFF_CONFIGS := signoff/$(DESIGN).toml signoff/$(DESIGN)_eco.toml signoff/$(DESIGN)_900.toml \
                   signoff/$(DESIGN)_spares.toml signoff/$(DESIGN)_truncation.toml signoff/$(DESIGN)_recovery.toml \
                   signoff/$(DESIGN)_x64.toml

signoff: route eco grade spares truncation recovery x64 x64-slot
	verdict=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    case $$config in \
	        *_900.toml)        layout="GRADE=900";; \
	        *_spares.toml)     layout="GRADE=900 SPARES=1";; \
	        *_truncation.toml) layout="GRADE=900 SPARES=1";; \
	        *_recovery.toml)   layout="RECOVERY=1";; \
	        *_x64.toml)        layout="X64=1";; \
	        *)                 layout=;; \
	    esac; \
	    start=$$(date +%s); \
	    $(SIGNOFF) run $$config $(SIGNOFF_FLAGS) || verdict=1; \
	    $(MAKE) own-checks OWN_CONFIG=$$config $$layout || verdict=1; \
	    echo "signoff: $$config took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	done; \
	exit $$verdict

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM)/lef/$(SRAM_MACRO).lef

# Release 1.6 stacks two 256x64 macros in each of release 1.5's columns
STACK_GAP   = $(if $(X64),--stack-gap $(call flow_value,SRAM_STACK_GAP))
STACK_CHECK = $(if $(X64),--stacks $(SRAM_MACRO) $(STACK_GAP) --reference $(BUILD)/recovery/flow/results/asap7/$(DESIGN)/recovery/3_place.def)

check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --config flow/config.mk --lef $(CELL_LEFS) \
	    --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def $(STACK_CHECK)

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------
# They read the final layout that the sign-off configuration names, and
# fail without it or with a layout that has no routed nets.
# OWN_CONFIG=signoff/$(DESIGN)_eco.toml runs them on release 1.1's layout.
OWN_CONFIG ?= signoff/$(DESIGN).toml
FINAL_DEF  := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(OWN_CONFIG)", "rb"))["files"]["def"])' 2>/dev/null)
CHECK_DEF   = $(or $(FINAL_DEF),$(error $(OWN_CONFIG) names no final layout))
CHECK_DIR  := $(BUILD)/checks/$(basename $(notdir $(OWN_CONFIG)))
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
GATE_FILES := $(CHECK_DIR)/netlist.v $(CHECK_DIR)/cells.v tb/models/$(SRAM_MACRO).v

# Release 1.4 is judged against release 1.3: its masks, rerouted nets and
# clock arrival, and its spare check and scan check read the fix's list
# of used spares. The fix has spent setup at its sites, so the fix-site
# margin is release 1.3's check alone.
TRUNC_CONFIG := signoff/$(DESIGN)_truncation.toml
TRUNC_OWN    := $(filter $(TRUNC_CONFIG),$(OWN_CONFIG))
TRUNC_CHECKS := check-masks check-rerouted check-clock-arrival

# Release 1.5 is judged against release 1.4's cells and power, and its
# clock and hold-repair targets on its own sign-off run and database
REC_CONFIG := signoff/$(DESIGN)_recovery.toml
REC_OWN    := $(filter $(REC_CONFIG),$(OWN_CONFIG))
REC_CHECKS := check-recovery check-overflow check-hold-cells check-sram-advance check-leaf-slew
ifneq ($(REC_OWN),)
BREAKDOWN_SIGNOFF = $(BUILD)/signoff/$(DESIGN)_recovery
BREAKDOWN_DB      = $(BUILD)/recovery/flow_route/results/asap7/$(DESIGN)/held/6_final.odb
endif

# Release 1.6 is held to release 1.5's clock and hold-repair targets and
# to bounds on its cells and power above release 1.5's, and its macro
# census is read from the netlist and layouts' text.
X64_CONFIG := signoff/$(DESIGN)_x64.toml
X64_OWN    := $(filter $(X64_CONFIG),$(OWN_CONFIG))
ifneq ($(X64_OWN),)
BREAKDOWN_SIGNOFF = $(BUILD)/signoff/$(DESIGN)_x64
BREAKDOWN_DB      = $(BUILD)/x64/flow_route/results/asap7/$(DESIGN)/held/6_final.odb
endif

OWN_CHECKS := check-scan check-reset check-vt check-layout check-reserved check-macros \
              $(if $(SPARES),check-spares $(if $(TRUNC_OWN),$(TRUNC_CHECKS),check-fix-sites)) \
              $(if $(REC_OWN)$(X64_OWN),$(REC_CHECKS)) $(if $(X64_OWN),check-census)

.PHONY: own-checks check-input check-netlist $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)
	@echo "own-checks: $(words $(OWN_CHECKS)) checks passed on $(CHECK_DEF)"

check-input:
	@test -s $(CHECK_DEF) || { echo "own-checks: FAIL, no final layout at $(CHECK_DEF)"; exit 1; }
	@test -n "$(KIT_MODELS)" || { echo "own-checks: FAIL, no cell models under $(FLOW_HOME)"; exit 1; }
	@echo "own-checks: $(CHECK_DEF)"
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)

# The kit models RVT cells only, and the other flavours share their function
check-netlist: check-input
	CHECK_DEF=$(CHECK_DEF) CHECK_DIR=$(CHECK_DIR) NETLIST_ONLY=1 \
	    $(PNR_CHECK_RUN) scripts/scan_chains.tcl > $(CHECK_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/netlist.log; exit 1; }
	test -s $(CHECK_DIR)/netlist.v
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS) || exit 1; done > $(CHECK_DIR)/cells.v

check-scan: check-netlist
	CHECK_DEF=$(CHECK_DEF) CHECK_DIR=$(CHECK_DIR) SCAN_CHAINS=$(call flow_value,SCAN_CHAINS) \
	    SCAN_EXCLUDE='$(call flow_setting,SCAN_EXCLUDE)' SCAN_USED='$(SPARES_USED)' \
	    $(PNR_CHECK_RUN) scripts/scan_chains.tcl > $(CHECK_DIR)/scan_chains.log 2>&1 \
	    || { grep '^FAIL' $(CHECK_DIR)/scan_chains.log || tail -5 $(CHECK_DIR)/scan_chains.log; exit 1; }
	grep -E '^ok|^scan_chains:' $(CHECK_DIR)/scan_chains.log
	$(SIM_RUN) --top scan_shift_tb -f $(CHECK_DIR)/chains.f tb/gate/scan_shift_tb.sv $(GATE_FILES) \
	    > $(CHECK_DIR)/scan_shift.log 2>&1 || { tail -20 $(CHECK_DIR)/scan_shift.log; exit 1; }
	grep 'scan_shift: PASS' $(CHECK_DIR)/scan_shift.log

check-reset: check-netlist
	$(SIM_RUN) --top reset_x_tb tb/gate/reset_x_tb.sv $(GATE_FILES) \
	    > $(CHECK_DIR)/reset_x.log 2>&1 || { tail -20 $(CHECK_DIR)/reset_x.log; exit 1; }
	grep 'reset_x: PASS' $(CHECK_DIR)/reset_x.log

check-vt: check-input
	python3 scripts/check_vt_share.py --macro $(SRAM_MACRO) $(CHECK_DEF)

# The floorplan check reads the layout before the flow's last step,
# which deletes the track obstructions from the final one.
PLACED_DEF  = $(if $(filter $(ECO_RESULTS)/%,$(CHECK_DEF)),$(ECO_RESULTS)/6_1_fill.def,$(if $(TRUNC_OWN),$(TRUNC_RESULTS)/1_patch.def,$(RESULTS)/3_place.def))

check-layout: check-input
	test -s $(PLACED_DEF) || { echo "check-layout: FAIL, no placed layout at $(PLACED_DEF)"; exit 1; }
	python3 scripts/check_floorplan.py --config flow/config.mk --lef $(CELL_LEFS) \
	    --floorplan $(RESULTS)/2_floorplan.def --placed $(PLACED_DEF) --exclude '$(call flow_setting,SCAN_EXCLUDE)' \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) $(STACK_CHECK) > $(CHECK_DIR)/floorplan.log \
	    || { grep FAIL $(CHECK_DIR)/floorplan.log; exit 1; }
	tail -1 $(CHECK_DIR)/floorplan.log

check-reserved: check-input
	python3 scripts/check_reserved_tracks.py --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_DEF)

# Spares of release 1.3: their ties, open outputs, groups and reach
SPARE_GROUPS = $(dir $(CHECK_DEF))spare_groups.tsv

check-spares: check-input
	python3 scripts/check_spares.py --def $(CHECK_DEF) --lef $(CELL_LEFS) --groups $(SPARE_GROUPS) --reach 11 \
	    --macro $(SRAM_MACRO) $(if $(X64),--stacks $(STACK_GAP)) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) > $(CHECK_DIR)/spares.log || { grep FAIL $(CHECK_DIR)/spares.log; exit 1; }
	tail -1 $(CHECK_DIR)/spares.log

# Setup margin for a metal-only fix, on the sign-off run of the layout
FIX_SITE_SIGNOFF = $(BUILD)/signoff/$(basename $(notdir $(OWN_CONFIG)))

check-fix-sites: check-input
	$(MAKE) unit-slack UNIT_SLACK_SIGNOFF=$(FIX_SITE_SIGNOFF) UNIT_SLACK_SDC=$(SDC) UNIT_SLACK_DIR=$(CHECK_DIR)/unit_slack \
	    > $(CHECK_DIR)/fix_sites.log 2>&1 || { tail -5 $(CHECK_DIR)/fix_sites.log; exit 1; }
	grep -h -A6 '^Fix sites' $(CHECK_DIR)/unit_slack/unit_slack_func.txt
	! grep -h 'FAIL' $(CHECK_DIR)/unit_slack/unit_slack_func.txt $(CHECK_DIR)/unit_slack/unit_slack_shift.txt

check-macros: check-input
	scripts/check_no_256x256.sh $(PLATFORM) $(sort $(CHECK_DEF) $(NETLIST) \
	    $(wildcard $(CHECK_DIR)/netlist.v $(ECO_NETLIST) $(RESULTS)/*.def $(RESULTS)/*.v $(dir $(CHECK_DEF))*.def $(dir $(CHECK_DEF))*.v))

# ----------------------------------------------------------------
# Release 1.4 against release 1.3
# ----------------------------------------------------------------
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

FINAL_GDS     := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(OWN_CONFIG)", "rb"))["files"]["gds"])' 2>/dev/null)
CHECK_GDS      = $(or $(FINAL_GDS),$(error $(OWN_CONFIG) names no GDS))

# The fix's records beside its layout; only release 1.4 has them
SPARES_USED    = $(if $(TRUNC_OWN),$(dir $(CHECK_DEF))used_spares.txt)
CHANGED_NETS   = $(dir $(CHECK_DEF))changed_nets.txt

.PHONY: check-digests check-masks-unchanged $(TRUNC_CHECKS)

# Rebuilt release 1.3 against the digests recorded from the released one
check-digests:
	$(KLAYOUT_PYTHON) scripts/layout_digests.py check --digests $(TRUNC_DIGESTS) \
	    --def $(SPARES_RESULTS)/6_final.def --gds $(SPARES_RESULTS)/6_final.gds

# Release 1.3's own GDS changes no mask
check-masks-unchanged:
	mkdir -p $(BUILD)/checks
	$(KLAYOUT_PYTHON) scripts/layout_digests.py masks --digests $(TRUNC_DIGESTS) --gds $(SPARES_RESULTS)/6_final.gds \
	    > $(BUILD)/checks/masks_unchanged.log || { cat $(BUILD)/checks/masks_unchanged.log; exit 1; }
	grep 'ok    no layer differs' $(BUILD)/checks/masks_unchanged.log

# Only M1 to M7 and V1 to V6 may differ from release 1.3's masks
check-masks: check-input
	$(KLAYOUT_PYTHON) scripts/layout_digests.py masks --digests $(TRUNC_DIGESTS) --gds $(CHECK_GDS) \
	    --out $(CHECK_DIR)/changed_masks.tsv > $(CHECK_DIR)/masks.log \
	    || { grep FAIL $(CHECK_DIR)/masks.log; exit 1; }
	grep '^layout_digests: ok' $(CHECK_DIR)/masks.log

# Rerouted nets are the fix's changed nets, and cells and power stay
check-rerouted: check-input
	python3 scripts/compare_routing.py --start $(SPARES_RESULTS)/6_final.def --final $(CHECK_DEF) \
	    --changed $(CHANGED_NETS) --lef $(CELL_LEFS) --max-rerouted 60 > $(CHECK_DIR)/rerouted.log \
	    || { grep FAIL $(CHECK_DIR)/rerouted.log; exit 1; }
	sed -n '/^nets rerouted/,$$p' $(CHECK_DIR)/rerouted.log

# Clock arrival at every sink within 2 ps of release 1.3's, at SS and FF,
# on the sign-off runs of both releases
CLOCK_OLD ?= $(BUILD)/signoff/$(DESIGN)_spares
CLOCK_NEW ?= $(BUILD)/signoff/$(basename $(notdir $(OWN_CONFIG)))
CLOCK_SDC ?= constraints/$(DESIGN)_900.sdc
CLOCK_DIR ?= $(CHECK_DIR)/clock_arrival

check-clock-arrival:
	for run in $(CLOCK_OLD) $(CLOCK_NEW); do \
	    test -f $$run/layout/final.odb || { echo "check-clock-arrival: FAIL, no sign-off run in $$run"; exit 1; }; \
	done
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)/old $(CLOCK_DIR)/new
	verdict=0; for corner in SS FF; do \
	    for side in old new; do \
	        run=$$(test $$side = old && echo $(CLOCK_OLD) || echo $(CLOCK_NEW)); \
	        STUDY_SIGNOFF=$$run STUDY_DIR=$(CLOCK_DIR)/$$side STUDY_CORNER=$$corner STUDY_SDC=$(CLOCK_SDC) \
	            $(STA_RUN) flow/clock_arrival.tcl > $(CLOCK_DIR)/$$side/clock_arrival_$$corner.log 2>&1 & \
	    done; \
	    wait; \
	    for side in old new; do \
	        test -s $(CLOCK_DIR)/$$side/clock_arrival_func_$$corner.tsv \
	            || { tail -5 $(CLOCK_DIR)/$$side/clock_arrival_$$corner.log; echo "check-clock-arrival: FAIL, no $$side table at $$corner"; exit 1; }; \
	    done; \
	    python3 scripts/compare_clock_arrival.py --bound 2 --old $(CLOCK_DIR)/old/clock_arrival_func_$$corner.tsv \
	        --new $(CLOCK_DIR)/new/clock_arrival_func_$$corner.tsv > $(CLOCK_DIR)/compare_$$corner.log || verdict=1; \
	    grep -E '^FAIL|^compare_clock_arrival:' $(CLOCK_DIR)/compare_$$corner.log; \
	done; exit $$verdict

equivalence: $(RESULTS)/3_place.odb
	$(EQUIV_RUN) DESIGN=$(DESIGN) RESULTS=$(RESULTS) RTL_FILES="$(RTL_FILES)"

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(SYNTH_DIR).log $(FLOW_WORK)

# ----------------------------------------------------------------
# Testbench and mutants
# ----------------------------------------------------------------
# BENCH_START=random:N starts the design's registers from random values.
# The latency monitor is placed inside the RTL, which sign-off allows only
# outside the design's bench, so it is added here for the RTL runs alone.
BENCH_MONITORS := tb/dr_latency_monitor.sv
UNIT_BENCHES   := tb/unit/compare_lane.f tb/unit/merge_unit.f

.PHONY: bench unit-bench mutants

bench:
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    BENCH_START=$(BENCH_START) BENCH_MONITORS="$(BENCH_MONITORS)" $(BENCH_RUN) $$simulator || verdict=1; \
	done; exit $$verdict

unit-bench:
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    $(BENCH_RUN) $$simulator --unit $(UNIT_BENCHES) || verdict=1; \
	done; exit $$verdict

# Coverage and mutants on release 1.6, the newest release. With no mutant
# on, every run of the bench must pass, and releases 1.0 to 1.4 fail its
# reset_transfer run (signoff/pending).
MUTANTS_CONFIG ?= signoff/$(DESIGN)_x64.toml

mutants: x64-held-source
	$(SIGNOFF) run $(MUTANTS_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

# ----------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------
# Release 1.1 changes release 1.0 by the patches in eco/, which are
# applied to a copy of rtl/, model/ and tb/ under build/eco. Release 1.0's
# own files stay as they are.
ECO          := $(BUILD)/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO)/design.json
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_NETLIST  := $(ECO)/synth/$(DESIGN).v
ECO_MONITORS := $(ECO)/tb/dr_latency_monitor.sv

INPUTS_eco_source = $(sort $(wildcard rtl/* model/* tb/*.sv tb/*.rst tb/*/*)) $(ECO_PATCHES) design.json scripts/eco_design.py

.PHONY: eco-source eco-synth eco-bench eco-equivalence

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco_source.sum
	rm -rf $(ECO)/rtl $(ECO)/model $(ECO)/tb $(ECO_DESIGN)
	mkdir -p $(ECO)
	cp -r rtl model tb $(ECO)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO) > $@.new
	mv $@.new $@

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN) $(STAMPS)/synth.sum | $(PLATFORM)/.done
	$(SYNTH_RUN) $(ECO)/synth $(PLATFORM) $(SDC) $(ECO_RTL) > $(ECO)/synth.log 2>&1 || { tail -20 $(ECO)/synth.log; exit 1; }
	scripts/check_no_256x256.sh $@
	cat $(ECO)/synth/unit_cells.txt

eco-equivalence: $(ECO_NETLIST)
	$(EQUIV_RUN) DESIGN=$(DESIGN) RTL_FILES="$(ECO_RTL)" NETLIST_FILE=$(abspath $(ECO_NETLIST)) \
	    STAGES=$(ECO)/synth/stages WORK_NAME=eco/equivalence

# BENCH_RUNS=+test=directed makes one run alone
eco-bench: $(ECO_DESIGN)
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    BENCH_DESIGN=$(ECO_DESIGN) BENCH_WORK=$(ECO)/bench BENCH_START=$(BENCH_START) \
	    BENCH_MONITORS="$(ECO_MONITORS)" $(BENCH_RUN) $$simulator $(BENCH_RUNS) || verdict=1; \
	done; exit $$verdict

# ----------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------
# Starts from a copy of release 1.0's routed database, which stays as it
# is, and writes the changed layout as the flow variant eco. Each stage
# saves its database and is redone when its inputs' content changes.
ECO_REGISTERS := u_csr_file.counter*
ECO_RESULTS   := $(ROUTE_WORK)/results/asap7/$(DESIGN)/eco
ECO_REPORTS   := $(ROUTE_WORK)/reports/asap7/$(DESIGN)/eco
ECO_LOGS      := $(ROUTE_WORK)/logs/asap7/$(DESIGN)/eco
ECO_PATCH     := $(ECO)/patch.txt
ECO_RUN        = $(ROUTE_RUN) FLOW_VARIANT=eco

# A stage of flow/eco/ must write its database, or it has failed
define eco_stage
	rm -f $(2)
	$(ECO_RUN) RUN_SCRIPT=$(abspath flow/eco/$(1).tcl) RUN_LOG_NAME_STEM=eco_$(1) \
	    ECO_PATCH=$(abspath $(ECO_PATCH)) run > /dev/null
	test -s $(2) || { tail -20 $(ECO_LOGS)/eco_$(1).log; exit 1; }
	grep -E '^eco $(1):' $(ECO_LOGS)/eco_$(1).log
endef

INPUTS_eco_start = $(ROUTE_RESULTS)/6_final.odb $(ROUTE_RESULTS)/6_final.sdc $(ROUTE_RESULTS)/6_final.v
INPUTS_eco_cone  = $(ECO_RESULTS)/0_start.v $(ECO_NETLIST) scripts/eco_cone.py
INPUTS_eco_patch = $(ECO_PATCH) flow/eco/patch.tcl
INPUTS_eco_place = $(ECO_RESULTS)/1_patch.odb flow/eco/place.tcl
INPUTS_eco_route = $(ECO_RESULTS)/2_place.odb flow/eco/route.tcl
INPUTS_eco_fill  = $(ECO_RESULTS)/3_route.odb flow/eco/fill.tcl

$(STAMPS)/eco_start.sum: | $(ROUTE_RESULTS)/6_final.def
$(STAMPS)/eco_cone.sum:  | $(ECO_RESULTS)/0_start.odb $(ECO_NETLIST)
$(STAMPS)/eco_patch.sum: | $(ECO_PATCH)
$(STAMPS)/eco_place.sum: | $(ECO_RESULTS)/1_patch.odb
$(STAMPS)/eco_route.sum: | $(ECO_RESULTS)/2_place.odb
$(STAMPS)/eco_fill.sum:  | $(ECO_RESULTS)/3_route.odb

.PHONY: eco

$(ECO_RESULTS)/0_start.odb: $(STAMPS)/eco_start.sum
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(ROUTE_RESULTS)/6_final.odb $(ECO_RESULTS)/0_start.odb
	cp $(ROUTE_RESULTS)/6_final.sdc $(ECO_RESULTS)/0_start.sdc
	cp $(ROUTE_RESULTS)/6_final.v $(ECO_RESULTS)/0_start.v

$(ECO_PATCH): $(STAMPS)/eco_cone.sum
	python3 scripts/eco_cone.py --layout $(ECO_RESULTS)/0_start.v --new $(ECO_NETLIST) \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS)) --registers '$(ECO_REGISTERS)' \
	    --patch $@ > $(ECO)/cone.log || { cat $(ECO)/cone.log; rm -f $@; exit 1; }
	cat $(ECO)/cone.log

$(ECO_RESULTS)/1_patch.odb: $(STAMPS)/eco_patch.sum
	$(call eco_stage,patch,$@)

$(ECO_RESULTS)/2_place.odb: $(STAMPS)/eco_place.sum
	$(call eco_stage,place,$@)

$(ECO_RESULTS)/3_route.odb: $(STAMPS)/eco_route.sum
	$(call eco_stage,route,$@)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_fill.sum
	$(call eco_stage,fill,$@)

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_HOOKS)
	rm -f $(ECO_REPORTS)/6_final_timing.rpt
	cp $(ECO_RESULTS)/0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_RUN) do-6_report
	STAGE_DB=$(ECO_RESULTS)/6_final.odb \
	    RESERVED_LAYER=$(call flow_value,RESERVED_LAYER) \
	    RESERVED_TRACK_STRIDE=$(call flow_value,RESERVED_TRACK_STRIDE) \
	    $(PNR_RUN) flow/check_reserved.tcl > $(ECO_REPORTS)/6_check_reserved.log 2>&1 \
	    || { tail -5 $(ECO_REPORTS)/6_check_reserved.log; exit 1; }
	grep check_reserved: $(ECO_REPORTS)/6_check_reserved.log
	head -24 $(ECO_REPORTS)/6_final_timing.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_RUN) do-gds
	STAGE_DEF=$(ECO_RESULTS)/6_final.def STAGE_PICTURE=$(ECO_REPORTS)/6_final.png \
	    $(PICTURE_RUN) flow/final_picture.tcl
	python3 scripts/eco_picture.py --start $(ROUTE_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS)) -- $(ECO_REPORTS)/6_final_eco_cells.png
	scripts/check_no_256x256.sh $(ECO_RESULTS)/6_final.def

# The frozen table of release 1.1 must list exactly the cells that the
# sweep removed, which make eco-frozen writes anew, and every scan link
# must be release 1.0's.
ECO_FROZEN := signoff/$(DESIGN)_eco.frozen.toml

.PHONY: eco-frozen

eco: $(ECO_RESULTS)/6_final.gds
	python3 scripts/eco_frozen.py --check $(ECO_RESULTS)/1_patch_cells.txt $(ECO_FROZEN)
	python3 scripts/compare_chains.py $(ROUTE_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v

# The deck reads 80 of the 396 windows of the die. Two more draws on the
# ECO layout, after make signoff, and the windows that hold ECO cells.
ECO_DECK_SEEDS := 2 3

.PHONY: eco-deck-seeds

eco-deck-seeds: $(ECO_RESULTS)/6_final.gds
	for seed in $(ECO_DECK_SEEDS); do \
	    $(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only drc --seed $$seed \
	        --out $(BUILD)/signoff/$(DESIGN)_eco_drc_seed$$seed || exit 1; \
	done
	python3 scripts/drc_windows.py --start $(ROUTE_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	    $(BUILD)/signoff/$(DESIGN)_eco/drc $(foreach seed,$(ECO_DECK_SEEDS),$(BUILD)/signoff/$(DESIGN)_eco_drc_seed$(seed)/drc)

eco-frozen: $(ECO_RESULTS)/1_patch.odb
	python3 scripts/eco_frozen.py $(ECO_RESULTS)/1_patch_cells.txt $(ECO_FROZEN)

# ----------------------------------------------------------------
# Release 1.2, the 900 MHz grade
# ----------------------------------------------------------------
# Release 1.1's patched RTL in a full layout of its own at 1,111 ps, in
# release 1.0's slot. make grade runs the stages with GRADE=900.
GRADE_DESIGN := $(BUILD)/grade/design.json

.PHONY: grade grade-source

grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_DESIGN) --clock clk=1.111 --sdc constraints/$(DESIGN)_900.sdc \
	    --config flow/grade.mk > $@.new
	mv $@.new $@

grade: grade-source
	$(MAKE) GRADE=900 route

# ----------------------------------------------------------------
# Release 1.3, the grade with spare cells
# ----------------------------------------------------------------
# Release 1.2's flow with groups of spare cells placed after global
# placement. make spares runs the stages with GRADE=900 SPARES=1.
SPARES_DESIGN := $(BUILD)/spares/design.json

.PHONY: spares spares-source

spares-source: $(SPARES_DESIGN)

$(SPARES_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_DESIGN) --clock clk=1.111 --sdc constraints/$(DESIGN)_900.sdc \
	    --config flow/spares.mk > $@.new
	mv $@.new $@

SPARES_RESULTS := $(BUILD)/spares/flow_route/results/asap7/$(DESIGN)/spares
SPARES_REPORTS := $(BUILD)/spares/flow_route/reports/asap7/$(DESIGN)/spares

spares: spares-source
	$(MAKE) GRADE=900 SPARES=1 route
	python3 scripts/spare_picture.py --def $(SPARES_RESULTS)/6_final.def $(SPARES_REPORTS)/6_final_spares.png \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS))

# ----------------------------------------------------------------
# Release 1.4 sources: the truncated-event flag
# ----------------------------------------------------------------
# Release 1.4 changes release 1.3 by the patches in eco/truncation/,
# applied to a copy of exactly the sources that release 1.3's design
# description names, so the copy follows release 1.3's own recipe.
TRUNC          := $(BUILD)/truncation
TRUNC_PATCHES  := $(sort $(wildcard eco/truncation/*.patch))
TRUNC_DESIGN   := $(TRUNC)/design.json
TRUNC_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRUNC_DESIGN)"))["files"]))' 2>/dev/null)
TRUNC_NETLIST  := $(TRUNC)/synth/$(DESIGN).v
TRUNC_MONITORS := $(TRUNC)/tb/dr_latency_monitor.sv
TRUNC_SDC      := constraints/$(DESIGN)_900.sdc

INPUTS_truncation_source = $(INPUTS_eco_source) $(TRUNC_PATCHES) scripts/grade_design.py scripts/truncation_design.py

.PHONY: truncation-source truncation-synth truncation-bench truncation-equivalence

truncation-source: $(TRUNC_DESIGN)

$(TRUNC_DESIGN): $(BUILD)/stamps/truncation_source.sum $(SPARES_DESIGN)
	rm -rf $(TRUNC)/rtl $(TRUNC)/model $(TRUNC)/tb $@
	mkdir -p $(TRUNC)
	python3 scripts/truncation_design.py copy $(SPARES_DESIGN) $(TRUNC)
	for patch in $(TRUNC_PATCHES); do \
	    patch -d $(TRUNC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "truncation: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/truncation_design.py design $(SPARES_DESIGN) $(TRUNC) flow/truncation.mk > $@.new
	mv $@.new $@

truncation-synth: $(TRUNC_NETLIST)

# The patched copy synthesized as release 1.3's netlist was, at the grade's
# constraints: the netlist that equivalence holds the fixed layout to
$(TRUNC_NETLIST): $(TRUNC_DESIGN) $(BUILD)/stamps/synth_script.sum | $(PLATFORM)/.done
	$(SYNTH_RUN) $(TRUNC)/synth $(PLATFORM) $(TRUNC_SDC) $(TRUNC_RTL) > $(TRUNC)/synth.log 2>&1 || { tail -20 $(TRUNC)/synth.log; exit 1; }
	scripts/check_no_256x256.sh $@
	cat $(TRUNC)/synth/unit_cells.txt

INPUTS_synth_script = $(SYNTH_SCRIPT) flow/platform.sh $(TRUNC_SDC) constraints/$(DESIGN).sdc

truncation-equivalence: $(TRUNC_NETLIST)
	$(EQUIV_RUN) DESIGN=$(DESIGN) RTL_FILES="$(TRUNC_RTL)" NETLIST_FILE=$(abspath $(TRUNC_NETLIST)) \
	    STAGES=$(TRUNC)/synth/stages WORK_NAME=truncation/equivalence

# BENCH_RUNS=+test=truncation makes one run alone
truncation-bench: $(TRUNC_DESIGN)
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    BENCH_DESIGN=$(TRUNC_DESIGN) BENCH_WORK=$(TRUNC)/bench BENCH_START=$(BENCH_START) \
	    BENCH_MONITORS="$(TRUNC_MONITORS)" $(BENCH_RUN) $$simulator $(BENCH_RUNS) || verdict=1; \
	done; exit $$verdict

# ----------------------------------------------------------------
# Release 1.4, the truncated-event flag as a metal-only fix
# ----------------------------------------------------------------
# Starts from a copy of release 1.3's routed database, once the rebuilt
# release 1.3 is seen to equal the released one by the recorded digests
# of its DEF and of each GDS layer. The patch stage rewires spares, the
# route stage routes the changed nets alone in a scratch session, and the
# spliced layout is release 1.3's DEF with those nets replaced.
TRUNC_WORK    := $(BUILD)/spares/flow_route
TRUNC_RESULTS := $(TRUNC_WORK)/results/asap7/$(DESIGN)/truncation
TRUNC_REPORTS := $(TRUNC_WORK)/reports/asap7/$(DESIGN)/truncation
TRUNC_LOGS    := $(TRUNC_WORK)/logs/asap7/$(DESIGN)/truncation
TRUNC_DIGESTS := flow/truncation/release_1_3.digests
TRUNC_FROZEN  := signoff/$(DESIGN)_truncation.frozen.toml
TRUNC_RUN      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/truncation.mk) \
                 FLOW_VARIANT=truncation WORK_HOME=$(abspath $(TRUNC_WORK)) OPENROAD_EXE=$(OPENROAD_EXE)

# A stage of flow/truncation/ must write its output, or it has failed
define truncation_stage
	rm -f $(2)
	$(TRUNC_RUN) RUN_SCRIPT=$(abspath flow/truncation/$(1).tcl) RUN_LOG_NAME_STEM=truncation_$(1) run > /dev/null \
	    || { tail -20 $(TRUNC_LOGS)/truncation_$(1).log; exit 1; }
	test -s $(2) || { tail -20 $(TRUNC_LOGS)/truncation_$(1).log; exit 1; }
	grep -E '^truncation $(1):' $(TRUNC_LOGS)/truncation_$(1).log
endef

INPUTS_truncation_start = $(foreach view,odb def sdc v gds,$(SPARES_RESULTS)/6_final.$(view)) \
                          $(SPARES_RESULTS)/spare_groups.tsv $(TRUNC_DIGESTS) scripts/layout_digests.py
INPUTS_truncation_patch = $(TRUNC_RESULTS)/0_start.odb flow/truncation/patch.tcl
INPUTS_truncation_route = $(TRUNC_RESULTS)/1_patch.def flow/truncation/route.tcl
INPUTS_truncation_final = $(TRUNC_RESULTS)/2_route.def scripts/splice_routing.py flow/truncation/final.tcl

$(BUILD)/stamps/truncation_patch.sum: | $(TRUNC_RESULTS)/0_start.odb
$(BUILD)/stamps/truncation_route.sum: | $(TRUNC_RESULTS)/1_patch.def
$(BUILD)/stamps/truncation_final.sum: | $(TRUNC_RESULTS)/2_route.def

.PHONY: truncation truncation-layout truncation-frozen

$(TRUNC_RESULTS)/0_start.odb: $(BUILD)/stamps/truncation_start.sum
	$(KLAYOUT_PYTHON) scripts/layout_digests.py check --digests $(TRUNC_DIGESTS) \
	    --def $(SPARES_RESULTS)/6_final.def --gds $(SPARES_RESULTS)/6_final.gds
	rm -rf $(TRUNC_RESULTS) $(TRUNC_REPORTS) $(TRUNC_LOGS)
	mkdir -p $(TRUNC_RESULTS) $(TRUNC_REPORTS) $(TRUNC_LOGS)
	for view in def sdc v; do cp $(SPARES_RESULTS)/6_final.$$view $(TRUNC_RESULTS)/0_start.$$view || exit 1; done
	cp $(SPARES_RESULTS)/spare_groups.tsv $(TRUNC_RESULTS)/
	cp $(SPARES_RESULTS)/6_final.odb $@

$(TRUNC_RESULTS)/1_patch.def: $(BUILD)/stamps/truncation_patch.sum
	$(call truncation_stage,patch,$@)

$(TRUNC_RESULTS)/2_route.def: $(BUILD)/stamps/truncation_route.sum
	$(call truncation_stage,route,$@)
	grep -E 'Number of violations' $(TRUNC_LOGS)/truncation_route.log | tail -1 | grep -q ' = 0\.' \
	    || { echo "truncation route: FAIL, the router left violations"; exit 1; }

$(TRUNC_RESULTS)/6_final.def: $(BUILD)/stamps/truncation_final.sum
	rm -f $@
	python3 scripts/splice_routing.py --start $(TRUNC_RESULTS)/0_start.def --patched $(TRUNC_RESULTS)/1_patch.def \
	    --routed $(TRUNC_RESULTS)/2_route.def --changed $(TRUNC_RESULTS)/changed_nets.txt --out $@.new
	mv $@.new $@
	cp $(TRUNC_RESULTS)/0_start.sdc $(TRUNC_RESULTS)/6_final.sdc
	$(call truncation_stage,final,$(TRUNC_RESULTS)/6_final.odb)
	scripts/check_no_256x256.sh $@

$(TRUNC_RESULTS)/6_final.gds: $(TRUNC_RESULTS)/6_final.def
	rm -f $@
	$(TRUNC_RUN) do-gds > $(TRUNC_LOGS)/truncation_gds.log 2>&1 || { tail -20 $(TRUNC_LOGS)/truncation_gds.log; exit 1; }
	STAGE_DEF=$(TRUNC_RESULTS)/6_final.def STAGE_PICTURE=$(TRUNC_REPORTS)/6_final.png \
	    $(PICTURE_RUN) flow/final_picture.tcl

truncation-layout: $(TRUNC_RESULTS)/6_final.gds
	python3 scripts/truncation_frozen.py --check $(TRUNC_RESULTS)/used_spares.txt $(TRUNC_FROZEN)
	cat $(TRUNC_RESULTS)/used_spares.txt

truncation: spares truncation-synth
	$(MAKE) truncation-layout

truncation-frozen: $(TRUNC_RESULTS)/1_patch.def
	python3 scripts/truncation_frozen.py $(TRUNC_RESULTS)/used_spares.txt $(TRUNC_FROZEN)

# ----------------------------------------------------------------
# Release 1.5, power and area recovery
# ----------------------------------------------------------------
# Release 1.4's function laid out anew in its slot, with release 1.3's
# spare groups, its own clock tree and clock advances. make recovery runs
# the stages with RECOVERY=1.
RECOVERY_RESULTS := $(BUILD)/recovery/flow_route/results/asap7/$(DESIGN)/recovery
RECOVERY_REPORTS := $(BUILD)/recovery/flow_route/reports/asap7/$(DESIGN)/recovery
RECOVERY_HELD_RESULTS := $(BUILD)/recovery/flow_route/results/asap7/$(DESIGN)/held

# Release 1.4's standard cells draw 6.902 mW at TT on the workload
# (power_mw 55.755 less macro_power_mw 48.853, run release-5); release
# 1.5 must draw 8% less. Cells are counted on release 1.4's layout.
REC_BASE_POWER := 6.902

.PHONY: recovery check-recovery check-overflow

# Release 1.6 is held to release 1.5's layout instead: 56,443 standard
# cells, 1% more at most; 4,300 SLVT cells at most; and 4.900 mW of
# standard-cell power (power_mw 53.750 less macro_power_mw 48.850, run
# release-6), 5% more at most.
X64_BASE_POWER := 4.900
CHECK_BASE      = $(if $(X64_OWN),$(RECOVERY_HELD_RESULTS),$(TRUNC_RESULTS))
CHECK_BOUNDS    = $(if $(X64_OWN),--base-power $(X64_BASE_POWER) --more-pct 1 --slvt-max 4300 --rise-pct 5,\
                      --base-power $(REC_BASE_POWER))

check-recovery: check-input
	test -s $(CHECK_BASE)/6_final.def || { echo "check-recovery: FAIL, no base layout at $(CHECK_BASE)"; exit 1; }
	python3 scripts/check_recovery.py --def $(CHECK_DEF) --base $(CHECK_BASE)/6_final.def --lef $(CELL_LEFS) \
	    --report $(FIX_SITE_SIGNOFF)/report.json $(CHECK_BOUNDS) > $(CHECK_DIR)/recovery.log \
	    || { cat $(CHECK_DIR)/recovery.log; exit 1; }
	cat $(CHECK_DIR)/recovery.log

# Release 1.3's overflow after repair was 97 tracks (run spares-4)
check-overflow: check-input
	python3 scripts/check_overflow.py $(ROUTE_LOGS)/5_1_grt.log --max 97

# Setup at SS and hold at FF at the block's pins by interface, at the
# fit-worker buffers' gate enables and on the paths that leave the
# fit-worker port registers, in both modes, on a sign-off run
PORT_TIMING_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_recovery
PORT_TIMING_DIR     ?= $(BUILD)/port_timing/$(notdir $(PORT_TIMING_SIGNOFF))

.PHONY: port-timing
port-timing:
	test -f $(PORT_TIMING_SIGNOFF)/layout/final.odb || { echo "port-timing: no sign-off run in $(PORT_TIMING_SIGNOFF)"; exit 1; }
	rm -rf $(PORT_TIMING_DIR)
	mkdir -p $(PORT_TIMING_DIR)
	pids=; for mode in func shift; do for corner in SS FF; do \
	    STUDY_SIGNOFF=$(PORT_TIMING_SIGNOFF) STUDY_DIR=$(PORT_TIMING_DIR) STUDY_CORNER=$$corner STUDY_MODE=$$mode \
	        STUDY_SDC=constraints/$(DESIGN)_900.sdc $(STA_RUN) flow/port_timing.tcl \
	        > $(PORT_TIMING_DIR)/port_timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	verdict=0; for pid in $$pids; do wait $$pid || verdict=1; done; exit $$verdict
	for log in $(PORT_TIMING_DIR)/port_timing_*.log; do \
	    grep -q '^port_timing: done' $$log || { tail -5 $$log; echo "port-timing: FAIL, $$log has no result"; exit 1; }; \
	    grep '^port_timing:' $$log; \
	done

recovery: recovery-source
	$(MAKE) RECOVERY=1 route
	python3 scripts/spare_picture.py --def $(RECOVERY_RESULTS)/6_final.def $(RECOVERY_REPORTS)/6_final_spares.png \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS))
	$(MAKE) RECOVERY=1 held

# ----------------------------------------------------------------
# Setup slack by unit
# ----------------------------------------------------------------
# Worst setup slack of every unit at SS in func and shift mode, on a
# finished sign-off run, with the fix sites against the spare-cell margin.
UNIT_SLACK_SDC ?= constraints/$(DESIGN)_900.sdc
UNIT_SLACK_DIR ?= $(BUILD)/unit_slack/$(notdir $(UNIT_SLACK_SIGNOFF))

.PHONY: unit-slack

unit-slack:
	test -f "$(UNIT_SLACK_SIGNOFF)/layout/final.odb" || { echo "unit-slack: no sign-off run in UNIT_SLACK_SIGNOFF ($(UNIT_SLACK_SIGNOFF))"; exit 1; }
	mkdir -p $(UNIT_SLACK_DIR)
	for mode in func shift; do \
	    rm -f $(UNIT_SLACK_DIR)/unit_slack_$$mode.txt $(UNIT_SLACK_DIR)/unit_slack_$$mode.tsv; \
	    STUDY_SIGNOFF=$(UNIT_SLACK_SIGNOFF) STUDY_DIR=$(UNIT_SLACK_DIR) STUDY_MODE=$$mode STUDY_SDC=$(UNIT_SLACK_SDC) \
	        $(STA_RUN) flow/unit_slack.tcl > $(UNIT_SLACK_DIR)/unit_slack_$$mode.log 2>&1 \
	        || { tail -20 $(UNIT_SLACK_DIR)/unit_slack_$$mode.log; exit 1; }; \
	    test -s $(UNIT_SLACK_DIR)/unit_slack_$$mode.txt || { echo "unit-slack: no $$mode summary in $(UNIT_SLACK_DIR)"; exit 1; }; \
	done
	cat $(UNIT_SLACK_DIR)/unit_slack_func.txt $(UNIT_SLACK_DIR)/unit_slack_shift.txt

# ----------------------------------------------------------------
# Grade study
# ----------------------------------------------------------------
# Release 1.1's routed layout timed at SS in func mode at the 900 MHz
# grade's period, on the database, parasitics and libraries of a sign-off
# run of its slack check. That run also gives hold at FF, which does not
# depend on the period.
STUDY := $(BUILD)/study

.PHONY: grade-study

grade-study: $(ECO_RESULTS)/6_final.def
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only slack --out $(STUDY)/signoff
	rm -f $(STUDY)/summary.txt $(STUDY)/endpoints.tsv $(STUDY)/class_paths.tsv $(STUDY)/class_paths.rpt
	STUDY_SIGNOFF=$(STUDY)/signoff STUDY_DIR=$(STUDY) STUDY_MODE=func STUDY_SDC=constraints/$(DESIGN)_900.sdc \
	    $(STA_RUN) flow/path_study.tcl > $(STUDY)/path_study.log 2>&1 || { tail -20 $(STUDY)/path_study.log; exit 1; }
	test -s $(STUDY)/summary.txt || { echo "grade-study: no summary in $(STUDY)"; exit 1; }
	cat $(STUDY)/summary.txt

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
# The bench with coverage and mutants, the unit benches, then the flow
# through placement with its stage checks, equivalence and the early
# sign-off run; then release 1.1's bench and the equivalence of its
# synthesized netlist with its RTL, and the benches of releases 1.2 to
# 1.5.
.PHONY: ci

ci:
	$(MAKE) mutants
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/base_bench
	$(MAKE) unit-bench
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) eco-source
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_bench
	$(MAKE) eco-equivalence
	$(MAKE) grade-source
	$(SIGNOFF) run signoff/$(DESIGN)_900.toml --only lock,design,bench --out $(BUILD)/signoff/grade_bench
	$(MAKE) spares-source
	$(SIGNOFF) run signoff/$(DESIGN)_spares.toml --only lock,design,bench --out $(BUILD)/signoff/spares_bench
	$(MAKE) truncation-source
	$(SIGNOFF) run signoff/$(DESIGN)_truncation.toml --only lock,design,bench --out $(BUILD)/signoff/truncation_bench
	$(MAKE) recovery-held-source
	$(SIGNOFF) run signoff/$(DESIGN)_recovery.toml --only lock,design,bench --out $(BUILD)/signoff/recovery_bench
	$(MAKE) x64-held-source
	$(SIGNOFF) run signoff/$(DESIGN)_x64.toml --only lock,design,bench --out $(BUILD)/signoff/x64_bench
	$(MAKE) x64-unit-bench
	$(MAKE) held-unit-bench
	@echo "ci: 22 steps passed"

# Release 1.6's layout, which the hand-off and the checks below read
X64_RESULTS := $(BUILD)/x64/flow_route/results/asap7/$(DESIGN)/x64
X64_REPORTS := $(BUILD)/x64/flow_route/reports/asap7/$(DESIGN)/x64
X64_HELD_RESULTS := $(BUILD)/x64/flow_route/results/asap7/$(DESIGN)/held

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------
# GDS, abstract, netlist, constraints, parasitics of each corner, and
# func-mode and shift-mode timing models of each corner, each corner and
# mode in a session of its own, for release 1.0 (build/handoff), release
# 1.1 (build/handoff_eco), release 1.2 (build/handoff_900), release 1.3
# (build/handoff_spares) and release 1.4 (build/handoff_truncation). Every
# session reads the same copy of the layout, which a layout run beside
# them cannot change halfway. Release 1.4's database is read back from its
# DEF, and each session gives it the flow's layer resistance before use.
# Each release names its constraints in HANDOFF_SDC.
HANDOFF_STEPS  := SS FF TT shift-SS shift-FF shift-TT views sdc check \
                  compare-SS compare-FF compare-TT compare-shift-SS compare-shift-FF compare-shift-TT
HANDOFF_INPUTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/final_rc.tcl scripts/compare_timing_model.tcl \
                  scripts/check_abstract.py constraints/$(DESIGN).sdc
HANDOFF_ENV     = HANDOFF_DESIGN=$(DESIGN) HANDOFF_DIR=$(abspath $(HANDOFF)) \
                  HANDOFF_DB=$(abspath $(HANDOFF))/work/6_final.odb HANDOFF_SDC=$(HANDOFF_SDC) \
                  RESERVED_LAYER=$(call flow_setting,RESERVED_LAYER) \
                  RESERVED_TRACK_STRIDE=$(call flow_setting,RESERVED_TRACK_STRIDE) \
                  MAX_ROUTING_LAYER=$(call flow_value,MAX_ROUTING_LAYER)

.PHONY: handoff handoff-base handoff-eco handoff-grade handoff-spares handoff-truncation handoff-recovery handoff-x64

# Timing models of two releases, at the sampled arcs and in full
HANDOFF_VIEWS := SS TT FF shift_SS shift_TT shift_FF

define compare_releases
	for view in $(HANDOFF_VIEWS); do \
	    python3 scripts/compare_models.py $$(echo $$view | tr _ -) \
	        $(BUILD)/$(1)/work/compare_$$view.txt $(BUILD)/$(2)/work/compare_$$view.txt \
	        --liberty $(BUILD)/$(1)/$(DESIGN)_$$view.lib $(BUILD)/$(2)/$(DESIGN)_$$view.lib || exit 1; \
	done
endef

# The ECO keeps release 1.0's outline, pins and the layers above the
# cells' own, so the two abstracts must agree there. The grade is laid out
# anew in the same slot, so it must agree on outline, pins and the top's
# layers M7 to M9 only. Its models are compared with release 1.1's, whose
# function it has. Release 1.3 is laid out anew in the same slot too, and
# its models are compared with release 1.2's. Release 1.4 is release 1.3
# with new wires, so the two abstracts must agree everywhere but in the
# obstructions of M3 to M6, where those wires lie, and the parasitics of
# every net that the fix left alone must be release 1.3's. Only the
# couplings to the new wires may move them, which leaves the median at 0.
# Release 1.5 is release 1.4's function laid out anew in its slot, so the
# two agree on outline, pins and M7 to M9, and their models are compared.
# Release 1.6 is release 1.5's function on another store in the same slot,
# and is compared with release 1.5 in the same way. Its views are written
# from its own platform copy, which has no 256x128 macro.
handoff: handoff-base handoff-eco handoff-grade handoff-spares handoff-truncation handoff-recovery handoff-x64
	python3 scripts/compare_abstracts.py $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff_eco/$(DESIGN).lef \
	    --kept M1 M7 M8 M9
	$(call compare_releases,handoff,handoff_eco)
	python3 scripts/compare_abstracts.py $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff_900/$(DESIGN).lef \
	    --kept M7 M8 M9
	$(call compare_releases,handoff_eco,handoff_900)
	python3 scripts/compare_abstracts.py $(BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff_spares/$(DESIGN).lef \
	    --kept M7 M8 M9
	$(call compare_releases,handoff_900,handoff_spares)
	python3 scripts/compare_abstracts.py $(BUILD)/handoff_spares/$(DESIGN).lef $(BUILD)/handoff_truncation/$(DESIGN).lef \
	    --kept M1 M2 M7 M8 M9
	python3 scripts/compare_parasitics.py $(BUILD)/handoff_spares/$(DESIGN)_SS.spef \
	    $(BUILD)/handoff_truncation/$(DESIGN)_SS.spef --leave-out $(TRUNC_RESULTS)/changed_nets.txt \
	    --median-limit 0.1 --worst 3
	$(call compare_releases,handoff_spares,handoff_truncation)
	python3 scripts/compare_abstracts.py $(BUILD)/handoff_truncation/$(DESIGN).lef $(BUILD)/handoff_recovery/$(DESIGN).lef \
	    --kept M7 M8 M9
	$(call compare_releases,handoff_truncation,handoff_recovery)
	python3 scripts/compare_abstracts.py $(BUILD)/handoff_recovery/$(DESIGN).lef $(BUILD)/handoff_x64/$(DESIGN).lef \
	    --kept M7 M8 M9
	$(call compare_releases,handoff_recovery,handoff_x64)

handoff-base: HANDOFF      := $(BUILD)/handoff
handoff-base: HANDOFF_FROM := $(ROUTE_RESULTS)
handoff-base: HANDOFF_SDC  := constraints/$(DESIGN).sdc
handoff-base: $(ROUTE_RESULTS)/6_final.gds $(HANDOFF_INPUTS)

handoff-eco: HANDOFF      := $(BUILD)/handoff_eco
handoff-eco: HANDOFF_FROM := $(ECO_RESULTS)
handoff-eco: HANDOFF_SDC  := constraints/$(DESIGN).sdc
handoff-eco: $(ECO_RESULTS)/6_final.gds $(HANDOFF_INPUTS)

HANDOFF_GRADE_FROM := $(BUILD)/grade/flow_route/results/asap7/$(DESIGN)/grade

handoff-grade: HANDOFF      := $(BUILD)/handoff_900
handoff-grade: HANDOFF_FROM := $(HANDOFF_GRADE_FROM)
handoff-grade: HANDOFF_SDC  := constraints/$(DESIGN)_900.sdc
handoff-grade: $(HANDOFF_GRADE_FROM)/6_final.gds $(HANDOFF_INPUTS) constraints/$(DESIGN)_900.sdc

HANDOFF_SPARES_FROM := $(BUILD)/spares/flow_route/results/asap7/$(DESIGN)/spares

handoff-spares: HANDOFF      := $(BUILD)/handoff_spares
handoff-spares: HANDOFF_FROM := $(HANDOFF_SPARES_FROM)
handoff-spares: HANDOFF_SDC  := constraints/$(DESIGN)_900.sdc
handoff-spares: $(HANDOFF_SPARES_FROM)/6_final.gds $(HANDOFF_INPUTS) constraints/$(DESIGN)_900.sdc

handoff-truncation: HANDOFF      := $(BUILD)/handoff_truncation
handoff-truncation: HANDOFF_FROM := $(TRUNC_RESULTS)
handoff-truncation: HANDOFF_SDC  := constraints/$(DESIGN)_900.sdc
handoff-truncation: $(TRUNC_RESULTS)/6_final.gds $(HANDOFF_INPUTS) constraints/$(DESIGN)_900.sdc

handoff-recovery: HANDOFF      := $(BUILD)/handoff_recovery
handoff-recovery: HANDOFF_FROM := $(RECOVERY_HELD_RESULTS)
handoff-recovery: HANDOFF_SDC  := constraints/$(DESIGN)_900.sdc
handoff-recovery: $(RECOVERY_HELD_RESULTS)/6_final.gds $(HANDOFF_INPUTS) constraints/$(DESIGN)_900.sdc

handoff-x64: HANDOFF      := $(BUILD)/handoff_x64
handoff-x64: HANDOFF_FROM := $(X64_HELD_RESULTS)
handoff-x64: HANDOFF_SDC  := constraints/$(DESIGN)_900.sdc
handoff-x64: $(X64_HELD_RESULTS)/6_final.gds $(HANDOFF_INPUTS) constraints/$(DESIGN)_900.sdc
	$(MAKE) X64=1 handoff-views HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_SDC=$(HANDOFF_SDC)

.PHONY: handoff-views
handoff-base handoff-eco handoff-grade handoff-spares handoff-truncation handoff-recovery handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.def $(HANDOFF)/work/
	for step in $(HANDOFF_STEPS); do \
	    HANDOFF_STEP=$$step $(HANDOFF_ENV) $(VIEW_RUN) flow/handoff.tcl > $(HANDOFF)/work/$$step.log 2>&1 && continue; \
	    grep -E '^(FAIL|handoff)' $(HANDOFF)/work/$$step.log; tail -5 $(HANDOFF)/work/$$step.log; \
	    case $$step in compare-*) echo $$step >> $(HANDOFF)/work/failed.txt;; *) exit 1;; esac; \
	done
	python3 scripts/check_abstract.py --config flow/config.mk --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --def $(HANDOFF)/work/6_final.def --written $(HANDOFF)/work/$(DESIGN)_merged.lef $(HANDOFF)/$(DESIGN).lef \
	    > $(HANDOFF)/work/abstract.log || { grep FAIL $(HANDOFF)/work/abstract.log; exit 1; }
	tail -1 $(HANDOFF)/work/abstract.log
	for view in gds lef v sdc $(foreach corner,SS FF TT,$(corner).spef $(corner).lib shift_$(corner).lib); do \
	    file=$(HANDOFF)/$(DESIGN)$$(case $$view in *.*) echo _$$view;; *) echo .$$view;; esac); \
	    test -s $$file || { echo "handoff: $$file missing or empty"; exit 1; }; \
	done
	grep -h '^handoff:' $(foreach step,$(filter views sdc check compare-%,$(HANDOFF_STEPS)),$(HANDOFF)/work/$(step).log)
	ls -l $(HANDOFF)
	! test -e $(HANDOFF)/work/failed.txt || { echo "handoff: FAIL, models differ from the block in" $$(cat $(HANDOFF)/work/failed.txt); exit 1; }

# ----------------------------------------------------------------
# Release 1.5 sources
# ----------------------------------------------------------------
# Release 1.5 adds clock gates to register groups of release 1.4 that load
# on few cycles, by the patches in eco/recovery/. They are applied to a
# copy of release 1.4's patched copy, made as release 1.4's own copy was.
# REC moves the copy to another folder under build/.
REC           ?= $(BUILD)/recovery
REC_PATCHES   := $(sort $(wildcard eco/recovery/*.patch))
REC_DESIGN    := $(REC)/design.json
REC_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REC_DESIGN)"))["files"]))' 2>/dev/null)
REC_NETLIST   := $(REC)/synth/$(DESIGN).v
REC_MONITORS  := $(REC)/tb/dr_latency_monitor.sv
REC_WORK_NAME := $(patsubst $(BUILD)/%,%,$(REC))

INPUTS_recovery_source = $(INPUTS_truncation_source) $(REC_PATCHES)

.PHONY: recovery-source recovery-synth recovery-bench recovery-equivalence recovery-rtl-equivalence

recovery-source: $(REC_DESIGN)

# The testbench and model stay release 1.4's, so a patch that reaches
# them stops the copy.
$(REC_DESIGN): $(BUILD)/stamps/recovery_source.sum $(TRUNC_DESIGN)
	rm -rf $(REC)/rtl $(REC)/model $(REC)/tb $@
	mkdir -p $(REC)
	python3 scripts/truncation_design.py copy $(TRUNC_DESIGN) $(REC)
	for patch in $(REC_PATCHES); do \
	    patch -d $(REC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "recovery: $$patch does not apply"; exit 1; }; \
	done
	diff -r -q $(TRUNC)/tb $(REC)/tb && diff -r -q $(TRUNC)/model $(REC)/model \
	    || { echo "recovery: FAIL, the patches change release 1.4's testbench or model"; exit 1; }
	python3 scripts/truncation_design.py design $(TRUNC_DESIGN) $(REC) flow/recovery.mk > $@.new
	mv $@.new $@

recovery-synth: $(REC_NETLIST)

# make RECOVERY=1 synth builds the default copy's netlist by the same command
ifneq ($(abspath $(REC_NETLIST)),$(abspath $(NETLIST)))
$(REC_NETLIST): $(REC_DESIGN) $(BUILD)/stamps/synth_script.sum | $(PLATFORM)/.done
	$(SYNTH_RUN) $(REC)/synth $(PLATFORM) $(TRUNC_SDC) $(REC_RTL) > $(REC)/synth.log 2>&1 || { tail -20 $(REC)/synth.log; exit 1; }
	scripts/check_no_256x256.sh $@
	cat $(REC)/synth/unit_cells.txt
endif

# BENCH_RUNS=+test=workload makes one run alone
recovery-bench: recovery-held-source
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    BENCH_DESIGN=$(REC_HELD)/design.json BENCH_WORK=$(REC_HELD)/bench BENCH_START=$(BENCH_START) \
	    BENCH_MONITORS="$(REC_HELD)/tb/dr_latency_monitor.sv" $(BENCH_RUN) $$simulator $(BENCH_RUNS) || verdict=1; \
	done; exit $$verdict

recovery-equivalence: $(REC_NETLIST)
	$(EQUIV_RUN) DESIGN=$(DESIGN) RTL_FILES="$(REC_RTL)" NETLIST_FILE=$(abspath $(REC_NETLIST)) \
	    STAGES=$(REC)/synth/stages WORK_NAME=$(REC_WORK_NAME)/equivalence

# Release 1.5's netlist against release 1.4's RTL. The new clock gates
# are read as the kit's cells, so each gated clock must load exactly where
# release 1.4's enable did.
recovery-rtl-equivalence: $(REC_NETLIST) $(TRUNC_DESIGN)
	$(EQUIV_RUN) DESIGN=$(DESIGN) RTL_FILES="$(TRUNC_RTL)" NETLIST_FILE=$(abspath $(REC_NETLIST)) \
	    STAGES=$(REC)/synth/stages WORK_NAME=$(REC_WORK_NAME)/rtl_equivalence

# ----------------------------------------------------------------
# Release 1.5 breakdown and clock checks
# ----------------------------------------------------------------
# Any release: BREAKDOWN_SIGNOFF names its sign-off run and BREAKDOWN_DB
# its flow database, which only the router reads.
BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)_truncation
BREAKDOWN_DB      ?= $(BUILD)/spares/flow_route/results/asap7/$(DESIGN)/truncation/6_final.odb
BREAKDOWN_SDC     ?= constraints/$(DESIGN)_900.sdc
BREAKDOWN_DIR     ?= $(BUILD)/breakdown/$(notdir $(BREAKDOWN_SIGNOFF))

HOLD_CELL_BOUND   := 1200
SRAM_ADVANCE_MIN  := 23
LEAF_SLEW_MAX     := 60
LEAF_EXTRA_CELL   := SDFHx1_ASAP7_75t_R
LEAF_EXTRA_WIRE   := 11

# One corner per timer session
define clock_branches
STUDY_SIGNOFF=$(BREAKDOWN_SIGNOFF) STUDY_DIR=$(BREAKDOWN_DIR) STUDY_CORNER=$(1) STUDY_SDC=$(BREAKDOWN_SDC) \
    STUDY_EXTRA_CELL=$(LEAF_EXTRA_CELL) STUDY_EXTRA_WIRE=$(LEAF_EXTRA_WIRE) $(2) \
    $(STA_RUN) flow/clock_branches.tcl > $(BREAKDOWN_DIR)/clock_branches_$(1).log 2>&1
endef

define hold_cells
STAGE_DB=$(BREAKDOWN_DB) HOLD_TABLE=$(BREAKDOWN_DIR)/hold_cells.tsv $(1) \
    $(PNR_CHECK_RUN) flow/hold_cells.tcl > $(BREAKDOWN_DIR)/hold_cells.log 2>&1
endef

.PHONY: breakdown breakdown-input check-hold-cells check-sram-advance check-leaf-slew

breakdown-input:
	test -f $(BREAKDOWN_SIGNOFF)/report.json || { echo "breakdown: FAIL, no sign-off run in $(BREAKDOWN_SIGNOFF)"; exit 1; }
	test -f $(BREAKDOWN_DB) || { echo "breakdown: FAIL, no flow database $(BREAKDOWN_DB)"; exit 1; }
	mkdir -p $(BREAKDOWN_DIR)

# Tables of one release: power, area and cells by class at TT, hold
# cells by class, clock branches at SS, FF and TT, SRAM advance and leaf
# slew. The bounds are left to the checks below.
breakdown: breakdown-input
	rm -f $(BREAKDOWN_DIR)/*.tsv $(BREAKDOWN_DIR)/*.txt
	$(call hold_cells,) || { grep -h FAIL $(BREAKDOWN_DIR)/hold_cells.log; exit 1; }
	pids=; for corner in SS FF TT; do \
	    $(call clock_branches,$$corner,) & pids="$$pids $$!"; \
	done; \
	verdict=0; for pid in $$pids; do wait $$pid || verdict=1; done; \
	for corner in SS FF TT; do \
	    grep -q "^clock_branches: done at $$corner" $(BREAKDOWN_DIR)/clock_branches_$$corner.log \
	        || { tail -5 $(BREAKDOWN_DIR)/clock_branches_$$corner.log; echo "breakdown: FAIL, clock branches at $$corner"; exit 1; }; \
	done; exit $$verdict
	python3 scripts/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF) --lef $(CELL_LEFS) --liberty-dir $(PLATFORM)/lib/NLDM --macro $(SRAM_MACRO) \
	    --hold-cells $(BREAKDOWN_DIR)/hold_cells.tsv --table $(BREAKDOWN_DIR)/power_breakdown.txt \
	    --tsv $(BREAKDOWN_DIR)/power_breakdown.tsv > $(BREAKDOWN_DIR)/power_breakdown.log \
	    || { grep FAIL $(BREAKDOWN_DIR)/power_breakdown.log; exit 1; }
	cat $(BREAKDOWN_DIR)/power_breakdown.txt
	grep -E '^(hold_cells|class|sram_input)' $(BREAKDOWN_DIR)/hold_cells.log
	grep -h -E '^(sram_advance|leaf_slew|check_clock_branches):' $(BREAKDOWN_DIR)/clock_branches_*.log

check-hold-cells: breakdown-input
	$(call hold_cells,HOLD_BOUND=$(HOLD_CELL_BOUND)) || { grep -h -E '^(class|hold_cells)' $(BREAKDOWN_DIR)/hold_cells.log; exit 1; }
	grep -E '^(class|hold_cells)' $(BREAKDOWN_DIR)/hold_cells.log

check-sram-advance: breakdown-input
	$(call clock_branches,FF,STUDY_MIN_ADVANCE=$(SRAM_ADVANCE_MIN)) \
	    || { grep -h -E '^(FAIL|sram_advance|Error)' $(BREAKDOWN_DIR)/clock_branches_FF.log; exit 1; }
	grep '^clock_branches: done at FF' $(BREAKDOWN_DIR)/clock_branches_FF.log
	grep '^sram_advance' $(BREAKDOWN_DIR)/clock_branches_FF.log

check-leaf-slew: breakdown-input
	$(call clock_branches,TT,STUDY_MAX_SLEW=$(LEAF_SLEW_MAX)) \
	    || { grep -h -E '^(FAIL|leaf_slew|check_clock_branches|Error)' $(BREAKDOWN_DIR)/clock_branches_TT.log; exit 1; }
	grep '^clock_branches: done at TT' $(BREAKDOWN_DIR)/clock_branches_TT.log
	grep -E '^(leaf_slew|check_clock_branches)' $(BREAKDOWN_DIR)/clock_branches_TT.log

# ----------------------------------------------------------------
# Release 1.6 sources: the 256x64 store
# ----------------------------------------------------------------
# Release 1.6 builds each store word from two 256x64 macros, by the
# patches in eco/x64/. They are applied to a copy of release 1.5's patched
# copy, made as release 1.5's own copy was, and may change nothing but
# the RTL.
X64_DIR      ?= $(BUILD)/x64
X64_MACRO    := fakeram_256x64
X64_PATCHES  := $(sort $(wildcard eco/x64/*.patch))
X64_DESIGN   := $(X64_DIR)/design.json
X64_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(X64_DESIGN)"))["files"]))' 2>/dev/null)
X64_NETLIST  := $(X64_DIR)/synth/$(DESIGN).v
X64_MONITORS := $(X64_DIR)/tb/dr_latency_monitor.sv

INPUTS_x64_source = $(INPUTS_recovery_source) $(X64_PATCHES)

.PHONY: x64-source x64-bench

x64-source: $(X64_DESIGN)

$(X64_DESIGN): $(BUILD)/stamps/x64_source.sum $(REC_DESIGN)
	rm -rf $(X64_DIR)/rtl $(X64_DIR)/model $(X64_DIR)/tb $@
	mkdir -p $(X64_DIR)
	python3 scripts/truncation_design.py copy $(REC_DESIGN) $(X64_DIR)
	for patch in $(X64_PATCHES); do \
	    patch -d $(X64_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "x64: $$patch does not apply"; exit 1; }; \
	done
	diff -r -q $(REC)/tb $(X64_DIR)/tb && diff -r -q $(REC)/model $(X64_DIR)/model \
	    || { echo "x64: FAIL, the patches change release 1.5's testbench or model"; exit 1; }
	python3 scripts/truncation_design.py design $(REC_DESIGN) $(X64_DIR) flow/x64.mk $(X64_MACRO) > $@.new
	mv $@.new $@

# BENCH_RUNS=+test=workload makes one run alone
x64-bench: x64-held-source
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    BENCH_DESIGN=$(X64_HELD)/design.json BENCH_WORK=$(X64_HELD)/bench BENCH_START=$(BENCH_START) \
	    BENCH_MONITORS="$(X64_HELD)/tb/dr_latency_monitor.sv" $(BENCH_RUN) $$simulator $(BENCH_RUNS) || verdict=1; \
	done; exit $$verdict

# ----------------------------------------------------------------
# Release 1.6, the 256x64 store
# ----------------------------------------------------------------
# Release 1.5's function and flow on sixteen 256x64 macros, in release
# 1.5's slot. make x64 runs the stages with X64=1.
.PHONY: x64 x64-synth

x64-synth: x64-source
	$(MAKE) X64=1 synth

x64: x64-source
	$(MAKE) X64=1 route x64-picture
	$(MAKE) X64=1 held

# Release 1.5's slot, which release 1.6's sign-off holds it to: release
# 1.5's layout without its 256x128 macros, which cannot be linked where
# release 1.6 is judged
X64_SLOT := $(BUILD)/x64/release_1_5_slot.def

.PHONY: x64-slot
x64-slot: $(X64_SLOT)

$(X64_SLOT): $(RECOVERY_RESULTS)/6_final.def scripts/slot_def.py
	mkdir -p $(@D)
	python3 scripts/slot_def.py $< $@ fakeram_256x128

.PHONY: x64-picture
x64-picture:
	python3 scripts/spare_picture.py --def $(X64_RESULTS)/6_final.def $(X64_REPORTS)/6_final_spares.png \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS))

# The wrapper's own bench, on the patched copy
X64_UNIT_BENCHES := tb/unit/sram_256x128_x64.f

.PHONY: x64-unit-bench check-census

x64-unit-bench: $(X64_DESIGN)
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    BENCH_WORK=$(X64_DIR)/unit_bench $(BENCH_RUN) $$simulator --unit $(X64_UNIT_BENCHES) || verdict=1; \
	done; exit $$verdict

# Sixteen 256x64 macros and no other in the synthesized netlist, the
# placed design and the final layout, read as text
check-census: check-input
	python3 scripts/check_macro_census.py --expect $(SRAM_MACRO)=16 --forbid fakeram7_256x256 --forbid fakeram_256x128 \
	    $(NETLIST) $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(CHECK_DEF) $(CHECK_DEF:.def=.v) \
	    > $(CHECK_DIR)/census.log || { cat $(CHECK_DIR)/census.log; exit 1; }
	tail -1 $(CHECK_DIR)/census.log

# ----------------------------------------------------------------
# Release 1.6 equivalence
# ----------------------------------------------------------------
.PHONY: x64-equivalence x64-rtl-equivalence x64-wrapper-equivalence

# Release 1.6's netlist against its RTL, with the macros at their pins
x64-equivalence: x64-synth
	$(MAKE) X64=1 x64-netlist-equivalence

.PHONY: x64-netlist-equivalence
x64-netlist-equivalence:
	$(EQUIV_RUN) DESIGN=$(DESIGN) RTL_FILES="$(X64_RTL)" NETLIST_FILE=$(abspath $(X64_NETLIST)) \
	    EQUIV_PLATFORM=$(PLATFORM) MACRO_LIBERTY=$(SRAM_MACRO).lib \
	    STAGES=$(X64_DIR)/synth/stages WORK_NAME=x64/equivalence

# Release 1.6's RTL against release 1.5's, with the store wrapper as a
# black box of the same ports in both
x64-rtl-equivalence: $(X64_DESIGN) $(REC_DESIGN) | $(PLATFORM)/.done
	$(EQUIV_RUN) x64-rtl DESIGN=$(DESIGN) EQUIV_PLATFORM=$(PLATFORM) GOLDEN_RTL="$(REC_RTL)" CANDIDATE_RTL="$(X64_RTL)" \
	    || { echo "x64-rtl-equivalence: FAIL, release 1.6's RTL outside the store wrapper is not proved equal to release 1.5's"; exit 1; }

# ----------------------------------------------------------------
# Held-request mend of releases 1.5 and 1.6
# ----------------------------------------------------------------
# The register bridge of releases 1.5 and 1.6 keeps a flag for a request
# that the host has seen acknowledged (eco/held/). The mend is an ECO on
# each release's routed layout, which make recovery and make x64 build
# from the sources without it: flow/held/patch.tcl adds the flag's
# flip-flop on the reg_clk scan chain and five gates, and release 1.1's
# place, route and fill stages finish the layout as the flow variant
# held. Every other cell and wire stays. The mended copy of each
# release's sources (build/recovery_held, build/x64_held) gives its bench,
# its synthesized netlist for sign-off and its equivalence checks.
REC_HELD      := $(BUILD)/recovery_held
X64_HELD      := $(BUILD)/x64_held
HELD_PATCHES  := $(sort $(wildcard eco/held/*.patch))
HELD_DIR       = $(VARIANT_DIR)_held
HELD_DESIGN    = $(HELD_DIR)/design.json
HELD_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(HELD_DESIGN)"))["files"]))' 2>/dev/null)
HELD_NETLIST   = $(HELD_DIR)/synth/$(DESIGN).v
HELD_RESULTS   = $(ROUTE_WORK)/results/asap7/$(DESIGN)/held
HELD_REPORTS   = $(ROUTE_WORK)/reports/asap7/$(DESIGN)/held
HELD_LOGS      = $(ROUTE_WORK)/logs/asap7/$(DESIGN)/held
HELD_RUN       = $(ROUTE_RUN) FLOW_VARIANT=held

.PHONY: recovery-held-source x64-held-source held-source held-synth held held-equivalence \
        recovery-held-equivalence x64-held-equivalence

recovery-held-source: recovery-source
	$(MAKE) RECOVERY=1 held-source

x64-held-source: x64-source
	$(MAKE) X64=1 held-source

recovery-held-equivalence: recovery-held-source
	$(MAKE) RECOVERY=1 held-equivalence

x64-held-equivalence: x64-held-source
	$(MAKE) X64=1 held-equivalence

# The bridge's own bench on release 1.5's mended bridge. Its csr_rdata
# check fails where a read's acknowledge returns while a reset has closed
# the port (release notes, section 5.8), which every release does. That
# listed miss must be the only failure, and the target fails once it
# passes, so that the list is kept true.
HELD_UNIT_BENCH := tb/unit/csr_bridge_held.f
HELD_UNIT_MISS  := csr_rdata (is [0-9a-f]+ after a write's acknowledge|nonzero after a write in)

.PHONY: held-unit-bench

held-unit-bench: recovery-held-source
	@verdict=0; for simulator in $(BENCH_SIMULATORS); do \
	    log=$(REC_HELD)/unit_bench/logs/$${simulator}_unit_csr_bridge_held.log; \
	    BENCH_WORK=$(REC_HELD)/unit_bench $(BENCH_RUN) $$simulator --unit $(HELD_UNIT_BENCH) > /dev/null; \
	    if ! grep -q '^FAIL ' $$log; then \
	        echo "FAIL  $$simulator unit csr_bridge_held: the listed csr_rdata miss no longer fails, take it off the list"; verdict=1; \
	    elif grep '^FAIL ' $$log | grep -v -E "$(HELD_UNIT_MISS)"; then \
	        echo "FAIL  $$simulator unit csr_bridge_held: failures beside the listed miss ($$log)"; verdict=1; \
	    elif ! grep -q -E '^[0-9]+ passed, [0-9]+ failed' $$log; then \
	        echo "FAIL  $$simulator unit csr_bridge_held: no result line ($$log)"; verdict=1; \
	    else \
	        echo "PASS  $$simulator unit csr_bridge_held with the listed miss ($$(grep -m 1 -E '^[0-9]+ passed' $$log))"; \
	    fi; \
	done; exit $$verdict

# The rest runs with RECOVERY=1 or X64=1
ifneq ($(RECOVERY)$(X64),)

INPUTS_held_source = $(RTL_DESIGN) $(RTL_FILES) $(HELD_PATCHES) scripts/truncation_design.py
INPUTS_held_start  = $(ROUTE_RESULTS)/6_final.odb $(ROUTE_RESULTS)/6_final.v $(SDC_FILES)
INPUTS_held_patch  = $(HELD_RESULTS)/0_start.odb $(HELD_RESULTS)/0_start.sdc flow/held/patch.tcl
INPUTS_held_place  = $(HELD_RESULTS)/1_patch.odb flow/eco/place.tcl
INPUTS_held_route  = $(HELD_RESULTS)/2_place.odb flow/eco/route.tcl
INPUTS_held_fill   = $(HELD_RESULTS)/3_route.odb flow/eco/fill.tcl

$(STAMPS)/held_start.sum: | $(ROUTE_RESULTS)/6_final.def
$(STAMPS)/held_patch.sum: | $(HELD_RESULTS)/0_start.odb
$(STAMPS)/held_place.sum: | $(HELD_RESULTS)/1_patch.odb
$(STAMPS)/held_route.sum: | $(HELD_RESULTS)/2_place.odb
$(STAMPS)/held_fill.sum:  | $(HELD_RESULTS)/3_route.odb

held-source: $(HELD_DESIGN)

# The mend may change nothing but the RTL
$(HELD_DESIGN): $(STAMPS)/held_source.sum
	rm -rf $(HELD_DIR)/rtl $(HELD_DIR)/model $(HELD_DIR)/tb $@
	mkdir -p $(HELD_DIR)
	python3 scripts/truncation_design.py copy $(RTL_DESIGN) $(HELD_DIR)
	for patch in $(HELD_PATCHES); do \
	    patch -d $(HELD_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "held: $$patch does not apply"; exit 1; }; \
	done
	diff -r -q $(VARIANT_DIR)/tb $(HELD_DIR)/tb && diff -r -q $(VARIANT_DIR)/model $(HELD_DIR)/model \
	    || { echo "held: FAIL, the mend changes the testbench or model"; exit 1; }
	python3 scripts/truncation_design.py design $(RTL_DESIGN) $(HELD_DIR) $(FLOW_CONFIG) $(if $(X64),$(SRAM_MACRO)) > $@.new
	mv $@.new $@

held-synth: $(HELD_NETLIST)

$(HELD_NETLIST): $(HELD_DESIGN) $(STAMPS)/synth.sum | $(PLATFORM)/.done
	$(SYNTH_RUN) $(HELD_DIR)/synth $(PLATFORM) $(SDC) $(HELD_RTL) > $(HELD_DIR)/synth.log 2>&1 || { tail -20 $(HELD_DIR)/synth.log; exit 1; }
	scripts/check_no_256x256.sh $@
	cat $(HELD_DIR)/synth/unit_cells.txt

held-equivalence: $(HELD_NETLIST)
	$(EQUIV_RUN) DESIGN=$(DESIGN) RTL_FILES="$(HELD_RTL)" NETLIST_FILE=$(abspath $(HELD_NETLIST)) \
	    $(if $(X64),EQUIV_PLATFORM=$(PLATFORM) MACRO_LIBERTY=$(SRAM_MACRO).lib) \
	    STAGES=$(HELD_DIR)/synth/stages WORK_NAME=$(notdir $(HELD_DIR))/equivalence

# A stage must write its database, or it has failed
define held_stage
	rm -f $(2)
	$(HELD_RUN) RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=held_$(basename $(notdir $(1))) run > /dev/null
	test -s $(2) || { tail -20 $(HELD_LOGS)/held_$(basename $(notdir $(1))).log; exit 1; }
	grep -E '^(eco|held) [a-z]+:' $(HELD_LOGS)/held_$(basename $(notdir $(1))).log
endef

# The flow's written constraints list the registers of their day, so the
# stages read the block's own, as after the tree, and time the new
# flip-flop as every other one
$(HELD_RESULTS)/0_start.odb: $(STAMPS)/held_start.sum
	rm -rf $(HELD_RESULTS) $(HELD_REPORTS) $(HELD_LOGS)
	mkdir -p $(HELD_RESULTS)
	cp $(ROUTE_RESULTS)/6_final.odb $(HELD_RESULTS)/0_start.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(SDC)) > $(HELD_RESULTS)/0_start.sdc
	cp $(ROUTE_RESULTS)/6_final.v $(HELD_RESULTS)/0_start.v
	cp $(ROUTE_RESULTS)/spare_groups.tsv $(HELD_RESULTS)/

$(HELD_RESULTS)/1_patch.odb: $(STAMPS)/held_patch.sum
	$(call held_stage,flow/held/patch.tcl,$@)

$(HELD_RESULTS)/2_place.odb: $(STAMPS)/held_place.sum
	$(call held_stage,flow/eco/place.tcl,$@)

$(HELD_RESULTS)/3_route.odb: $(STAMPS)/held_route.sum
	$(call held_stage,flow/eco/route.tcl,$@)
	grep 'Number of violations' $(HELD_LOGS)/held_route.log | tail -1 | grep -q ' = 0\.' \
	    || { echo "held: FAIL, the router left violations"; exit 1; }

$(HELD_RESULTS)/6_1_fill.odb: $(STAMPS)/held_fill.sum
	$(call held_stage,flow/eco/fill.tcl,$@)

$(HELD_RESULTS)/6_final.def: $(HELD_RESULTS)/6_1_fill.odb $(FINAL_HOOKS)
	rm -f $(HELD_REPORTS)/6_final_timing.rpt
	cp $(HELD_RESULTS)/0_start.sdc $(HELD_RESULTS)/6_final.sdc
	$(HELD_RUN) do-6_report
	STAGE_DB=$(HELD_RESULTS)/6_final.odb \
	    RESERVED_LAYER=$(call flow_value,RESERVED_LAYER) \
	    RESERVED_TRACK_STRIDE=$(call flow_value,RESERVED_TRACK_STRIDE) \
	    $(PNR_RUN) flow/check_reserved.tcl > $(HELD_REPORTS)/6_check_reserved.log 2>&1 \
	    || { tail -5 $(HELD_REPORTS)/6_check_reserved.log; exit 1; }
	grep check_reserved: $(HELD_REPORTS)/6_check_reserved.log
	head -24 $(HELD_REPORTS)/6_final_timing.rpt

$(HELD_RESULTS)/6_final.gds: $(HELD_RESULTS)/6_final.def
	$(HELD_RUN) do-gds
	STAGE_DEF=$(HELD_RESULTS)/6_final.def STAGE_PICTURE=$(HELD_REPORTS)/6_final.png \
	    $(PICTURE_RUN) flow/final_picture.tcl
	python3 scripts/eco_picture.py --start $(ROUTE_RESULTS)/6_final.def --final $(HELD_RESULTS)/6_final.def \
	    --lef $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS)) -- $(HELD_REPORTS)/6_final_held_cells.png
	scripts/check_no_256x256.sh $(HELD_RESULTS)/6_final.def

# Every cell but fill keeps its place and master, the patch's cells are
# the only new ones, and only the nets that the route stage lists changed
# their connections. The router may move the wires of a few neighbours.
held: $(HELD_NETLIST) $(HELD_RESULTS)/6_final.gds
	python3 scripts/compare_routing.py --start $(ROUTE_RESULTS)/6_final.def --final $(HELD_RESULTS)/6_final.def \
	    --changed $(HELD_RESULTS)/3_route_nets.txt --added $(HELD_RESULTS)/1_patch_cells.txt \
	    --fill '^(FILLER|DECAP)' --lef $(CELL_LEFS) --max-rerouted 20 --neighbours 4 > $(HELD_REPORTS)/held_compare.log \
	    || { grep FAIL $(HELD_REPORTS)/held_compare.log; exit 1; }
	tail -1 $(HELD_REPORTS)/held_compare.log

endif

# Release 1.6's store wrapper against release 1.5's, with the macros cut
# at their pins and then on the macro models
x64-wrapper-equivalence: $(X64_DESIGN) $(REC_DESIGN) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v | $(PLATFORM)/.done
	$(EQUIV_RUN) x64-wrapper DESIGN=$(DESIGN) EQUIV_PLATFORM=$(PLATFORM) GOLDEN_RTL="$(REC_RTL)" CANDIDATE_RTL="$(X64_RTL)" \
	    || { echo "x64-wrapper-equivalence: FAIL, release 1.6's store wrapper is not proved equal to release 1.5's"; exit 1; }
