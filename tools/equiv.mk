# Equivalence of a netlist of the flow with the RTL, included by the top Makefile

# The netlist to prove: the placed stage's, written from its DEF, until the flow has a final stage
EQUIV_NETLIST ?= $(CHECKS)/scan_shift/placed.v
EQUIV_WORK ?= $(BUILD)/equiv/$(subst /,_,$(basename $(EQUIV_NETLIST)))
EQUIV_TOP ?= $(FLOW_TOP)
EQUIV_SOURCES ?= $(RTL_SOURCES)

# Synthesis leaves its inner stages here, which guide the search
EQUIV_HINTS ?= $(FLOW_BUILD)/synth/stages

# Macros are compared at their pins: their models give the pins, their Liberty the cells
EQUIV_DESIGN = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
EQUIV_MACROS ?= $(call EQUIV_DESIGN,d["macros"])
EQUIV_MACRO_MODELS = $(foreach macro,$(EQUIV_MACROS),models/$(macro).sv)
EQUIV_MACRO_LIBS = $(foreach macro,$(EQUIV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Both clocks, and scan held off with its outputs taken away on both sides
EQUIV_CLOCKS ?= $(call EQUIV_DESIGN,c["port"] for c in d["clocks"])
EQUIV_CONSTANTS ?= scan_en=0
EQUIV_REMOVE_PORTS ?= scan_out

# Every threshold voltage of the slow corner, so that layout may swap cells freely
EQUIV_VT ?= RVT LVT SLVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# A proof that runs past this many seconds ends with no answer, which fails
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -n "$(EQUIV_SOURCES)" || { echo "equiv: FAIL: no RTL files"; exit 1; }
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: FAIL: design.json names no clock"; exit 1; }
	python3 tools/equiv.py --top $(EQUIV_TOP) --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) \
		--sources $(EQUIV_SOURCES) --boxes $(EQUIV_MACRO_MODELS) --box-libs $(EQUIV_MACRO_LIBS) \
		--libs $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS) --constants $(EQUIV_CONSTANTS) \
		--remove-ports $(EQUIV_REMOVE_PORTS) --hints $(EQUIV_HINTS) \
		--budget-s $(EQUIV_BUDGET_S) --threads $(THREADS)
