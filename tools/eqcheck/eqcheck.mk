# ----------------------------------------------------------------
# eqcheck.mk : equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real build folder with its inputs in in/.
include tools/flow.mk

WORK       := $(realpath build)/eqcheck
PLATFORM   := $(realpath build/platform)
LIB_DIR    := $(PLATFORM)/lib/NLDM
LIBERTY    := $(foreach vt,LVT RVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(LIB_DIR)/fakeram_256x128.lib
comma      := ,
empty      :=
space      := $(empty) $(empty)

.PHONY: run
run:
	rm -rf $(WORK)
	mkdir -p $(WORK)/in
	$(SYNTH) ref --top $(DESIGN) --threads 4 --remove-port scan_out \
	    $(foreach lib,$(LIBERTY),--lib $(lib)) -o $(WORK)/in/reference.v $(RTL_FILES)
	STAGE_DB=$(realpath $(RESULTS))/3_place.odb STAGE_NETLIST=$(WORK)/in/netlist.v \
	    $(PNR_CHECK_RUN) tools/eqcheck/netlist.tcl
	cp -r build/synth/stages $(WORK)/in/stages
	sed 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBERTY),'$(lib)'))|' \
	    tools/eqcheck/job.yaml > $(WORK)/job.yaml
	cd $(WORK) && $(EQCHECK) --config job.yaml
