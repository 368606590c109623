# ----------------------------------------------------------------
# flow.mk : the tools behind each build step
# ----------------------------------------------------------------

# Synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
REFERENCE_RUN  = $(SYNTH) ref --threads 8

# Place and route, under the OpenROAD flow scripts, with the settings
# and variant of the release being built
OPENROAD_EXE  := $(shell command -v laypnr)
PNR_RUN        = $(OPENROAD_EXE) -exit -threads 8
FLOW_RUN       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                 FLOW_VARIANT=$(FLOW_VARIANT) \
                 WORK_HOME=$(abspath $(FLOW_WORK)) \
                 OPENROAD_EXE=$(OPENROAD_EXE)

# Messages of the router that the build reads: a constraint that matches
# nothing, gcell edges over capacity, and the clock tree's summary
PNR_GAP_MESSAGES        := does nothing
PNR_CONGESTION_MESSAGES := GRT-9010|GRT-9011
PNR_TREE_MESSAGE        := CTS-0901

# Own checks of a finished layout, beside a layout run of the flow
PNR_CHECK_RUN  = $(OPENROAD_EXE) -exit -threads 4

# Pictures, from the open OpenROAD build
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Studies on a sign-off run's database, in the open build's timer, which
# sign-off runs. laypnr cannot read that database, and its timer gives
# port and some lane slacks up to 36 ps from sign-off's.
STA_RUN        = openroad -exit -no_splash -no_init -threads 4

# Gate-level simulation in four states, without timing
SIM_RUN        = poppy sim --timescale 1ns/1ps -nospecify --threads 4

# Testbench, in Verilator as sign-off builds it and in poppy
BENCH_RUN        = tools/bench.sh
BENCH_SIMULATORS := verilator poppy

# Equivalence
EQCHECK       := eqcheck
EQCHECK_JOB   := tools/eqcheck/job.yaml
EQUIV_RUN      = $(MAKE) -f tools/eqcheck/eqcheck.mk

# Sign-off
SIGNOFF       := signoff

# Hand-off views of the routed block, beside a layout run
VIEW_RUN       = $(OPENROAD_EXE) -exit -threads 4
