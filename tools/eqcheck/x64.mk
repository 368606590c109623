# ----------------------------------------------------------------
# x64.mk : release 1.6 against release 1.5
# ----------------------------------------------------------------
# Included by eqcheck.mk. GOLDEN_RTL and CANDIDATE_RTL list release 1.5's
# and release 1.6's sources in the same order.

X64_WORK_NAME   ?= x64_equivalence
X64_WORK        := $(realpath build)/$(X64_WORK_NAME)
X64_WRAPPER     := sram_256x128
X64_MACRO_LIB   := $(LIB_DIR)/fakeram_256x64.lib
GOLDEN_MODEL    ?= tb/models/fakeram_256x128.v
CANDIDATE_MODEL ?= tb/models/fakeram_256x64.v
SPLIT_MACRO     ?= tests/equivalence/fakeram_256x128_split.v
GOLDEN_WRAPPER   = $(filter %/$(X64_WRAPPER).sv,$(GOLDEN_RTL))
CANDIDATE_WRAPPER = $(filter %/$(X64_WRAPPER).sv,$(CANDIDATE_RTL))

# Release 1.5's wrapper holds the split macro as u_macro, so its two
# halves take the names of release 1.6's macros before they are paired.
X64_PIN_NAMES   := cd $(X64_WRAPPER); rename u_macro.u_macro_lo u_macro_lo; rename u_macro.u_macro_hi u_macro_hi; cd;

x64_quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(1) proof folder, $(2) side (recovery or x64), $(3) top, $(4) options, $(5) sources
define x64_reference
$(SYNTH) ref --top $(3) --threads 4 $(4) --findings $(1)/in/$(2).findings --json $(1)/in/$(2).json \
    -o $(1)/in/$(2).v $(5) > $(1)/in/$(2)_reference.log 2>&1 \
    || { tail -5 $(1)/in/$(2)_reference.log; echo "x64: FAIL, no reference of $(2) in $(1)"; exit 1; }
endef

# eqcheck takes no word-level cells in a candidate, and release 1.5's
# multipliers as word cells against lowered ones gave no answer in 600 s.
# Both sides are therefore lowered by the same Yosys techmap, once as a
# golden (x kept, and free in the proof) and once as a candidate (x tied
# to 0, since a candidate may hold no x). The reference's numbered nets
# are hidden first, so that every register is named from the RTL and
# pairs by name even where one change shifts the numbering. Cells are
# kept through that clean-up, which drops net names alone.
# $(1) proof folder, $(2) side, $(3) top, $(4) Yosys commands before lowering
define x64_lower
yosys -q -l $(1)/in/$(2)_lower.log -p 'read_json $(1)/in/$(2).json; hierarchy -top $(3); $(4) \
    rename -hide w:_*_; setattr -set keep 1 c:*; opt_clean; techmap; \
    write_verilog -noexpr -noattr $(1)/in/$(2)_free.v; setundef -zero; write_verilog -noexpr -noattr $(1)/in/$(2)_zero.v' \
    > /dev/null || { tail -5 $(1)/in/$(2)_lower.log; echo "x64: FAIL, $(2) in $(1) not lowered"; exit 1; }
endef

# $(1) proof folder, $(2) job template, $(3) top, $(4) Liberty files, $(5) clocks
define x64_jobs
for way in forward reverse; do \
    if test $$way = forward; then golden=recovery; candidate=x64; else golden=x64; candidate=recovery; fi; \
    sed -e "s|@GOLDEN@|$$golden|g; s|@CANDIDATE@|$$candidate|g; s|@NAME@|$$way|g" \
        -e "s|@TOP@|$(3)|g; s|@LIBERTY_FILES@|$(call x64_quoted,$(4))|; s|@CLOCKS@|$(call x64_quoted,$(5))|" \
        $(2) > $(1)/$$way.yaml; \
done
endef

# Exit 0 alone passes; 1 is a difference and 2 no answer
# $(1) proof folder, $(2) way, $(3) failure list
define x64_prove
cd $(1) && { $(EQCHECK) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
    echo "$(notdir $(1)) $(2): $$(grep -h -o 'Verdict: .*' $(2).out | tail -1)"; \
    case $$status in \
        0) ;; \
        1) echo "$(notdir $(1)) $(2) not equivalent, see $(1)/$(2).log" >> $(3);; \
        2) echo "$(notdir $(1)) $(2) undecided, see $(1)/$(2).log" >> $(3);; \
        *) echo "$(notdir $(1)) $(2) did not run (exit $$status), see $(1)/$(2).out" >> $(3);; \
    esac; }
endef

# $(1) failure list, $(2) target
define x64_verdict
if test -s $(1); then sed 's/^/$(2): FAIL, /' $(1); exit 1; fi
echo "$(2): PASS"
endef

.PHONY: x64-rtl x64-wrapper

# ----------------------------------------------------------------
# Top with the store wrapper as a black box
# ----------------------------------------------------------------
X64_RTL_WORK := $(X64_WORK)/rtl

x64-rtl:
	rm -rf $(X64_RTL_WORK)
	mkdir -p $(X64_RTL_WORK)/in
	touch $(X64_RTL_WORK)/failed.txt

# Sources outside the wrapper
	set -- $(CANDIDATE_RTL); \
	for golden in $(GOLDEN_RTL); do \
	    candidate=$$1; shift; \
	    if test "$$(basename "$$golden")" != "$$(basename "$$candidate")"; then \
	        echo "sources: $$candidate stands where $$golden does" >> $(X64_RTL_WORK)/failed.txt; \
	    elif test "$$(basename "$$golden")" != $(X64_WRAPPER).sv && ! cmp -s "$$golden" "$$candidate"; then \
	        echo "sources: $$candidate differs from $$golden" >> $(X64_RTL_WORK)/failed.txt; \
	    fi; \
	done; \
	test $$# = 0 || echo "sources: release 1.6 has $$# more files" >> $(X64_RTL_WORK)/failed.txt
	test -n "$(GOLDEN_RTL)" -a -n "$(GOLDEN_WRAPPER)" -a -n "$(CANDIDATE_WRAPPER)" \
	    || echo "sources: a list or its $(X64_WRAPPER).sv is missing" >> $(X64_RTL_WORK)/failed.txt

	$(call x64_reference,$(X64_RTL_WORK),recovery,$(DESIGN),--blackbox $(X64_WRAPPER) $(foreach lib,$(CELL_LIBERTY),--lib $(lib)),$(GOLDEN_RTL))
	$(call x64_reference,$(X64_RTL_WORK),x64,$(DESIGN),--blackbox $(X64_WRAPPER) $(foreach lib,$(CELL_LIBERTY),--lib $(lib)),$(CANDIDATE_RTL))

# Same modules, and the same ports on the box
	for side in recovery x64; do grep '^module ' $(X64_RTL_WORK)/in/$$side.findings | sort > $(X64_RTL_WORK)/in/$$side.modules; done
	cmp -s $(X64_RTL_WORK)/in/recovery.modules $(X64_RTL_WORK)/in/x64.modules \
	    || echo "modules: the designs use different modules" >> $(X64_RTL_WORK)/failed.txt
	for side in recovery x64; do grep -v '^/\*' $(X64_RTL_WORK)/in/$$side.v.boxes > $(X64_RTL_WORK)/in/$$side.ports; done
	grep -q '^module $(X64_WRAPPER)(' $(X64_RTL_WORK)/in/x64.ports \
	    && cmp -s $(X64_RTL_WORK)/in/recovery.ports $(X64_RTL_WORK)/in/x64.ports \
	    || echo "ports: $(X64_WRAPPER) has other ports in release 1.6" >> $(X64_RTL_WORK)/failed.txt

	$(call x64_lower,$(X64_RTL_WORK),recovery,$(DESIGN),)
	$(call x64_lower,$(X64_RTL_WORK),x64,$(DESIGN),)
	$(call x64_jobs,$(X64_RTL_WORK),tools/eqcheck/x64_job.yaml,$(DESIGN),$(CELL_LIBERTY),clk reg_clk)
	$(call x64_prove,$(X64_RTL_WORK),forward,$(X64_RTL_WORK)/failed.txt)
	$(call x64_prove,$(X64_RTL_WORK),reverse,$(X64_RTL_WORK)/failed.txt)
	@$(call x64_verdict,$(X64_RTL_WORK)/failed.txt,x64-rtl)

# ----------------------------------------------------------------
# Store wrapper, at the macro pins and on the macro models
# ----------------------------------------------------------------
X64_PINS_WORK   := $(X64_WORK)/wrapper/pins
X64_MODELS_WORK := $(X64_WORK)/wrapper/models

x64-wrapper:
	rm -rf $(X64_WORK)/wrapper
	mkdir -p $(X64_PINS_WORK)/in $(X64_MODELS_WORK)/in
	touch $(X64_WORK)/wrapper/failed.txt

# Macros as boxes, paired by instance name
	$(call x64_reference,$(X64_PINS_WORK),recovery,$(X64_WRAPPER),--lib $(X64_MACRO_LIB),$(SPLIT_MACRO) $(GOLDEN_WRAPPER))
	$(call x64_reference,$(X64_PINS_WORK),x64,$(X64_WRAPPER),--lib $(X64_MACRO_LIB),$(CANDIDATE_WRAPPER))
	$(call x64_lower,$(X64_PINS_WORK),recovery,$(X64_WRAPPER),$(X64_PIN_NAMES))
	$(call x64_lower,$(X64_PINS_WORK),x64,$(X64_WRAPPER),)
	$(call x64_jobs,$(X64_PINS_WORK),tools/eqcheck/x64_job.yaml,$(X64_WRAPPER),$(X64_MACRO_LIB),clk)
	$(call x64_prove,$(X64_PINS_WORK),forward,$(X64_WORK)/wrapper/failed.txt)
	$(call x64_prove,$(X64_PINS_WORK),reverse,$(X64_WORK)/wrapper/failed.txt)

# Macro models, 256 words each
	$(call x64_reference,$(X64_MODELS_WORK),recovery,$(X64_WRAPPER),,$(GOLDEN_WRAPPER) $(GOLDEN_MODEL))
	$(call x64_reference,$(X64_MODELS_WORK),x64,$(X64_WRAPPER),,$(CANDIDATE_WRAPPER) $(CANDIDATE_MODEL))
	$(call x64_lower,$(X64_MODELS_WORK),recovery,$(X64_WRAPPER),)
	$(call x64_lower,$(X64_MODELS_WORK),x64,$(X64_WRAPPER),)
	$(call x64_jobs,$(X64_MODELS_WORK),tools/eqcheck/x64_models_job.yaml,$(X64_WRAPPER),,clk)
	$(call x64_prove,$(X64_MODELS_WORK),forward,$(X64_WORK)/wrapper/failed.txt)
	$(call x64_prove,$(X64_MODELS_WORK),reverse,$(X64_WORK)/wrapper/failed.txt)
	@$(call x64_verdict,$(X64_WORK)/wrapper/failed.txt,x64-wrapper)
