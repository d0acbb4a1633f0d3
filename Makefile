# Build and test of the rdo_lane block

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
THREADS ?= 4
BUILD := build
CHECKS := $(BUILD)/checks
SIGNOFF_CONFIG := signoff/rdo_lane.toml

.PHONY: all
all: checks

# Flow stages (synth, floorplan, place, and later cts, route, gds). Makefile.flow includes the
# tool fragment tools/flow.mk itself.
include Makefile.flow

# What the checks read from the flow. The floorplan and utilization are judged on the placed design
# before the clock tree, where the specification sets them. Scan shift, the four-state reset check
# and the SLVT share read the final design, with its clock tree, hold buffers and routed ECO.
FLOW_SETTINGS ?= flow/settings.tcl
PLACED_DEF ?= $(FLOW_BUILD)/3_3_detail.def
PLACED_CHAINS ?= $(FLOW_BUILD)/$(FLOW_TOP).scan_chains
SCAN_CHAINS ?= $(TREE_CHAINS)
SLVT_DESIGN ?= $(FINAL_DEF)
CHECK_NETLIST ?= $(CHECKS)/final/$(FLOW_TOP).v

# Sources in compile order, from design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
MACRO_MODELS ?= tests/unit/infra/rdo_sram_fault_pkg.sv models/fakeregfile_128x64.sv \
	models/fakeregfile_64x64.sv models/fakeram7_128x64.sv
CELL_MODELS := $(CHECKS)/cells/cells.v

# Model, lint and bench

.PHONY: model-test lint bench
model-test:
	$(PYTHON) -m pytest -q model

$(CELL_MODELS): scripts/scan_shift/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift/cell_models.py $@

lint: $(CELL_MODELS)
	@test -n "$(RTL_FILES)" || { echo "lint: no RTL files, design.json is missing or unreadable"; exit 1; }
	verilator --lint-only --timing --top-module rdo_lane scripts/lint.vlt \
		-v $(CELL_MODELS) $(addprefix -v ,$(filter models/%,$(MACRO_MODELS))) \
		$(filter-out models/%,$(MACRO_MODELS)) $(RTL_FILES)
	@echo "lint: clean"

bench:
	tb/run.sh

# Own checks on the current build

.PHONY: checks check-floorplan check-slvt check-scan check-xcheck check-route check-bist-path check-spares check-sdc-environment
checks: check-floorplan check-slvt check-scan check-xcheck check-route check-bist-path check-spares check-sdc-environment

# Router DRC and final slack of every mode, each miss passing only where signoff/pending lists it
check-route:
	$(PYTHON) scripts/check_route.py --reports $(FLOW_BUILD)/reports

# Read data of every macro into a datapath flop through buffers and inverters only, on the final
# netlist, with the Liberty of every threshold voltage and of the macros
MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
BIST_PATH = $(PYTHON) scripts/check_bist_path.py --macros $(MACROS) --liberty $(CELL_LIBERTY) --netlist

check-bist-path:
	@test -n "$(MACROS)" || { echo "bist path: design.json names no macros FAIL"; exit 1; }
	@echo "scripts/check_bist_path.py --netlist $(FINAL_NETLIST), with $(words $(CELL_LIBERTY)) Liberty files"
	@$(BIST_PATH) $(FINAL_NETLIST)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS) --chains $(PLACED_CHAINS)

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

# Spare clusters and the metal revision on the final layout, and the utilization at placement
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(TECH_LEF) $(SPARE_LEFS) --settings $(FLOW_SETTINGS)
REVISION ?= 0x01

check-spares:
	@mkdir -p $(CHECKS)/spares
	$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --placed $(PLACED_DEF) --revision $(REVISION) \
		--image $(CHECKS)/spares/spares.png | tee $(CHECKS)/spares/spares.txt

# The constraints of every mode give the same budgets whatever the shell holds, FLOW_PORT_TOLERANCE
# set or not: only the flow's repair stages widen them. The timer writes some commands in no fixed
# order, so the two files are compared as sorted lines.
SDC_ENVIRONMENT = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_NETLIST=$(FINAL_NETLIST) FLOW_TOP=$(FLOW_TOP)
# $(call sdc_environment,SDC,OUT_STEM)
define sdc_environment
	env -u FLOW_PORT_TOLERANCE $(SDC_ENVIRONMENT) FLOW_SDC=$(1) FLOW_SDC_OUT=$(2).plain.sdc \
		sta -no_init -exit flow/sdc_environment.tcl > $(2).plain.log 2>&1
	env FLOW_PORT_TOLERANCE=25 $(SDC_ENVIRONMENT) FLOW_SDC=$(1) FLOW_SDC_OUT=$(2).shell.sdc \
		sta -no_init -exit flow/sdc_environment.tcl > $(2).shell.log 2>&1
	@cmp -s <(sort $(2).plain.sdc) <(sort $(2).shell.sdc) && echo "sdc environment: $(1) reads the same with FLOW_PORT_TOLERANCE=25 PASS" || \
		{ echo "sdc environment: $(1) differs with FLOW_PORT_TOLERANCE=25 in the shell FAIL"; exit 1; }
endef

.PHONY: check-sdc-environment
check-sdc-environment: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)/sdc_environment
	$(call sdc_environment,constraints/rdo_lane.func.sdc,$(CHECKS)/sdc_environment/func)
	$(call sdc_environment,constraints/rdo_lane.mbist.sdc,$(CHECKS)/sdc_environment/mbist)
	$(call sdc_environment,constraints/rdo_lane.shift.sdc,$(CHECKS)/sdc_environment/shift)

# The placed netlist, which the proof takes by default
$(CHECKS)/scan_shift/placed.v: $(PLACED_DEF) scripts/scan_shift/def_to_verilog.tcl
	@mkdir -p $(@D)
	DEF_IN=$< VERILOG_OUT=$@ openroad -exit -no_init -no_splash -threads $(THREADS) \
		scripts/scan_shift/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 || \
		{ tail -20 $(@D)/def_to_verilog.log; exit 1; }

# The final netlist without taps, fillers and decaps, with its chains, lockup latches, clock tree and
# hold buffers
$(CHECKS)/final/%.v: $(FINAL)/%.def scripts/scan_shift/def_to_verilog.tcl
	@mkdir -p $(@D)
	DEF_IN=$< VERILOG_OUT=$@ openroad -exit -no_init -no_splash -threads $(THREADS) \
		scripts/scan_shift/def_to_verilog.tcl > $(@D)/def_to_verilog.log 2>&1 || \
		{ tail -20 $(@D)/def_to_verilog.log; exit 1; }

check-scan: $(CHECK_NETLIST)
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) \
		--models $(MACRO_MODELS) --out $(CHECKS)/scan_shift --threads $(THREADS)

# Four-state reset check on the RTL, and on the final netlist once the flow has written it
.PHONY: check-xcheck-rtl check-xcheck-netlist
check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	@test -n "$(RTL_FILES)" || { echo "xcheck: no RTL files, design.json is missing or unreadable"; exit 1; }
	tools/reset_xcheck.sh $(CHECKS)/xcheck/rtl $(RTL_FILES) $(MACRO_MODELS)

check-xcheck-netlist: $(CHECK_NETLIST)
	tools/reset_xcheck.sh $(CHECKS)/xcheck/netlist rtl/rdo_pkg.sv $< $(MACRO_MODELS)

# Equivalence of the last netlist of the flow with the RTL
include tools/equiv.mk

# Each check on its bad input must fail, and say why. The BIST path check's inputs are copies of
# the final netlist, so the self-test needs `make gds` first.
SELFTEST := $(CHECKS)/selftest
COMMA := ,
BAD := tests/cases/checks
ECO_CASES := tests/cases/eco
BIST_PATH_MACRO := --instance 'u_coefbuf.g_bank[0].u_sram.u_macro' --pin rd_out --bit 5

# The read-back's cases are a small hand-off folder and its read-back results, and copies with one fault each
check_views = $(PYTHON) scripts/check_views.py --handoff $(1)/handoff --views $(1)/views --top rdo_lane --chains /dev/null

# The correlation's cases: three ends of each side, the flow's slacks of them, one left untimed, and
# a sign-off slack that is no number
correlate = $(PYTHON) scripts/correlate.py --signoff $(BAD)/correlation/$(1) --count 3 --run selftest

# The port margins' cases: a port of each direction, and a port of no group
port_margins = $(PYTHON) scripts/port_margins.py --signoff $(BAD)/port_margins/$(1) --modes func --run selftest \
	--rst $(SELFTEST)/ports.rst --pending /dev/null

# The chapter tables' cases read the same small folder: $(call integration_tables,RST[,FOLDER])
integration_tables = $(PYTHON) scripts/integration_tables.py --handoff $(SELFTEST)/views/$(or $(2),good)/handoff \
	--views $(SELFTEST)/views/$(or $(2),good)/views --run selftest --rst $(1)

# $(call expect_failure,NAME,PATTERN,COMMAND)
define expect_failure
	@if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
		cat $(SELFTEST)/$(1).log; echo "selftest $(1): passed on a bad input"; exit 1; fi
	@grep -E -q '$(2)' $(SELFTEST)/$(1).log || \
		{ cat $(SELFTEST)/$(1).log; echo "selftest $(1): failed without '$(2)'"; exit 1; }
	@grep -E '$(2)' $(SELFTEST)/$(1).log | sed 's/^/    /'
	@echo "selftest $(1): failed as it should"
endef

# $(call expect_pass,NAME,PATTERN,COMMAND): the good counterpart of a case
define expect_pass
	@$(3) > $(SELFTEST)/$(1).log 2>&1 && grep -E -q '$(2)' $(SELFTEST)/$(1).log || \
		{ cat $(SELFTEST)/$(1).log; echo "selftest $(1): failed on a good input"; exit 1; }
	@echo "selftest $(1): passed as it should"
endef

.PHONY: checks-selftest
checks-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	$(call expect_failure,floorplan,^(utilization|outline|halos|pin sides|orientation|layers|chains|chain cover) .*FAIL$$,\
		$(PYTHON) scripts/check_floorplan.py --def $(BAD)/floorplan_bad/placed.def \
		--settings $(BAD)/floorplan_bad/settings.tcl --chains $(BAD)/floorplan_bad/chains.txt)
	@test "$$(grep -c 'FAIL$$' $(SELFTEST)/floorplan.log)" -eq 8 || { echo "selftest floorplan: not every rule failed"; exit 1; }
	$(call expect_failure,floorplan_unparsed,^input .*cannot parse.*FAIL$$,\
		$(PYTHON) scripts/check_floorplan.py --def $(BAD)/floorplan_bad/unparsed.def \
		--settings $(BAD)/floorplan_bad/settings.tcl --chains $(BAD)/floorplan_bad/chains.txt)
	$(call expect_failure,floorplan_missing,^input .*missing input.*FAIL$$,\
		$(PYTHON) scripts/check_floorplan.py --def $(BAD)/floorplan_bad/placed.def \
		--settings $(BAD)/floorplan_bad/settings.tcl --chains $(BAD)/floorplan_bad/no_such_chains.txt)
	$(call expect_failure,slvt,^slvt share +30.0%.*FAIL$$,\
		$(PYTHON) scripts/check_slvt.py $(BAD)/slvt_over.v)
	$(call expect_failure,scan_shift,^chain 1: 3 flops.* [1-9][0-9]* wrong$$,\
		$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(BAD)/scan_broken/rdo_lane.v \
		--chains $(BAD)/scan_broken/chains.txt --out $(SELFTEST)/scan_shift --threads $(THREADS))
	$(call expect_failure,xcheck,coef_valid unknown,\
		tools/reset_xcheck.sh $(SELFTEST)/xcheck rtl/rdo_pkg.sv $(BAD)/xcheck_unreset/rdo_lane.sv)
	$(call expect_failure,equiv,^equiv: FAIL: rdo_activity .*: not equivalent \(exit 1\),\
		$(MAKE) --no-print-directory equiv EQUIV_TOP=rdo_activity EQUIV_SOURCES=rtl/rdo_activity.sv \
		EQUIV_NETLIST=$(BAD)/equiv_gate_changed/rdo_activity.v EQUIV_CLOCKS=clk EQUIV_MACROS= \
		EQUIV_CONSTANTS= EQUIV_REMOVE_PORTS= EQUIV_HINTS= EQUIV_WORK=$(SELFTEST)/equiv)
	$(call expect_failure,route,^router drc 3 violations FAIL$$,\
		$(PYTHON) scripts/check_route.py --reports $(BAD)/route_bad --pending /dev/null)
	@grep -q '^func setup at ss worst -12.5 ps FAIL$$' $(SELFTEST)/route.log || \
		{ echo "selftest route: negative slack passed"; exit 1; }
	$(call expect_failure,route_unparsed,cannot parse .*FAIL$$,\
		$(PYTHON) scripts/check_route.py --reports $(BAD)/route_unparsed --pending /dev/null)
	$(call expect_failure,power_sources,^power sources: VDD bump at .* has no M9 strap under its 16 um pad FAIL$$,\
		$(PYTHON) scripts/power_sources.py $(BAD)/power_sources_bad/sparse.def)
	$(call expect_failure,unit_table,^unit table: instance u_mystery.*: no row takes u_mystery FAIL$$,\
		$(PYTHON) scripts/unit_table.py --netlist $(BAD)/unit_table_bad/rdo_lane.v)
	@mkdir -p $(SELFTEST)/handoff_sdc $(SELFTEST)/scan_description
	$(call expect_failure,handoff_sdc_arrivals,^handoff sdc: no arrival of hclk at ff$$,\
		tclsh flow/handoff_sdc.tcl constraints/rdo_lane.func.sdc $(BAD)/handoff_sdc/arrivals_ss.txt \
		$(BAD)/handoff_sdc/arrivals_ff_no_hclk.txt rdo_lane.sim.v rdo_lane_CORNER.spef selftest \
		$(SELFTEST)/handoff_sdc/arrivals.sdc)
	$(call expect_failure,handoff_sdc_budget,^handoff sdc: .*budget_unparsed.sdc: a line that needs sign-off.s helper: set_input_delay .* 0 ,\
		tclsh flow/handoff_sdc.tcl $(BAD)/handoff_sdc/budget_unparsed.sdc $(BAD)/handoff_sdc/arrivals_ss.txt \
		$(BAD)/handoff_sdc/arrivals_ff.txt rdo_lane.sim.v rdo_lane_CORNER.spef selftest $(SELFTEST)/handoff_sdc/budget.sdc)
	$(call expect_pass,handoff_sdc_good,^handoff sdc: wrote ,\
		tclsh flow/handoff_sdc.tcl constraints/rdo_lane.func.sdc $(BAD)/handoff_sdc/arrivals_ss.txt \
		$(BAD)/handoff_sdc/arrivals_ff.txt rdo_lane.sim.v rdo_lane_CORNER.spef selftest $(SELFTEST)/handoff_sdc/good.sdc)
	$(call expect_failure,scan_description_broken,^scan description: chain 1: after g1$(COMMA) 0 scan loads,\
		$(PYTHON) scripts/scan_description.py --netlist $(BAD)/scan_description/broken.v \
		--chains $(BAD)/scan_description/chains.txt --out $(SELFTEST)/scan_description/broken.scan)
	$(call expect_failure,scan_description_order,^scan description: chain 1 differs from .*chains_missing.txt at element 1$$,\
		$(PYTHON) scripts/scan_description.py --netlist $(BAD)/scan_description/rdo_lane.v \
		--chains $(BAD)/scan_description/chains_missing.txt --out $(SELFTEST)/scan_description/order.scan)
	$(call expect_pass,scan_description_good,^scan description: 2 chains of 3 to 3 flops$(COMMA) 1 lockup latches,\
		$(PYTHON) scripts/scan_description.py --netlist $(BAD)/scan_description/rdo_lane.v \
		--chains $(BAD)/scan_description/chains.txt --out $(SELFTEST)/scan_description/good.scan)
	$(call expect_failure,pin_order_edge,^pin order: .*off_edge.def: pin hsel touches no edge of the die$$,\
		$(PYTHON) scripts/pin_order.py $(BAD)/pin_order/off_edge.def --out $(SELFTEST)/pin_order_edge.txt)
	$(call expect_failure,pin_order_overlap,^pin order: .*same_position.def: pins clk and hsel touch or overlap on M5$$,\
		$(PYTHON) scripts/pin_order.py $(BAD)/pin_order/same_position.def --out $(SELFTEST)/pin_order_overlap.txt)
	$(call expect_pass,pin_order_good,^pin order: 2 west$(COMMA) 1 north$(COMMA) 1 east$(COMMA) 2 south,\
		$(PYTHON) scripts/pin_order.py $(BAD)/pin_order/pins.def --out $(SELFTEST)/pin_order_good.txt)
	@$(PYTHON) $(BAD)/handoff_views.py $(SELFTEST)/views/good
	$(call expect_pass,views_good,^views: 0 items failed$$,$(call check_views,$(SELFTEST)/views/good))
	@cp $(SELFTEST)/views_good.log $(SELFTEST)/views/good/views/readback.txt
	@cp $(BAD)/integration/integration.rst $(SELFTEST)/integration.rst
	@$(call integration_tables,$(SELFTEST)/integration.rst) > $(SELFTEST)/integration_write.log
	$(call expect_pass,integration_good,^integration tables: 3 tables of .* match the hand-off set PASS$$,\
		$(call integration_tables,$(SELFTEST)/integration.rst) --check)
	@sed 's/123.5 um2/123.4 um2/' $(SELFTEST)/integration.rst > $(SELFTEST)/integration_changed.rst
	$(call expect_failure,integration_changed,^integration tables: .*integration_changed.rst differs from the hand-off set FAIL$$,\
		$(call integration_tables,$(SELFTEST)/integration_changed.rst) --check)
	@grep -q '^  chapter: Liberty area *123.4 um2' $(SELFTEST)/integration_changed.log || \
		{ echo "selftest integration_changed: the changed line was not shown"; exit 1; }
	@cp -r $(SELFTEST)/views/good $(SELFTEST)/views/no_readback
	@rm $(SELFTEST)/views/no_readback/views/readback.txt
	$(call expect_failure,integration_no_readback,^integration tables: missing input .*readback.txt FAIL$$,\
		$(call integration_tables,$(SELFTEST)/integration.rst,no_readback) --check)
	@cp -r $(SELFTEST)/views/good $(SELFTEST)/views/missing
	@rm $(SELFTEST)/views/missing/handoff/rdo_lane.shift.sdc
	$(call expect_failure,views_missing,^views +cannot read: .*rdo_lane\.shift\.sdc.* FAIL$$,\
		$(call check_views,$(SELFTEST)/views/missing))
	@cp -r $(SELFTEST)/views/good $(SELFTEST)/views/no_gds
	@rm $(SELFTEST)/views/no_gds/handoff/rdo_lane.gds
	$(call expect_failure,views_no_gds,^views +cannot read: Unable to open file: .*rdo_lane\.gds.* FAIL$$,\
		$(call check_views,$(SELFTEST)/views/no_gds))
	@cp -r $(SELFTEST)/views/good $(SELFTEST)/views/optimistic
	@sed -i 's/^res_valid max 21.50$$/res_valid max 26.00/' $(SELFTEST)/views/optimistic/views/readback/func_ss.model_slacks
	$(call expect_failure,views_optimistic,^model func_ss +against the netlist: at most 5.0 ps optimistic.* FAIL$$,\
		$(call check_views,$(SELFTEST)/views/optimistic))
	@cp -r $(SELFTEST)/views/good $(SELFTEST)/views/unbalanced
	@sed -i 's/^chain 3 \(\S* \S*\) 103 /chain 3 \1 116 /' $(SELFTEST)/views/unbalanced/handoff/rdo_lane.scan
	$(call expect_failure,views_unbalanced,^scan +16 chains of 100 to 116 flops \(12.96% from the mean\).* FAIL$$,\
		$(call check_views,$(SELFTEST)/views/unbalanced))
	@test ! -e $(SELFTEST)/handoff_sdc/arrivals.sdc -a ! -e $(SELFTEST)/handoff_sdc/budget.sdc \
		-a ! -e $(SELFTEST)/scan_description/broken.scan -a ! -e $(SELFTEST)/scan_description/order.scan \
		-a ! -e $(SELFTEST)/pin_order_edge.txt -a ! -e $(SELFTEST)/pin_order_overlap.txt || \
		{ echo "selftest: a generator wrote its file from a bad input"; exit 1; }
	@mkdir -p $(SELFTEST)/bist_path
	$(PYTHON) $(BAD)/bist_path_insert.py $(FINAL_NETLIST) $(SELFTEST)/bist_path/mux.v $(BIST_PATH_MACRO) --cell mux
	$(call expect_failure,bist_path,^read data +u_coefbuf\.g_bank\[0\]\.u_sram\.u_macro rd_out\[5\]: no datapath flop .*AO22x1_ASAP7_75t_R.*FAIL$$,\
		$(BIST_PATH) $(SELFTEST)/bist_path/mux.v)
# Two inverters in the same path must pass
	$(PYTHON) $(BAD)/bist_path_insert.py $(FINAL_NETLIST) $(SELFTEST)/bist_path/inverters.v $(BIST_PATH_MACRO) \
		--cell inverters
	@$(BIST_PATH) $(SELFTEST)/bist_path/inverters.v > $(SELFTEST)/bist_path_inverters.log 2>&1 && \
		grep -q 'at most 2 buffers or inverters on the way)  PASS$$' $(SELFTEST)/bist_path_inverters.log || \
		{ cat $(SELFTEST)/bist_path_inverters.log; echo "selftest bist_path_inverters: failed on a good input"; exit 1; }
	@echo "selftest bist_path_inverters: passed as it should"
	$(call expect_pass,correlation_good,^setup margin that the correlation asks for: 1.0 ps$$,\
		$(call correlate,timing) --flow $(BAD)/correlation/flow_good.txt)
	$(call expect_failure,correlation_untimed,^correlation: .*flow_untimed.txt:6: the flow finds u_d.q_reg/D untimed FAIL$$,\
		$(call correlate,timing) --flow $(BAD)/correlation/flow_untimed.txt)
	$(call expect_failure,correlation_unparsed,^correlation: .*sta.tsv:3: slack .0.02x. is no number FAIL$$,\
		$(call correlate,timing_bad) --flow $(BAD)/correlation/flow_good.txt)
	@cp $(BAD)/port_margins/ports.rst $(SELFTEST)/ports.rst
	@$(call port_margins,timing) > $(SELFTEST)/port_margins_write.log
	$(call expect_pass,port_margins_good,^port margins: the table of .* matches sign-off.s timing PASS$$,\
		$(call port_margins,timing) --check)
	$(call expect_failure,port_margins_unknown,^port margins: port mystery_port belongs to no group FAIL$$,\
		$(call port_margins,timing_unknown) --check)
	$(call expect_failure,port_tolerance,^port margins: func res_ inputs hold at FF 10.8 ps is under the tolerance of 25 ps FAIL$$,\
		$(call port_margins,timing) --tolerance 25)
	$(call expect_pass,port_tolerance_listed,^port margins: func res_ inputs hold at FF 10.8 ps is under the tolerance of 25 ps listed in .*pending_listed as port-tolerance$$,\
		$(call port_margins,timing) --tolerance 25 --pending $(BAD)/port_margins/pending_listed)
	$(call expect_failure,port_tolerance_stale,^port margins: every group keeps 10 ps.* still lists port-tolerance FAIL$$,\
		$(call port_margins,timing) --tolerance 10 --pending $(BAD)/port_margins/pending_listed)
	$(call expect_pass,port_tolerance_good,^port margins: every group keeps 10 ps of setup and hold in func PASS$$,\
		$(call port_margins,timing) --tolerance 10)
	@mkdir -p $(SELFTEST)/handoff/good $(SELFTEST)/handoff/moved
	@printf '\000\006\000\002\002\130' > $(SELFTEST)/handoff/rdo_lane.gds
	@for case in good moved; do cp $(SELFTEST)/handoff/rdo_lane.gds $(BAD)/handoff/rdo_lane.sim.v $(SELFTEST)/handoff/$$case/; done
	@cp $(BAD)/handoff/rdo_lane.v $(SELFTEST)/handoff/good/
	@sed '/ _101_ /s/\.A(_000001_)/.A(net1)/' $(BAD)/handoff/rdo_lane.v > $(SELFTEST)/handoff/moved/rdo_lane.v
	$(call expect_pass,handoff_good,^handoff: 3 of 3 files match .* PASS$$,\
		$(PYTHON) scripts/check_handoff.py --handoff $(SELFTEST)/handoff/good --top rdo_lane \
		--gds $(SELFTEST)/handoff/rdo_lane.gds --def $(BAD)/handoff/rdo_lane.def)
	$(call expect_failure,handoff_moved,^netlist +.*moved/rdo_lane\.v: 1 difference from .* first: pin _101_/A is on net net1 in the hand-off netlist and on net _000001_ in files\.def FAIL$$,\
		$(PYTHON) scripts/check_handoff.py --handoff $(SELFTEST)/handoff/moved --top rdo_lane \
		--gds $(SELFTEST)/handoff/rdo_lane.gds --def $(BAD)/handoff/rdo_lane.def)
	$(call expect_failure,bist_mode_held,^bist mode paths: func setup ss untimed,\
		$(call bist_mode_paths,$(BAD)/bist_mode_held.sdc,func,$(SELFTEST)/bist_mode_held.txt))
	$(call expect_pass,worst_paths_good,^worst setup: func SS$(COMMA) slack \+23\.1 ps$$,\
		$(PYTHON) scripts/worst_paths.py $(BAD)/worst_paths/good)
	$(call expect_failure,worst_paths_cut,^worst paths: .*cut/timing/func/SS/setup\.rpt:40: the path ends before its .data required time. FAIL$$,\
		$(PYTHON) scripts/worst_paths.py $(BAD)/worst_paths/cut)
	@echo "44 passed, 0 failed"

# Scan shift power at TT on the final netlist and its SPEF with every clock gate open: random data
# in all 16 chains (activity 0.5) and a pattern that changes every flop in every cycle (1.0)
SHIFT_POWER_NETLIST ?= $(FINAL_NETLIST)
SHIFT_POWER_SPEF ?= $(FINAL_SPEF)
SHIFT_POWER = FLOW_TOP=$(FLOW_TOP) $(VIEWER) -exit -no_init -no_splash flow/shift_power.tcl

.PHONY: shift-power
shift-power: $(CHECKS)/shift_power_0.5.txt $(CHECKS)/shift_power_1.0.txt
	@grep -h '^Total' $^
$(CHECKS)/shift_power_%.txt: $(SHIFT_POWER_NETLIST) $(SHIFT_POWER_SPEF) flow/shift_power.tcl flow/settings.tcl \
		$(SDC_FILES)
	@mkdir -p $(@D)
	FLOW_NETLIST=$(SHIFT_POWER_NETLIST) FLOW_SPEF=$(SHIFT_POWER_SPEF) FLOW_SHIFT_ACTIVITY=$* FLOW_SHIFT_POWER=$@ \
		$(SHIFT_POWER) > $(@D)/shift_power_$*.log 2>&1 || { grep -E '^(Error|shift power)' $(@D)/shift_power_$*.log; exit 1; }
	@grep '^shift power' $(@D)/shift_power_$*.log
	@cat $@

# The checks that read the final netlist, each on a copy of it with one fault: a scan flop behind a
# hold buffer takes its scan input from a constant, a control output loses its driver, a third
# of the cells become SLVT, the shift power reads a SPEF cut after its first net, a spare input
# moves to another cluster's tie, a spare reset flop leaves reset, a spare scan flop is stitched
# into a chain, the odd clusters lose their spare flops (reach), two revision bits cross, three
# metal patches that make eco-metal must refuse (a second driver, an undriven input, the output of
# a cell that is not a spare), and the constraints read the shell's tolerance. It needs the
# flow's final DEF, and the scan case builds a second simulation (about ten minutes), so it stays
# out of CI.
BREAK_FINAL = $(PYTHON) $(BAD)/final_netlist_break.py $(CHECK_NETLIST)

.PHONY: checks-final-selftest
checks-final-selftest: SELFTEST = $(CHECKS)/final_selftest
checks-final-selftest: $(CHECK_NETLIST)
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	$(BREAK_FINAL) $(SELFTEST)/slvt.v --fault slvt
	$(call expect_failure,final_slvt,^slvt share +3[0-9]\.[0-9]% .*FAIL$$,\
		$(PYTHON) scripts/check_slvt.py $(SELFTEST)/slvt.v)
	$(BREAK_FINAL) $(SELFTEST)/reset.v --fault reset --port coef_valid
	$(call expect_failure,final_xcheck,coef_valid unknown,\
		tools/reset_xcheck.sh $(SELFTEST)/xcheck rtl/rdo_pkg.sv $(SELFTEST)/reset.v $(MACRO_MODELS))
	$(BREAK_FINAL) $(SELFTEST)/scan.v --fault scan
	$(call expect_failure,final_scan_shift,^chain [0-9]+: [0-9]+ flops.* [1-9][0-9]* wrong$$,\
		$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(SELFTEST)/scan.v --chains $(SCAN_CHAINS) \
		--models $(MACRO_MODELS) --out $(SELFTEST)/scan_shift --threads $(THREADS))
	@test "$$(grep -c ' [1-9][0-9]* wrong$$' $(SELFTEST)/final_scan_shift.log)" -eq 1 || \
		{ echo "selftest final_scan_shift: not exactly one chain failed"; exit 1; }
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FINAL_SPEF) > $(SELFTEST)/bare.spef
	$(call expect_failure,final_shift_power,^Error: .*shift power: [0-9]+ of [0-9]+ drivers have no parasitics,\
		FLOW_NETLIST=$(FINAL_NETLIST) FLOW_SPEF=$(SELFTEST)/bare.spef FLOW_SHIFT_POWER=$(SELFTEST)/shift_power.txt \
		$(SHIFT_POWER))
	sed '/^ INVx2_ASAP7_75t_R spare_0_6_invx2 /s/spare_0_low/spare_1_low/' $(FINAL_NETLIST) > $(SELFTEST)/spares.v
	$(call expect_failure,final_spares,^ties +every spare input on a tie cell of its own cluster$(COMMA) SETN high$(COMMA) the rest low$(COMMA) 1 not \(spare_0_6_invx2/A\) +FAIL$$,\
		$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(SELFTEST)/spares.v --revision $(REVISION))
	$(PYTHON) $(BAD)/final_netlist_break.py $(FINAL_NETLIST) $(SELFTEST)/spare_reset.v --fault spare_reset
	$(call expect_failure,final_spare_reset,^ties .* 1 not \(spare_[0-9]+_3_dffasrhqnx1/RESETN\) +FAIL$$,\
		$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(SELFTEST)/spare_reset.v --revision $(REVISION))
	$(PYTHON) $(BAD)/final_netlist_break.py $(FINAL_NETLIST) $(SELFTEST)/spare_chain.v --fault spare_chain
	$(call expect_failure,final_spare_chain,^outputs +every spare output open$(COMMA) 1 drive a load \(spare_0_0_sdfhx1/QN\) +FAIL$$,\
		$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(SELFTEST)/spare_chain.v --revision $(REVISION))
	grep -v -E '^    - spare_[0-9]*[13579]_[0-3]_' $(FINAL_DEF) > $(SELFTEST)/spare_reach.def
	$(call expect_failure,final_spare_reach,^reach +[0-9]+ of [0-9]+ sites farther than 30 um from a spare flop; farthest at .* um away +FAIL$$,\
		$(SPARE_CHECK) --def $(SELFTEST)/spare_reach.def --netlist $(FINAL_NETLIST) --revision $(REVISION))
	$(PYTHON) $(BAD)/final_netlist_break.py $(FINAL_NETLIST) $(SELFTEST)/revision.v --fault revision
	$(call expect_failure,final_revision,^revision .*bit 0.s wired tie cell reaches hrdata\[1\] +FAIL$$,\
		$(SPARE_CHECK) --def $(FINAL_DEF) --netlist $(SELFTEST)/revision.v --revision $(REVISION))
	$(call expect_failure,eco_second_driver,metal eco: spare_0_high has 2 drivers,\
		$(MAKE) --no-print-directory eco-metal ECO_NAME=selftest-second-driver ECO_PATCH=$(ECO_CASES)/second_driver.txt)
	$(call expect_failure,eco_undriven,metal eco: eco_selftest_floating has 0 drivers,\
		$(MAKE) --no-print-directory eco-metal ECO_NAME=selftest-undriven ECO_PATCH=$(ECO_CASES)/undriven.txt)
	$(call expect_failure,eco_fixed_output,metal eco: u_regfile.g_revision.0..u_high/H is an output of a cell that is not a spare,\
		$(MAKE) --no-print-directory eco-metal ECO_NAME=selftest-fixed-output ECO_PATCH=$(ECO_CASES)/fixed_output.txt)
	$(call expect_failure,final_sdc_environment,^sdc environment: .* differs with FLOW_PORT_TOLERANCE=25 in the shell FAIL$$,\
		$(MAKE) --no-print-directory -s sdc-environment-case)
	@echo "13 passed, 0 failed"

.PHONY: sdc-environment-case
sdc-environment-case:
	@mkdir -p $(CHECKS)/final_selftest
	$(call sdc_environment,$(BAD)/sdc_environment/rdo_lane.func.sdc,$(CHECKS)/final_selftest/sdc_environment)

# CI: sign-off's source checks, the model, the flow through detailed routing with its DRC and
# slack check, the early sign-off on the placed DEF, the SLVT share, four-state reset check, BIST
# path check and the checks' self-test on the final netlist, and the proof of that netlist. The self-test comes after the flow because
# its BIST path case is a copy of the final netlist. The scan shift simulation stays out: its
# build alone takes longer than the rest.

EARLY_OUT := $(BUILD)/signoff/rdo_lane.ci_early

.PHONY: ci ci-signoff-sources ci-place ci-gds ci-route ci-bist-path ci-early ci-placed-checks ci-final-checks ci-equiv
ci: ci-signoff-sources model-test unit-regressions ci-early ci-placed-checks ci-route ci-final-checks ci-bist-path \
	checks-selftest ci-equiv

# The unit tests that each failed on a fault of release 1.3 and pass on its mend, and the fault in
# every macro that catches a surviving mutant of the fail map
.PHONY: unit-regressions
unit-regressions:
	tests/unit/infra/run.sh bist_restart reset_core_status idle_commit bist_every_macro
	tests/unit/datapath/run.sh bist_boundary
	tests/unit/lane_fixes/run.sh

ci-signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-place:
	$(MAKE) place
	@test -f $(PLACED_DEF) || { echo "ci: the flow left no placed DEF at $(PLACED_DEF)"; exit 1; }

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT) -j $(THREADS)

ci-placed-checks: ci-place
	$(MAKE) check-floorplan check-xcheck-rtl

ci-final-checks: ci-gds
	$(MAKE) check-slvt check-xcheck-netlist check-spares

ci-gds: ci-place
	$(MAKE) gds

ci-route: ci-gds
	$(MAKE) check-route

ci-bist-path: ci-gds
	$(MAKE) check-bist-path

ci-equiv: ci-gds
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST)

# Flow-to-sign-off timing correlation: sign-off's 200 worst setup ends at SS and hold ends at FF in
# func, timed again in the flow's own session on the final database and SPEF. It reads the timing of
# the last sign-off run, so it follows make signoff.
CORRELATION := $(REPORTS)/final/correlation
CORRELATION_RUN ?= this build

.PHONY: correlation
correlation: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(REPORTS)/final
	$(PYTHON) scripts/correlate.py --signoff $(BUILD)/signoff/rdo_lane/timing --mode func \
		--write-endpoints $(CORRELATION).ends
	FLOW_TOP=$(FLOW_TOP) FLOW_SDC=constraints/rdo_lane.func.sdc FLOW_MODE=func $(TREE_ENV) \
	FLOW_INPUT=$(FLOW_BUILD)/6_final.odb FLOW_SPEF=$(FINAL_SPEF) FLOW_ENDPOINTS=$(CORRELATION).ends \
	FLOW_SLACKS=$(CORRELATION).flow $(STAGE_RUN) flow/endpoint_slacks.tcl > $(CORRELATION).log 2>&1
	$(PYTHON) scripts/correlate.py --signoff $(BUILD)/signoff/rdo_lane/timing --mode func \
		--flow $(CORRELATION).flow --run "$(CORRELATION_RUN)" --out $(CORRELATION).txt

# Worst setup and hold of the paths from the BIST controller's bist_mode register in func and
# mbist, timed in the flow's own session on the final database and SPEF, for the sign-off record.
# $(call bist_mode_paths,SDC,MODE,REPORT)
BIST_MODE_PATHS := $(REPORTS)/final/bist_mode_paths
bist_mode_paths = FLOW_TOP=$(FLOW_TOP) FLOW_SDC=$(1) FLOW_MODE=$(2) $(TREE_ENV) FLOW_INPUT=$(FLOW_BUILD)/6_final.odb \
	FLOW_SPEF=$(FINAL_SPEF) FLOW_REPORT=$(3) $(STAGE_RUN) flow/bist_mode_paths.tcl

.PHONY: bist-mode-paths
bist-mode-paths: $(FLOW_BUILD)/6_final.odb $(FINAL_SPEF)
	@mkdir -p $(REPORTS)/final
	for mode in func mbist; do \
		$(call bist_mode_paths,constraints/rdo_lane.$$mode.sdc,$$mode,$(BIST_MODE_PATHS).$$mode) \
			> $(BIST_MODE_PATHS).$$mode.log 2>&1 || \
			{ grep '^bist mode paths' $(BIST_MODE_PATHS).$$mode.log; \
			echo "bist-mode-paths: $$mode failed, see $(BIST_MODE_PATHS).$$mode.log"; exit 1; }; \
	done
	@cat $(BIST_MODE_PATHS).func $(BIST_MODE_PATHS).mbist | tee $(BIST_MODE_PATHS).txt

# Cells, registers and area of each unit in the synthesized netlist, for the specification

UNIT_TABLE := doc/unit_table.txt

.PHONY: unit-table
unit-table: $(NETLIST)
	$(PYTHON) scripts/unit_table.py --netlist $(NETLIST) --results $(FLOW_BUILD)/synth/synth_results.txt \
		--out $(UNIT_TABLE)

# Worst setup and hold path over every mode and corner of the last sign-off run, for the release record
WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff/rdo_lane

.PHONY: worst-paths
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_SIGNOFF)

# Metal trial, not released: the trial's RTL synthesized as the equivalence reference, its patch
# written for the base layout of this build, the metal ECO, an ID read on both final netlists, and
# sign-off of the trial with the frozen check against the base
TRIAL := trial/metal-1
TRIAL_ECO := build/eco/metal-trial
ID_READ_FILES = $(CELL_MODELS) $(MACRO_MODELS) rtl/rdo_pkg.sv tb/rdo_tb_pkg.sv $(TRIAL)/id_read_tb.sv

.PHONY: trial trial-synth trial-patch trial-eco trial-id trial-revision trial-signoff
trial: trial-synth trial-eco trial-id trial-revision trial-signoff

trial-synth:
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(BUILD)/trial/metal-1 DESIGN_JSON=$(TRIAL)/design.json

trial-patch: $(FINAL_NETLIST) $(FINAL_DEF)
	$(PYTHON) $(TRIAL)/make_patch.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --lef $(SPARE_LEFS) \
		--out $(TRIAL)/patch.txt

trial-eco:
	$(MAKE) --no-print-directory eco-metal ECO_NAME=metal-trial ECO_PATCH=$(TRIAL)/patch.txt

# $(call id_read,NAME,NETLIST,EXPECTED_ID): the ID read bench on a netlist, its log in $(TRIAL_ECO)/id
define id_read
	@mkdir -p $(TRIAL_ECO)/id
	{ echo "-v $(CELL_MODELS)"; printf '%s\n' $(filter-out $(CELL_MODELS),$(ID_READ_FILES)) $(2); } > $(TRIAL_ECO)/id/$(1).f
	tools/sim4.sh $(TRIAL_ECO)/id/$(1).cache $(TRIAL_ECO)/id/$(1).f id_read_tb - +expect_id=$(3) \
		> $(TRIAL_ECO)/id/$(1).log 2>&1 || true
	@grep -E '^ID 0x' $(TRIAL_ECO)/id/$(1).log | sed 's/^/$(1): /'
	@grep -q '^ID READ PASS' $(TRIAL_ECO)/id/$(1).log || { echo "$(1): ID READ FAIL"; exit 1; }
endef

trial-id: $(CELL_MODELS)
	$(call id_read,base,$(FINAL_NETLIST),52444F01)
	$(call id_read,trial,$(TRIAL_ECO)/final/$(FLOW_TOP).v,52444F02)

# Every revision bit flipped by a metal ECO of its own, and ID read from its netlist
trial-revision: $(CELL_MODELS)
	$(MAKE) --no-print-directory eco-metal ECO_NAME=metal-revision ECO_PATCH=$(TRIAL)/revision_fe.txt
	$(call id_read,revision,build/eco/metal-revision/final/$(FLOW_TOP).v,52444FFE)

trial-signoff:
	$(PYTHON) $(TRIAL)/make_config.py $(SIGNOFF_CONFIG) $(TRIAL_ECO)/rdo_lane_trial.toml
	@cmp -s $(TRIAL_ECO)/rdo_lane_trial.toml $(TRIAL)/rdo_lane_trial.toml || \
		{ echo "trial: $(TRIAL)/rdo_lane_trial.toml is older than $(SIGNOFF_CONFIG)"; exit 1; }
	signoff run $(TRIAL)/rdo_lane_trial.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Full rebuild to GDS, sign-off and the own checks (SIGNOFF_ARGS=--record renews runs/signoff.csv)

.PHONY: signoff views clean
signoff:
	$(MAKE) clean
	$(MAKE) gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) check-port-tolerance || status=1; \
	exit $$status

# The bump feed points of static IR, written into the sign-off configuration from the routed DEF
.PHONY: power-sources
power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) --write $(SIGNOFF_CONFIG)

# Hand-off views for the chip in build/handoff/ (Makefile.flow), each read back once
views: gds
	$(MAKE) handoff
	$(MAKE) readback check-handoff check-pin-table check-integration-tables check-port-margins
	@ls -l $(HANDOFF)

# The hand-off GDS and netlists against the GDS and DEF that sign-off's DRC and LVS read
.PHONY: check-handoff
check-handoff:
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/check_handoff.py --config $(SIGNOFF_CONFIG) --handoff $(HANDOFF) --top $(FLOW_TOP) \
		| tee $(VIEWS)/handoff.txt

clean:
	rm -rf $(FLOW_BUILD) $(BUILD)/checks $(BUILD)/signoff $(HANDOFF) $(BUILD)/bench

# The README's pictures, scaled down from the flow's own
.PHONY: doc-images
doc-images: $(FINAL)/$(FLOW_TOP).png $(FLOW_BUILD)/3_3_detail.png
	convert $(FINAL)/$(FLOW_TOP).png -resize 900x -colors 128 doc/images/rdo_lane_routed.png
	convert $(FLOW_BUILD)/3_3_detail.png -resize 900x -colors 64 doc/images/rdo_lane_placed.png

# Where the routed design spends cells and power beyond synthesis: hold buffers by cause, cells by
# origin, power by group and unit, the registers that hold their value in the workload, and the
# clock trees of func at SS and FF. OVERHEAD_FLOW and
# OVERHEAD_SIGNOFF may name another build's flow and sign-off folders, which are only read.
OVERHEAD_FLOW ?= $(FLOW_BUILD)
# The chains in shift order: restitched by the tree stage, or a build's own file of the placed design
OVERHEAD_CHAINS ?= $(OVERHEAD_FLOW)/$(FLOW_TOP).tree_chains
OVERHEAD_SIGNOFF ?= $(BUILD)/signoff/rdo_lane
OVERHEAD_RUN ?=
OVERHEAD_REPORTS := $(REPORTS)/final

.PHONY: overhead
overhead:
	@mkdir -p $(OVERHEAD_REPORTS)
	$(PYTHON) scripts/overhead_table.py --netlist $(OVERHEAD_FLOW)/final/$(FLOW_TOP).v \
		--power $(OVERHEAD_SIGNOFF)/power/instances.tsv --chains $(OVERHEAD_CHAINS) \
		--report $(OVERHEAD_SIGNOFF)/report.json --limits signoff/rdo_lane.limits.toml \
		--activity $(OVERHEAD_SIGNOFF)/activity/activity.tcl \
		--run "$(OVERHEAD_RUN)" --out $(OVERHEAD_REPORTS)/overhead.txt
	@test -f $(OVERHEAD_FLOW)/6_final.odb || { echo "clock structure: missing input $(OVERHEAD_FLOW)/6_final.odb FAIL"; exit 1; }
	$(STAGE_ENV) FLOW_MODE=func $(TREE_ENV) FLOW_INPUT=$(OVERHEAD_FLOW)/6_final.odb \
		FLOW_PARASITICS=$(OVERHEAD_FLOW)/final/$(FLOW_TOP).spef FLOW_REPORTS=$(OVERHEAD_REPORTS) \
		FLOW_RUN="$(OVERHEAD_RUN)" $(STAGE_RUN) flow/clock_structure.tcl > $(OVERHEAD_REPORTS)/clock_structure.log 2>&1 || \
		{ grep -v WARNING $(OVERHEAD_REPORTS)/clock_structure.log | tail -5; echo "clock structure: FAIL"; exit 1; }
	@grep '^clock structure: wrote' $(OVERHEAD_REPORTS)/clock_structure.log

# The overhead table on a small hand-written design: a power row that does not add up, a missing
# column, a line it cannot parse and a missing input must fail, and the good case must pass. So
# must an activity file that is missing, has a line it cannot parse, or lacks a flop's CLK or QN.
OVERHEAD_CASES := tests/cases/checks/overhead_good
overhead_table = $(PYTHON) scripts/overhead_table.py --netlist $(OVERHEAD_CASES)/rdo_lane.v \
	--chains $(OVERHEAD_CASES)/rdo_lane.scan_chains --out $(SELFTEST)/overhead_$(1).txt --power
overhead_activity = $(call overhead_table,$(1)) $(OVERHEAD_CASES)/instances.tsv --activity $(2)
OVERHEAD_ACTIVITY := $(OVERHEAD_CASES)/activity.tcl

.PHONY: overhead-selftest
overhead-selftest: SELFTEST = $(CHECKS)/overhead_selftest
overhead-selftest:
	@rm -rf $(SELFTEST)
	@mkdir -p $(SELFTEST)
	$(call expect_failure,overhead_sum,^overhead table: .*instances.tsv:7: .* add up to 0.420001 mW against its total 0.470001 mW FAIL$$,\
		$(call overhead_table,sum) tests/cases/checks/overhead_bad/instances.tsv)
	@sed '1s/leakage_w/leakage/' $(OVERHEAD_CASES)/instances.tsv > $(SELFTEST)/no_column.tsv
	$(call expect_failure,overhead_column,^overhead table: .*no_column.tsv: missing column leakage_w FAIL$$,\
		$(call overhead_table,column) $(SELFTEST)/no_column.tsv)
	@{ cat $(OVERHEAD_CASES)/instances.tsv; echo "hold9 BUFx2_ASAP7_75t_R"; } > $(SELFTEST)/unparsed.tsv
	$(call expect_failure,overhead_unparsed,^overhead table: .*unparsed.tsv:21: cannot parse$(COMMA) 1 fields against 6 FAIL$$,\
		$(call overhead_table,unparsed) $(SELFTEST)/unparsed.tsv)
	$(call expect_failure,overhead_missing,^overhead table: missing input .*no_such.tsv \(power\) FAIL$$,\
		$(call overhead_table,missing) $(SELFTEST)/no_such.tsv)
	$(call expect_pass,overhead_good,^overhead table: 4 hold buffers \(macro input 1$(COMMA) scan 1$(COMMA) port 1$(COMMA) other 1\).* PASS$$,\
		$(call overhead_table,good) $(OVERHEAD_CASES)/instances.tsv)
	$(call expect_failure,overhead_activity_missing,^overhead table: missing input .*no_such.tcl \(activity\) FAIL$$,\
		$(call overhead_activity,activity_missing,$(SELFTEST)/no_such.tcl))
	@sed '8s/ {.*//' $(OVERHEAD_ACTIVITY) > $(SELFTEST)/activity_unparsed.tcl
	$(call expect_failure,overhead_activity_unparsed,^overhead table: .*activity_unparsed.tcl:8: cannot parse .* FAIL$$,\
		$(call overhead_activity,activity_unparsed,$(SELFTEST)/activity_unparsed.tcl))
	@grep -v 'sel_q.*\.CLK' $(OVERHEAD_ACTIVITY) > $(SELFTEST)/activity_no_clock.tcl
	$(call expect_failure,overhead_activity_no_clock,^overhead table: .*activity_no_clock.tcl: no CLK activity for u_regfile.sel_q.* FAIL$$,\
		$(call overhead_activity,activity_no_clock,$(SELFTEST)/activity_no_clock.tcl))
	@grep -v 'request.*\.QN' $(OVERHEAD_ACTIVITY) > $(SELFTEST)/activity_no_data.tcl
	$(call expect_failure,overhead_activity_no_data,^overhead table: .*activity_no_data.tcl: no QN activity for u_coefbuf.*request.* FAIL$$,\
		$(call overhead_activity,activity_no_data,$(SELFTEST)/activity_no_data.tcl))
	$(call expect_pass,overhead_activity_good,^overhead table: .* 2 flops hold their value \(0.80 mW internal$(COMMA) gating saves at most 0.30 mW\).* PASS$$,\
		$(call overhead_activity,activity_good,$(OVERHEAD_ACTIVITY)))
	@test ! -e $(SELFTEST)/overhead_sum.txt -a ! -e $(SELFTEST)/overhead_column.txt -a ! -e $(SELFTEST)/overhead_missing.txt \
		-a ! -e $(SELFTEST)/overhead_unparsed.txt -a ! -e $(SELFTEST)/overhead_activity_missing.txt \
		-a ! -e $(SELFTEST)/overhead_activity_unparsed.txt -a ! -e $(SELFTEST)/overhead_activity_no_clock.txt \
		-a ! -e $(SELFTEST)/overhead_activity_no_data.txt || \
		{ echo "selftest: the overhead table was written from a bad input"; exit 1; }
	@echo "13 passed, 0 failed"
