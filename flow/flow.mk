# layout of the block: make floorplan place cts route final layout
# each stage reruns only when the hashes of its inputs change

LAYOUT_DESIGN ?= bluegill_csm
# the sign-off level, which names the folders and the constraints: the design, or one of its speed grades
LAYOUT_LEVEL ?= $(LAYOUT_DESIGN)
LAYOUT_DIR ?= build/$(LAYOUT_LEVEL)
WORK_DIR ?= build/back/$(LAYOUT_LEVEL)
NETLIST ?= $(LAYOUT_DIR)/1_synth.v
FUNC_SDC ?= constraints/$(LAYOUT_LEVEL).func.sdc
SHIFT_SDC ?= constraints/$(LAYOUT_LEVEL).shift.sdc
# settings of a speed grade, read after the design's own
GRADE_SETTINGS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4
OPENROAD ?= openroad
PYTHON ?= python3
# cells that the layout picture marks beside the spare islands (regular expressions)
PICTURE_MARKS ?=
KLAYOUT ?= klayout
export LAYOUT_DIR WORK_DIR NETLIST FUNC_SDC PLATFORM_DIR LAYOUT_THREADS GRADE_SETTINGS

FLOW_SCRIPTS := flow/$(LAYOUT_DESIGN)
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl) $(FLOW_SCRIPTS)/config.tcl $(GRADE_SETTINGS)
STAMPS := $(WORK_DIR)/stamps
LOGS := $(WORK_DIR)/logs

FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) $(FLOW_LIBRARY) $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl pdn.tcl scan_swap.tcl)
PLACE_INPUTS := $(LAYOUT_DIR)/2_floorplan.odb $(FUNC_SDC) $(FLOW_LIBRARY) $(addprefix $(FLOW_SCRIPTS)/,place.tcl scan_stitch.tcl spares.tcl)
CTS_INPUTS := $(LAYOUT_DIR)/3_place.odb $(FUNC_SDC) $(FLOW_LIBRARY) $(FLOW_SCRIPTS)/cts.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/4_cts.odb $(FUNC_SDC) $(FLOW_LIBRARY) $(FLOW_SCRIPTS)/route.tcl
FINAL_INPUTS := $(LAYOUT_DIR)/5_route.odb $(FUNC_SDC) $(FLOW_LIBRARY) $(addprefix $(FLOW_SCRIPTS)/,final.tcl eco.tcl)
GDS_INPUTS := $(LAYOUT_DIR)/6_final.def flow/merge_gds.py
PICTURE_INPUTS := $(LAYOUT_DIR)/6_final.def flow/picture.tcl scripts/mark_spares.py

.PHONY: floorplan place cts route final gds picture layout layout-clean FORCE
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
picture: $(LAYOUT_DIR)/$(LAYOUT_DESIGN).png
layout: final gds picture

# a stamp is rewritten only when the hashes differ, so its date moves with the content
define input_stamp
$(STAMPS)/$(1).sum: FORCE $(4)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
$(eval $(call input_stamp,floorplan,$(FLOORPLAN_INPUTS),$(PLATFORM_DIR) $(LAYOUT_THREADS),$(NETLIST)))
$(eval $(call input_stamp,place,$(PLACE_INPUTS),$(PLATFORM_DIR) $(LAYOUT_THREADS),$(LAYOUT_DIR)/2_floorplan.odb))
$(eval $(call input_stamp,cts,$(CTS_INPUTS),$(PLATFORM_DIR) $(LAYOUT_THREADS),$(LAYOUT_DIR)/3_place.odb))
$(eval $(call input_stamp,route,$(ROUTE_INPUTS),$(PLATFORM_DIR) $(LAYOUT_THREADS),$(LAYOUT_DIR)/4_cts.odb))
$(eval $(call input_stamp,final,$(FINAL_INPUTS),$(PLATFORM_DIR) $(LAYOUT_THREADS),$(LAYOUT_DIR)/5_route.odb))
$(eval $(call input_stamp,gds,$(GDS_INPUTS),$(PLATFORM_DIR),$(LAYOUT_DIR)/6_final.def))
$(eval $(call input_stamp,picture,$(PICTURE_INPUTS),$(PLATFORM_DIR),$(LAYOUT_DIR)/6_final.def))

# run_stage(log, script): the router's run with a log and its wall time
define run_stage
	@mkdir -p $(LOGS) $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(PNR) -no_splash -exit $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "layout: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

$(LAYOUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,2_floorplan,$(FLOW_SCRIPTS)/floorplan.tcl)

$(LAYOUT_DIR)/3_place.odb: $(STAMPS)/place.sum
	$(call run_stage,3_place,$(FLOW_SCRIPTS)/place.tcl)

$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,4_cts,$(FLOW_SCRIPTS)/cts.tcl)

$(LAYOUT_DIR)/5_route.odb: $(STAMPS)/route.sum
	$(call run_stage,5_route,$(FLOW_SCRIPTS)/route.tcl)

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def: $(STAMPS)/final.sum
	$(call run_stage,6_final,$(FLOW_SCRIPTS)/final.tcl)

$(LAYOUT_DIR)/6_final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(LOGS)
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd layout_def=$(LAYOUT_DIR)/6_final.def -rd out=$@ \
	    -rd platform=$(PLATFORM_DIR) > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }

$(LAYOUT_DIR)/$(LAYOUT_DESIGN).png: $(STAMPS)/picture.sum
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACEMENT_PICTURE=$(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placement.png $(OPENROAD) -no_splash -exit flow/picture.tcl \
	    > $(LOGS)/6_picture.log 2>&1 || { tail -20 $(LOGS)/6_picture.log; exit 1; }
	$(PYTHON) scripts/mark_spares.py --def $(LAYOUT_DIR)/6_final.def --picture $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_placement.png \
	    --out $(LAYOUT_DIR)/$(LAYOUT_DESIGN)_spares.png $(if $(PICTURE_MARKS),--mark $(PICTURE_MARKS))

# the floorplan must stop, naming both counts, where the west pins outnumber their slots: here the compact
# derivative's pins are held to its band alone (14.84 um between the halos), as the released pin plan would hold them
PIN_FAULT_DIR := $(WORK_DIR)/pin_fault
.PHONY: floorplan-pin-fault
floorplan-pin-fault: $(NETLIST)
	@mkdir -p $(PIN_FAULT_DIR)
	printf 'source %s\nset west_pin_span 14.84\n' $(GRADE_SETTINGS) > $(PIN_FAULT_DIR)/settings.tcl
	LAYOUT_DIR=$(PIN_FAULT_DIR) WORK_DIR=$(PIN_FAULT_DIR) GRADE_SETTINGS=$(PIN_FAULT_DIR)/settings.tcl \
	    $(PNR) -no_splash -exit $(FLOW_SCRIPTS)/floorplan.tcl > $(PIN_FAULT_DIR)/floorplan.log 2>&1; \
	status=$$?; grep -E 'left edge.*pins for [0-9]+ slots' $(PIN_FAULT_DIR)/floorplan.log \
	    || { tail -5 $(PIN_FAULT_DIR)/floorplan.log; echo "floorplan-pin-fault: the floorplan did not stop on the slot count"; exit 1; }; \
	test $$status -ne 0

layout-clean:
	rm -rf $(STAMPS) $(addprefix $(LAYOUT_DIR)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb 6_final.def 6_final.gds $(LAYOUT_DESIGN).png)

# hand-off views: GDS, abstract LEF, a timing model for each corner, netlist, SPEF and the SDC of each mode and corner
VIEWS_DIR ?= build/views
# the layout that the views are written from; naming another one here leaves the stage rules alone
VIEWS_LAYOUT ?= $(LAYOUT_DIR)
# the timing models come from the functional SDC less its driving cells, which would otherwise count into every arc
VIEW_SDC := $(WORK_DIR)/view.sdc
# the SDC of each mode and corner is written with the reference registers that the sign-off procedure picks there,
# so that it stands alone; the open timer makes that pick in a session of each corner, as the sign-off does
# (flow/bluegill_csm/views_sdc.tcl)

.PHONY: views
views: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC)
	for corner in slow fast; do \
	    LAYOUT_DIR=$(VIEWS_LAYOUT) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) \
	        $(PNR) -no_splash -exit $(FLOW_SCRIPTS)/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	rm -f $(VIEWS_DIR)/*.sdc
	for mode in func shift; do \
	    for corner in slow fast; do \
	        LAYOUT_DIR=$(VIEWS_LAYOUT) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	            VIEW_HANDOFF=$(VIEWS_DIR)/$(LAYOUT_DESIGN).$$mode.$$corner.sdc \
	            VIEW_SOURCE_SDC=$$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi) \
	            $(OPENROAD) -no_splash -threads 1 -exit $(FLOW_SCRIPTS)/views_sdc.tcl > $(LOGS)/views_$$mode.$$corner.sdc.log 2>&1 \
	            || { tail -20 $(LOGS)/views_$$mode.$$corner.sdc.log; exit 1; }; \
	    done; \
	done
	cp $(VIEWS_LAYOUT)/6_final.gds $(VIEWS_DIR)/$(LAYOUT_DESIGN).gds
	ls -l $(VIEWS_DIR)
