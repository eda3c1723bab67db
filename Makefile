DESIGN := bluegill_csm
BUILD := build/$(DESIGN)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCKS := core_clk cfg_clk
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?=
# extra options of the sign-off command, such as --record
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS)
export FUNC_SDC SHIFT_SDC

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

.PHONY: all synth signoff early eqcheck checks checks-final bench ci model
all: gds

# release 1.2: the base layout above carries spare cells, and a metal-only change on it makes the released
# layout; the change's RTL and testbench are the base's with the patch in eco/ applied to a copy
ECO_NAME := $(DESIGN)_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_PATCH := eco/sram_reset.patch
ECO_SOURCE := build/eco/source
ECO_DESIGN := build/eco/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_WORK_DIR := build/back/$(ECO_NAME)
BASE_SIGNOFF_CONFIG := signoff/$(DESIGN)_base.toml

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

$(BUILD)/logs:
	mkdir -p $@ $(BUILD)/reports

# the layout stages (floorplan, place, cts, route, final, gds, picture) come from the flow's include
synth: $(BUILD)/1_synth.v

# the changed sources, and a design description that names them
$(eval $(call input_stamp,eco_source,$(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*) design.json scripts/eco_source.py,,))

$(ECO_DESIGN): $(STAMPS)/eco_source.sum
	$(PYTHON) scripts/eco_source.py --patch $(ECO_PATCH) --design design.json --source $(ECO_SOURCE) --out $@

$(ECO_RTL_FILES): $(ECO_DESIGN)

.PHONY: eco-source eco eco-gds eco-picture signoff-base
eco-source: $(ECO_DESIGN)

# the metal-only change on the base's routed database
$(eval $(call input_stamp,eco,$(BUILD)/6_final.odb $(FUNC_SDC) $(FLOW_LIBRARY) $(FLOW_SCRIPTS)/eco_sram_reset.tcl,$(PLATFORM_DIR) $(LAYOUT_THREADS),$(BUILD)/6_final.odb))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(STAMPS)/eco.sum
	@mkdir -p $(ECO_WORK_DIR)/logs $(ECO_BUILD)
	@echo "layout: metal-only change"
	@start=$$(date +%s); \
	BASE_LAYOUT_DIR=$(BUILD) LAYOUT_DIR=$(ECO_BUILD) WORK_DIR=$(ECO_WORK_DIR) \
	    $(PNR) -no_splash -exit $(FLOW_SCRIPTS)/eco_sram_reset.tcl > $(ECO_WORK_DIR)/logs/eco.log 2>&1 \
	    || { tail -30 $(ECO_WORK_DIR)/logs/eco.log; echo "layout: metal-only change failed"; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee $(ECO_WORK_DIR)/logs/eco.time

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd layout_def=$< -rd out=$@ \
	    -rd platform=$(PLATFORM_DIR) > $(ECO_WORK_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_WORK_DIR)/logs/6_gds.log; exit 1; }

$(ECO_BUILD)/$(DESIGN).png: $(ECO_BUILD)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(ECO_BUILD) PICTURE=$@ PLACEMENT_PICTURE=$(ECO_BUILD)/$(DESIGN)_placement.png \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO_WORK_DIR)/logs/6_picture.log 2>&1 \
	    || { tail -20 $(ECO_WORK_DIR)/logs/6_picture.log; exit 1; }
	$(PYTHON) scripts/mark_spares.py --def $(ECO_BUILD)/6_final.def --picture $(ECO_BUILD)/$(DESIGN)_placement.png \
	    --out $(ECO_BUILD)/$(DESIGN)_spares.png --used $(ECO_SPARES_USED)

# the reference netlist of release 1.2: the base's synthesized netlist with the same change, which the sign-off's
# equivalence check holds the changed layout to, and make eqcheck-eco proves equal to the changed RTL
$(eval $(call input_stamp,eco_netlist,$(BUILD)/1_synth.v $(FLOW_LIBRARY) $(FLOW_SCRIPTS)/eco_netlist.tcl,$(PLATFORM_DIR),$(BUILD)/1_synth.v))

$(ECO_BUILD)/1_synth.v: $(STAMPS)/eco_netlist.sum
	@mkdir -p $(ECO_WORK_DIR)/logs $(ECO_BUILD)
	BASE_NETLIST=$(BUILD)/1_synth.v ECO_NETLIST=$@ LAYOUT_DIR=$(ECO_BUILD) WORK_DIR=$(ECO_WORK_DIR) \
	    $(PNR) -no_splash -exit $(FLOW_SCRIPTS)/eco_netlist.tcl > $(ECO_WORK_DIR)/logs/eco_netlist.log 2>&1 \
	    || { tail -20 $(ECO_WORK_DIR)/logs/eco_netlist.log; exit 1; }
	cp $(FUNC_SDC) $(ECO_BUILD)/1_synth.sdc

eco: $(ECO_DESIGN) $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v
eco-gds: $(ECO_BUILD)/6_final.gds
eco-picture: $(ECO_BUILD)/$(DESIGN).png
all: eco-gds

# sign-off
# release 1.2 is the changed layout; the base has its own configuration
# the hand-off views and the project's own checks run even where the sign-off fails, and any failure fails the target
# the spares that the change put to use, from its report
ECO_SPARES_USED = $(shell awk '$$2 ~ /^spare_/ {print $$2}' $(ECO_WORK_DIR)/reports/eco_sram_reset.spares 2>/dev/null)
ECO_CHECKS = CHECKS_LAYOUT=$(ECO_BUILD) CHECKS_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECKS_RTL="$(ECO_RTL_FILES)" \
    CHECKS_BUILD=build/checks_eco CHECKS_SPARES_USED="$(ECO_SPARES_USED)"

signoff: $(ECO_DESIGN) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds \
    $(BUILD)/2_floorplan.def
	status=0; \
	$(SIGNOFF) || status=1; \
	$(CHECK_PLACED) --netlist $(ECO_BUILD)/1_synth.v --def $(ECO_BUILD)/6_final.def || status=1; \
	$(CELL_REPORT_ECO) || status=1; \
	make --no-print-directory views VIEWS_LAYOUT=$(ECO_BUILD) || status=1; \
	make --no-print-directory checks-all $(ECO_CHECKS) || status=1; \
	exit $$status

signoff-base: $(BUILD)/1_synth.v $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds
	status=0; \
	signoff run $(BASE_SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_FLAGS) || status=1; \
	$(CHECK_PLACED) --def $(BUILD)/6_final.def || status=1; \
	$(CELL_REPORT) || status=1; \
	make --no-print-directory views VIEWS_DIR=build/views_base || status=1; \
	make --no-print-directory checks-all CHECKS_BUILD=build/checks_base CHECKS_VIEWS=build/views_base || status=1; \
	exit $$status

# the placed layout is the base's
early: $(BUILD)/3_place.def
	signoff run $(BASE_SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) --early $<

bench: $(ECO_DESIGN)
	$(SIGNOFF) --only design,bench

eqcheck: eqcheck-synth eqcheck-place

# own checks
CHECK_PLACED = $(PYTHON) scripts/check_placed.py --lef $(LAYOUT_LEFS) --netlist $(BUILD)/1_synth.v \
    --settings flow/$(DESIGN)/config.tcl --require-scan --spare-pattern 'spare_*'

checks: $(BUILD)/3_place.def $(BUILD)/1_synth.v
	$(CHECK_PLACED) --def $(BUILD)/3_place.def
	$(PYTHON) scripts/test_check_placed.py --def $(BUILD)/3_place.def -- $(CHECK_PLACED)
	$(PYTHON) scripts/test_cell_report.py $(BUILD)/1_synth.v $(SYNTH_LIBS)

CELL_REPORT = $(PYTHON) scripts/cell_report.py --netlist $(BUILD)/6_final.v --lib $(SYNTH_LIBS) $(LAYOUT_EXTRA_LIBS)
CELL_REPORT_ECO = $(PYTHON) scripts/cell_report.py --netlist $(ECO_BUILD)/6_final.v --lib $(SYNTH_LIBS) $(LAYOUT_EXTRA_LIBS)

checks-final: $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/1_synth.v
	$(CHECK_PLACED) --def $(BUILD)/6_final.def
	$(CELL_REPORT)

ci:
	.ci/run

MODEL_TESTS := $(wildcard model/test_*.py)

model:
	@test -n "$(MODEL_TESTS)" || { echo "no model tests (model/test_*.py)"; exit 1; }
	for test in $(MODEL_TESTS); do $(PYTHON) $$test || exit 1; done
