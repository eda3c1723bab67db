# speed grade: empty for the 1.06 GHz grade (bluegill_csm), 1200 for the 1.2 GHz grade (bluegill_csm_1200)
GRADE ?=
TOP := bluegill_csm
DESIGN := $(TOP)$(if $(GRADE),_$(GRADE))
DESIGN_JSON := $(if $(GRADE),designs/$(DESIGN).json,design.json)
BUILD := build/$(DESIGN)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CLOCKS := core_clk cfg_clk
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?=
# extra options of the sign-off command, such as --record
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)
export FUNC_SDC SHIFT_SDC

# a grade's own options: layout settings, folders and the targets of the project's checks
ifneq ($(GRADE),)
include designs/$(DESIGN).mk
endif
LAYOUT_LEVEL := $(DESIGN)

# slow corner libraries
# LVT comes first and alone gives the flops, SLVT adds faster logic, and the SRAM comes last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
        $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeram7_256x256.lib
# timing repair may size flops into SLVT
LAYOUT_EXTRA_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
LEF_DIR := $(PLATFORM_DIR)/lef
LAYOUT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram7_256x256.lef
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L

.PHONY: all synth signoff early eqcheck checks checks-final bench ci model prove-rotator-217 prove-search-340
all: gds

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

$(BUILD)/logs:
	mkdir -p $@ $(BUILD)/reports

# the layout stages (floorplan, place, cts, route, final, gds, picture) come from the flow's include
synth: $(BUILD)/1_synth.v

# sign-off
# the hand-off views and the project's own checks run even where the sign-off fails, and any failure fails the target
signoff: $(BUILD)/1_synth.v $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds $(BUILD)/2_floorplan.def
	status=0; \
	$(SIGNOFF) || status=1; \
	$(CHECK_PLACED) --def $(BUILD)/6_final.def || status=1; \
	$(CELL_REPORT) || status=1; \
	make --no-print-directory views || status=1; \
	make --no-print-directory checks-all || status=1; \
	exit $$status

early: $(BUILD)/3_place.def
	$(SIGNOFF) --early $<

bench:
	$(SIGNOFF) --only design,bench

eqcheck: eqcheck-synth eqcheck-place

# own checks
# the level's settings as the flow reads them, the grade's after the design's, give the utilization target
CHECK_PLACED = $(PYTHON) scripts/check_placed.py --lef $(LAYOUT_LEFS) --netlist $(BUILD)/1_synth.v \
    --settings flow/$(TOP)/config.tcl $(GRADE_SETTINGS) --require-scan --spare-pattern 'spare_*'

checks: $(BUILD)/3_place.def $(BUILD)/1_synth.v
	$(CHECK_PLACED) --def $(BUILD)/3_place.def
	$(PYTHON) scripts/test_check_placed.py --def $(BUILD)/3_place.def -- $(CHECK_PLACED)
	$(PYTHON) scripts/test_cell_report.py $(BUILD)/1_synth.v $(SYNTH_LIBS)

CELL_REPORT = $(PYTHON) scripts/cell_report.py --netlist $(BUILD)/6_final.v --lib $(SYNTH_LIBS) $(LAYOUT_EXTRA_LIBS)

checks-final: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/1_synth.v
	$(CHECK_PLACED) --def $(BUILD)/6_final.def
	$(CELL_REPORT)

ci:
	.ci/run

MODEL_TESTS := $(wildcard model/test_*.py)

model:
	@test -n "$(MODEL_TESTS)" || { echo "no model tests (model/test_*.py)"; exit 1; }
	for test in $(MODEL_TESTS); do $(PYTHON) $$test || exit 1; done

# mutants that the bench cannot catch, proved against the module alone; the first run of each target is
# a mutant that does change an output, which must give a counterexample
PROVE_MUTANT = $(PYTHON) scripts/prove_mutant.py --models sim/icg_models.sv --limit 1800
ROTATOR_RTL := rtl/csm_clock_gate.sv rtl/csm_rotator.sv
SEARCH_RTL := rtl/csm_clock_gate.sv rtl/csm_sorted_list.sv rtl/csm_search.sv

prove-rotator-217:
	$(PROVE_MUTANT) --top csm_rotator --rtl $(ROTATOR_RTL) --patch tests/mutants/csm_rotator_217_valid.patch \
	    --expect different --depth 24 --work $(BUILD)/mutants/rotator_217_valid
	$(PROVE_MUTANT) --top csm_rotator --rtl $(ROTATOR_RTL) --patch tests/mutants/csm_rotator_217.patch \
	    --work $(BUILD)/mutants/rotator_217

prove-search-340:
	$(PROVE_MUTANT) --top csm_search --rtl $(SEARCH_RTL) --patch tests/mutants/csm_search_340.patch \
	    --depth 60 --work $(BUILD)/mutants/search_340

# the search's result word is read only through the result port, so :447 is tried on the two together
SEARCH_RESULT_RTL := $(SEARCH_RTL) rtl/csm_result_port.sv tests/mutants/csm_search_result.sv

prove-search-447:
	$(PROVE_MUTANT) --top csm_search_result --rtl $(SEARCH_RESULT_RTL) --patch tests/mutants/csm_search_447_prior.patch \
	    --expect different --depth 24 --work $(BUILD)/mutants/search_447_prior
	$(PROVE_MUTANT) --top csm_search_result --rtl $(SEARCH_RESULT_RTL) --patch tests/mutants/csm_search_447.patch \
	    --work $(BUILD)/mutants/search_447

# :340 with the angle count held while a match runs
prove-search-340-held:
	$(PROVE_MUTANT) --top csm_search_held --rtl $(SEARCH_RTL) tests/mutants/csm_search_held.sv \
	    --patch tests/mutants/csm_search_340.patch --depth 60 --work $(BUILD)/mutants/search_340_held

.PHONY: prove-search-447 prove-search-340-held

# a final layout's SRAM paths at a chosen SRAM derate, as an analysis; its SDC and sign-off are unchanged
SRAM_RISK_LAYOUT ?= $(BUILD)
SRAM_RISK_SIGNOFF ?= build/signoff/$(DESIGN)
SRAM_RISK_SPEF ?= $(SRAM_RISK_SIGNOFF)/parasitics/SS.spef
SRAM_RISK_LIB_COPIES ?= $(SRAM_RISK_SIGNOFF)/liberty$(LIB_DIR)
SRAM_RISK_DERATE ?= 40
SRAM_RISK_DIR ?= build/sram_risk

.PHONY: sram-risk
sram-risk:
	mkdir -p $(SRAM_RISK_DIR)
	SRAM_NETLIST=$(SRAM_RISK_LAYOUT)/6_final.v SRAM_SPEF=$(SRAM_RISK_SPEF) SRAM_SDC=$(FUNC_SDC) \
	SRAM_DERATE=$(SRAM_RISK_DERATE) SRAM_LIB_COPIES=$(SRAM_RISK_LIB_COPIES) \
	SRAM_REPORT=$(abspath $(SRAM_RISK_DIR))/sram_paths_$(SRAM_RISK_DERATE).rpt \
	$(OPENROAD) -no_splash -threads 1 -exit scripts/sram_paths.tcl

# the flow's hold slack at FF against the sign-off's, endpoint by endpoint, on a copy of the final layout
HOLD_GAP_SIGNOFF ?= build/signoff/$(DESIGN)
HOLD_GAP_DIR ?= build/hold_gap/$(DESIGN)
HOLD_GAP_MODES := func shift

# the layout is read as it stands, and never rebuilt from here
.PHONY: hold-gap
hold-gap:
	test -f $(BUILD)/6_final.odb && test -f $(BUILD)/6_final.def
	cmp -s $(HOLD_GAP_SIGNOFF)/layout/final.def $(BUILD)/6_final.def \
	    || { echo "hold-gap: $(HOLD_GAP_SIGNOFF) was not run on $(BUILD)/6_final.def"; exit 1; }
	mkdir -p $(HOLD_GAP_DIR)/layout $(HOLD_GAP_DIR)/work
	cp $(BUILD)/6_final.odb $(HOLD_GAP_DIR)/layout/6_final.odb
	for mode in $(HOLD_GAP_MODES); do \
	    LAYOUT_DIR=$(HOLD_GAP_DIR)/layout WORK_DIR=$(HOLD_GAP_DIR)/work LAYOUT_THREADS=1 HOLD_GAP_MODE=$$mode \
	    HOLD_GAP_DB=$(HOLD_GAP_DIR)/layout/6_final.odb HOLD_GAP_TABLE=$(HOLD_GAP_DIR)/flow_$$mode.tsv \
	    $(PNR) -no_splash -exit scripts/hold_gap/flow_hold.tcl > $(HOLD_GAP_DIR)/flow_$$mode.log 2>&1 \
	        || { tail -20 $(HOLD_GAP_DIR)/flow_$$mode.log; exit 1; }; \
	    HOLD_GAP_SIGNOFF=$(HOLD_GAP_SIGNOFF) HOLD_GAP_MODE=$$mode HOLD_GAP_TABLE=$(HOLD_GAP_DIR)/signoff_$$mode.tsv \
	    HOLD_GAP_PATHS=$(HOLD_GAP_DIR)/signoff_$$mode.rpt \
	    $(OPENROAD) -no_splash -threads 1 -exit scripts/hold_gap/signoff_hold.tcl > $(HOLD_GAP_DIR)/signoff_$$mode.log 2>&1 \
	        || { tail -20 $(HOLD_GAP_DIR)/signoff_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_gap/compare.py --dir $(HOLD_GAP_DIR) --signoff $(HOLD_GAP_SIGNOFF) --level $(DESIGN) \
	    --layout-def $(BUILD)/6_final.def --flow-timing $(WORK_DIR)/reports/6_final.timing

# the comparison must fail on a changed worst slack, an unparsed line and an empty table; reads hold-gap's outputs
.PHONY: hold-gap-selftest
hold-gap-selftest:
	$(PYTHON) scripts/hold_gap/test_compare.py --dir $(HOLD_GAP_DIR) --signoff $(HOLD_GAP_SIGNOFF) --level $(DESIGN) \
	    --layout-def $(BUILD)/6_final.def --flow-timing $(WORK_DIR)/reports/6_final.timing
