CHECKS_BUILD ?= build/checks
CHECKS_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)
CHECKS_PLATFORM ?= $(if $(PLATFORM_DIR),$(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
CHECKS_LAYOUT ?= $(if $(BUILD),$(BUILD),build/bluegill_csm)
CHECKS_LEVEL ?= $(if $(DESIGN),$(DESIGN),bluegill_csm)
# the level's settings in the order the flow reads them, a grade's after the design's
CHECKS_SETTINGS ?= flow/bluegill_csm/config.tcl $(GRADE_SETTINGS)
CHECKS_JOBS ?= 3
export CHECKS_CACHE := $(CHECKS_BUILD)/cache

# typical libraries, read for pin directions and functions; timing and power load their own corners
CHECKS_LIB_DIR = $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_LIBS ?= $(foreach vt,LVT SLVT RVT,$(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz) \
    $(CHECKS_LIB_DIR)/fakeram7_256x256.lib
CHECKS_LEFS ?= $(addprefix $(CHECKS_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x256.lef)

# inputs
CHECKS_SYNTH_NETLIST ?= $(CHECKS_LAYOUT)/1_synth.v
CHECKS_FINAL_NETLIST ?= $(CHECKS_LAYOUT)/6_final.v
CHECKS_FLOORPLAN_DEF ?= $(CHECKS_LAYOUT)/2_floorplan.def
CHECKS_FINAL_DEF ?= $(CHECKS_LAYOUT)/6_final.def
CHECKS_SDC ?= $(if $(FUNC_SDC),$(FUNC_SDC),constraints/bluegill_csm.func.sdc)
CHECKS_SHIFT_SDC ?= $(if $(SHIFT_SDC),$(SHIFT_SDC),constraints/bluegill_csm.shift.sdc)
# clock periods in ps, which must be those of CHECKS_SDC
CHECKS_PERIODS ?= core_clk=943 cfg_clk=1886
# core period given to the testbench in ns; empty leaves the bench's own 0.943
CHECKS_BENCH_PERIOD_NS ?=
# macros of the RTL (NAME or NAME=VALUE), for every check that compiles it
CHECKS_DEFINES ?=
# the scan shift clock of both grades, 100 MHz
CHECKS_SHIFT_PERIOD_PS ?= 10000
CHECKS_RTL ?= $(if $(RTL_FILES),$(RTL_FILES),$(shell $(CHECKS_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
CHECKS_GATING_NETLIST ?= $(CHECKS_SYNTH_NETLIST)
CHECKS_VT_INPUT ?= $(CHECKS_FINAL_DEF)
CHECKS_CLOCK_DEF ?= $(CHECKS_FINAL_DEF)
CHECKS_SPEF ?=
CHECKS_SCAN_NETLIST ?= $(CHECKS_FINAL_NETLIST)
# the reset synchronizers' four flops are kept out of scan, so that no chain ends on a synchronizer stage
CHECKS_SCAN_OFF_CHAIN ?= u_resets.u_*_sync.*
# hold buffers of the routed netlist, at most release 1.1's count
CHECKS_HOLD_NETLIST ?= $(CHECKS_FINAL_NETLIST)
CHECKS_HOLD_MAX ?= 6489
# spare cells, whose flops stay off the chains; the distance is from any register or SRAM clock gate, in um
CHECKS_SPARE_PATTERN ?= spare_*
CHECKS_SPARE_DEF ?= $(CHECKS_FINAL_DEF)
CHECKS_SPARE_DISTANCE ?= 45
# the islands' grid over the core, COLUMNS ROWS; empty takes spare_columns and spare_rows of CHECKS_SETTINGS
CHECKS_SPARE_GRID ?=
# names or patterns of the spares that a metal-only change puts to use, which are reported rather than failed
CHECKS_SPARES_USED ?=
CHECKS_POWER_NETLIST ?= $(CHECKS_FINAL_NETLIST)
CHECKS_POWER_DEF ?= $(CHECKS_FINAL_DEF)
# CHECKS_POWER_TABLE=doc/power_table.rst with CHECKS_POWER_RUN=NAME rewrites that whole document
CHECKS_POWER_TABLE ?= $(CHECKS_BUILD)/power/table.rst
CHECKS_POWER_RUN ?=
# --reuse redoes the figures from the reports of the last run, without simulating
CHECKS_POWER_FLAGS ?=
CHECKS_BREAKDOWN_FLAGS ?=
# limits: idle and partial-load cell power in percent of full load, block power (cells and SRAMs) in mW,
# cell power in mW of each window (release 1.1's figures, which release 1.3 holds to) and flops behind clock
# gates in percent
CHECKS_POWER_IDLE_RATIO ?= 15
CHECKS_POWER_PARTIAL_RATIO ?= 40
CHECKS_POWER_FULL_BLOCK ?= 37.5
CHECKS_POWER_IDLE_BLOCK ?= 3.5
CHECKS_POWER_PARTIAL_BLOCK ?= 12
CHECKS_POWER_FULL_CELLS ?= 11.63
CHECKS_POWER_IDLE_CELLS ?= 1.37
CHECKS_POWER_PARTIAL_CELLS ?= 3.52
CHECKS_POWER_GATING ?= 90
# an empty block or cell limit is left out, as a grade without absolute goals sets them
CHECKS_POWER_BLOCK_LIMITS = $(strip $(if $(CHECKS_POWER_FULL_BLOCK),workload=$(CHECKS_POWER_FULL_BLOCK)) \
    $(if $(CHECKS_POWER_IDLE_BLOCK),idle=$(CHECKS_POWER_IDLE_BLOCK)) \
    $(if $(CHECKS_POWER_PARTIAL_BLOCK),partial=$(CHECKS_POWER_PARTIAL_BLOCK)))
CHECKS_POWER_CELL_LIMITS = $(strip $(if $(CHECKS_POWER_FULL_CELLS),workload=$(CHECKS_POWER_FULL_CELLS)) \
    $(if $(CHECKS_POWER_IDLE_CELLS),idle=$(CHECKS_POWER_IDLE_CELLS)) \
    $(if $(CHECKS_POWER_PARTIAL_CELLS),partial=$(CHECKS_POWER_PARTIAL_CELLS)))
CHECKS_POWER_LIMITS = --ratio idle=$(CHECKS_POWER_IDLE_RATIO) partial=$(CHECKS_POWER_PARTIAL_RATIO) \
    $(if $(CHECKS_POWER_BLOCK_LIMITS),--block-limit $(CHECKS_POWER_BLOCK_LIMITS)) \
    $(if $(CHECKS_POWER_CELL_LIMITS),--cell-limit $(CHECKS_POWER_CELL_LIMITS))
# a speed grade's table names the grade and stands beside the released grade's figures
CHECKS_POWER_GRADE ?=
CHECKS_POWER_GRADE_NAME ?=
CHECKS_POWER_BENCH = $(if $(CHECKS_BENCH_PERIOD_NS),--bench-period-ns $(CHECKS_BENCH_PERIOD_NS)) \
    $(if $(CHECKS_DEFINES),--define $(CHECKS_DEFINES))
CHECKS_VIEWS ?= build/views
# the released grade's abstract, which a speed grade's must match pin for pin
CHECKS_DROPIN_REFERENCE ?= build/views/bluegill_csm.lef
CHECKS_DROPIN_LEF ?= $(CHECKS_VIEWS)/bluegill_csm.lef
CHECKS_SIM_ENV = $(if $(SIM),SIM=$(SIM))

# the released levels' floorplan and placement digests, and their SRAM places and pins
CHECKS_RELEASE_DIGESTS ?= checks/release_layouts.txt
CHECKS_RELEASE_EXTRACT ?= checks/release_layouts_extract.txt
CHECKS_RELEASE_STAGES = $(shell awk '$$1 == "$(CHECKS_LEVEL)" {print $$2}' $(CHECKS_RELEASE_DIGESTS))
# the self-tests move an SRAM in a copy of this released layout, and hold it to the compact derivative's target
CHECKS_RELEASED_LEVEL ?= bluegill_csm
CHECKS_RELEASED_LAYOUT ?= build/bluegill_csm
CHECKS_RELEASED_SETTINGS ?= flow/bluegill_csm/config.tcl
CHECKS_COMPACT_SETTINGS ?= flow/bluegill_csm/config.tcl flow/bluegill_csm/grade_compact.tcl

CHECKS_NAMES_EXTRA ?=
CHECKS_NAMES := clock-gating vt-mix utilization clock-tree four-state scan-shift hold-buffers spares power views \
    $(CHECKS_NAMES_EXTRA)
CHECKS_RUN = $(CHECKS_PYTHON) -B checks

.PHONY: checks-all checks-selftest check-views-fault check-power-breakdown check-dropin check-sdc-reset check-release-layout \
    $(addprefix check-,$(CHECKS_NAMES))

check-clock-gating:
	$(CHECKS_RUN)/clock_gating.py --netlist $(CHECKS_GATING_NETLIST) --lib $(CHECKS_LIBS)

check-vt-mix:
	$(CHECKS_RUN)/vt_mix.py --input $(CHECKS_VT_INPUT)

# the floorplan's DEF is written from its database when it is missing or older, without rerunning the stage
check-utilization:
	@if [ -f $(CHECKS_LAYOUT)/2_floorplan.odb ] && [ ! $(CHECKS_FLOORPLAN_DEF) -nt $(CHECKS_LAYOUT)/2_floorplan.odb ]; then \
	    $(MAKE) --no-print-directory -B -o $(CHECKS_LAYOUT)/2_floorplan.odb $(CHECKS_FLOORPLAN_DEF); fi
	$(CHECKS_RUN)/utilization.py --floorplan $(CHECKS_FLOORPLAN_DEF) --final $(CHECKS_FINAL_DEF) --lef $(CHECKS_LEFS) \
	    --settings $(CHECKS_SETTINGS)

# the tree stage's layout stands in until the final one exists
check-clock-tree:
	@layout=$(CHECKS_CLOCK_DEF); \
	if [ ! -f $$layout ] && [ -f $(CHECKS_LAYOUT)/4_cts.odb ]; then \
	    layout=$(CHECKS_LAYOUT)/4_cts.def; echo "no $(CHECKS_CLOCK_DEF): the tree stage's layout stands in"; \
	    if [ ! $$layout -nt $(CHECKS_LAYOUT)/4_cts.odb ]; then \
	        $(MAKE) --no-print-directory -B -o $(CHECKS_LAYOUT)/4_cts.odb $$layout || exit 1; fi; fi; \
	$(CHECKS_RUN)/clock_tree.py --def $$layout --sdc $(CHECKS_SDC) $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) \
	    --platform $(CHECKS_PLATFORM) --period $(CHECKS_PERIODS) --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/clock_tree

check-four-state:
	$(CHECKS_SIM_ENV) $(CHECKS_RUN)/four_state.py --rtl $(CHECKS_RTL) --simulate tools/simulate \
	    $(if $(CHECKS_DEFINES),--define $(CHECKS_DEFINES)) --out $(CHECKS_BUILD)/four_state

check-hold-buffers:
	$(CHECKS_RUN)/hold_buffers.py --netlist $(CHECKS_HOLD_NETLIST) --lib $(CHECKS_LIBS) --max $(CHECKS_HOLD_MAX) --require

check-scan-shift:
	$(CHECKS_RUN)/scan_shift.py --netlist $(CHECKS_SCAN_NETLIST) --lib $(CHECKS_LIBS) \
	    --off-chain $(CHECKS_SCAN_OFF_CHAIN) --spare-pattern '$(CHECKS_SPARE_PATTERN)' --jobs $(CHECKS_JOBS) \
	    --period-ps $(CHECKS_SHIFT_PERIOD_PS) --out $(CHECKS_BUILD)/scan_shift

check-spares:
	$(CHECKS_RUN)/spares.py --def $(CHECKS_SPARE_DEF) --lef $(CHECKS_LEFS) --max-distance $(CHECKS_SPARE_DISTANCE) \
	    $(if $(CHECKS_SPARE_GRID),--grid $(CHECKS_SPARE_GRID),--settings $(CHECKS_SETTINGS)) \
	    $(if $(CHECKS_SPARES_USED),--used $(foreach name,$(CHECKS_SPARES_USED),'$(name)'))

# the final netlist with its layout; the synthesized one, without parasitics, until the layout exists
check-power:
	@if [ -f $(CHECKS_POWER_NETLIST) ]; then netlist=$(CHECKS_POWER_NETLIST); layout=$(CHECKS_POWER_DEF); \
	else netlist=$(CHECKS_SYNTH_NETLIST); layout=; echo "no $(CHECKS_POWER_NETLIST): the synthesized netlist stands in"; fi; \
	$(CHECKS_SIM_ENV) $(CHECKS_RUN)/power.py --netlist $$netlist \
	    $${layout:+--def $$layout} $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) --sdc $(CHECKS_SDC) \
	    --platform $(CHECKS_PLATFORM) --simulate tools/simulate --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/power \
	    $(CHECKS_POWER_LIMITS) --gating-target $(CHECKS_POWER_GATING) --table $(CHECKS_POWER_TABLE) \
	    $(if $(CHECKS_POWER_RUN),--run-name "$(CHECKS_POWER_RUN)") $(CHECKS_POWER_BENCH) \
	    $(if $(CHECKS_POWER_GRADE),--grade $(CHECKS_POWER_GRADE) --grade-name "$(CHECKS_POWER_GRADE_NAME)") \
	    $(CHECKS_POWER_FLAGS)

# the same windows broken down by cell class, unit, hold buffer path and clock branch; routed layout only
check-power-breakdown:
	$(CHECKS_SIM_ENV) $(CHECKS_RUN)/power.py --netlist $(CHECKS_POWER_NETLIST) --def $(CHECKS_POWER_DEF) \
	    $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) --sdc $(CHECKS_SDC) --platform $(CHECKS_PLATFORM) \
	    --simulate tools/simulate --jobs $(CHECKS_JOBS) --out $(CHECKS_BUILD)/power_breakdown --breakdown \
	    $(CHECKS_POWER_LIMITS) $(if $(CHECKS_POWER_RUN),--run-name "$(CHECKS_POWER_RUN)") $(CHECKS_POWER_BENCH) \
	    $(CHECKS_BREAKDOWN_FLAGS)

# the hand-off views as chip integration reads them; make views writes them from the final layout
check-views:
	$(CHECKS_RUN)/views.py --views $(CHECKS_VIEWS) --layout $(CHECKS_LAYOUT)/6_final.odb \
	    --platform $(CHECKS_PLATFORM) --mode-sdc func=$(CHECKS_SDC) shift=$(CHECKS_SHIFT_SDC) --jobs $(CHECKS_JOBS) \
	    --out $(CHECKS_BUILD)/views

# a copy of the views with one setup arc shifted and one pin direction flipped must fail the check
check-views-fault:
	$(CHECKS_RUN)/tests/views_fault.py --views $(CHECKS_VIEWS) --out $(CHECKS_BUILD)/views_fault -- \
	    $(CHECKS_PYTHON) -B checks/views.py --platform $(CHECKS_PLATFORM) \
	    --mode-sdc func=$(CHECKS_SDC) shift=$(CHECKS_SHIFT_SDC) --jobs $(CHECKS_JOBS) --show 1000

# the grade's abstract against the released grade's; a missing file is unreadable and fails
check-dropin:
	$(CHECKS_RUN)/lef_compare.py $(CHECKS_DROPIN_REFERENCE) $(CHECKS_DROPIN_LEF)

# the reset inputs of both grades' functional SDCs, each bounded by its own core period
check-sdc-reset:
	$(CHECKS_RUN)/sdc_reset_bound.py --sdc constraints/bluegill_csm.func.sdc
	$(CHECKS_RUN)/sdc_reset_bound.py --sdc constraints/bluegill_csm_1200.func.sdc

# a level with a recorded release rebuilds its floorplan and placement to exactly the recorded DEFs; the stages'
# DEFs are written from their databases where these are newer
ifneq ($(CHECKS_RELEASE_STAGES),)
check-release-layout: $(foreach stage,$(CHECKS_RELEASE_STAGES),$(CHECKS_LAYOUT)/$(stage).def)
	$(CHECKS_RUN)/release_layout.py --digests $(CHECKS_RELEASE_DIGESTS) --extract $(CHECKS_RELEASE_EXTRACT) \
	    compare --level $(CHECKS_LEVEL) $(foreach stage,$(CHECKS_RELEASE_STAGES),$(stage)=$(CHECKS_LAYOUT)/$(stage).def)
else
check-release-layout:
	@echo "check-release-layout: $(CHECKS_LEVEL) has no release digest in $(CHECKS_RELEASE_DIGESTS) (recorded levels:" \
	    "$$(awk '!/^#/ && NF {print $$1}' $(CHECKS_RELEASE_DIGESTS) | sort -u | xargs)), so nothing was compared"; exit 1
endif

checks-all:
	@passed=0; failed=0; \
	for name in $(CHECKS_NAMES); do \
	    echo "=== check-$$name"; \
	    if $(MAKE) --no-print-directory check-$$name; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== check-$$name failed"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

checks-selftest:
	$(CHECKS_RUN)/tests/make_inputs.py --out $(CHECKS_BUILD)/selftest/inputs
	$(CHECKS_SIM_ENV) $(CHECKS_RUN)/tests/selftest.py --inputs $(CHECKS_BUILD)/selftest/inputs \
	    --out $(CHECKS_BUILD)/selftest/runs --libs $(CHECKS_LIBS) --lefs $(CHECKS_LEFS) --rtl $(CHECKS_RTL) \
	    $(if $(CHECKS_DEFINES),--define $(CHECKS_DEFINES)) \
	    --platform $(CHECKS_PLATFORM) --simulate tools/simulate --cache $(CHECKS_CACHE) \
	    --released-level $(CHECKS_RELEASED_LEVEL) --released-layout $(CHECKS_RELEASED_LAYOUT) \
	    --digests $(CHECKS_RELEASE_DIGESTS) --extract $(CHECKS_RELEASE_EXTRACT) \
	    --released-settings $(CHECKS_RELEASED_SETTINGS) --compact-settings $(CHECKS_COMPACT_SETTINGS)
	$(CHECKS_RUN)/tests/spares_cases.py --inputs $(CHECKS_BUILD)/selftest/spares_inputs \
	    --out $(CHECKS_BUILD)/selftest/spares_runs --libs $(CHECKS_LIBS) --lefs $(CHECKS_LEFS) --cache $(CHECKS_CACHE)
	$(MAKE) --no-print-directory check-sdc-reset
	$(CHECKS_RUN)/tests/sdc_reset_cases.py --released constraints/bluegill_csm.func.sdc \
	    --grade constraints/bluegill_csm_1200.func.sdc --out $(CHECKS_BUILD)/selftest/sdc_reset
	$(CHECKS_RUN)/tests/lef_fault.py --lef $(CHECKS_DROPIN_REFERENCE) $(CHECKS_BUILD)/selftest/inputs/dropin_example.lef \
	    --tech $(firstword $(CHECKS_LEFS)) --out $(CHECKS_BUILD)/selftest/dropin -- $(CHECKS_RUN)/lef_compare.py
