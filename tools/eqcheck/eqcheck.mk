# ----------------------------------------------------------------
# eqcheck.mk : equivalence of a netlist with the RTL
# ----------------------------------------------------------------
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real build folder with its inputs in in/.
# Without NETLIST_FILE the placed netlist is compared, without the scan
# outputs that stitching adds. NETLIST_FILE names a synthesized netlist
# instead, whose scan outputs stand as in the RTL, and STAGES its
# synthesis record. EQUIV_PLATFORM and MACRO_LIBERTY (file names in its
# lib/NLDM) choose another platform copy and its macros. PLATFORM_DIR is
# not read, since the Makefile exports it as the release's own platform.
include tools/flow.mk

WORK_NAME      ?= eqcheck
WORK           := $(realpath build)/$(WORK_NAME)
STAGES         ?= build/synth/stages
REMOVED        := $(if $(NETLIST_FILE),,--remove-port scan_out)
EQUIV_PLATFORM ?= build/platform
MACRO_LIBERTY  ?= fakeram_256x128.lib
PLATFORM       := $(realpath $(EQUIV_PLATFORM))
LIB_DIR        := $(PLATFORM)/lib/NLDM
CELL_LIBERTY   := $(foreach vt,LVT RVT SLVT,\
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
LIBERTY        := $(CELL_LIBERTY) $(addprefix $(LIB_DIR)/,$(MACRO_LIBERTY))
comma          := ,
empty          :=
space          := $(empty) $(empty)

.PHONY: run
run:
	rm -rf $(WORK)
	mkdir -p $(WORK)/in
	$(SYNTH) ref --top $(DESIGN) --threads 4 $(REMOVED) \
	    $(foreach lib,$(LIBERTY),--lib $(lib)) -o $(WORK)/in/reference.v $(RTL_FILES)
	$(if $(NETLIST_FILE),cp $(NETLIST_FILE) $(WORK)/in/netlist.v,\
	    STAGE_DB=$(realpath $(RESULTS))/3_place.odb STAGE_NETLIST=$(WORK)/in/netlist.v \
	    $(PNR_CHECK_RUN) tools/eqcheck/netlist.tcl)
	cp -r $(STAGES) $(WORK)/in/stages
	sed 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBERTY),'$(lib)'))|' \
	    tools/eqcheck/job.yaml > $(WORK)/job.yaml
	cd $(WORK) && $(EQCHECK) --config job.yaml

# Release 1.6 against release 1.5
include tools/eqcheck/x64.mk
