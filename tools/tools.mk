# commands
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

SYNTH_THREADS := 4
PNR_THREADS := 3
EQCHECK_THREADS := 3
EQCHECK_WALL := 3600

# synthesis
SYNTH_STAGES := $(BUILD)/1_synth_stages

$(BUILD)/1_synth.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(DESIGN_JSON) | $(BUILD)/logs
	rm -rf $(SYNTH_STAGES)
	$(SYNTH) tools/synth.tcl top=$(TOP) sdc=$(FUNC_SDC) netlist=$@.tmp stages=$(SYNTH_STAGES) \
	    reports=$(BUILD)/reports $(addprefix lib=,$(SYNTH_LIBS)) $(RTL_FILES) \
	    > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(BUILD)/logs/1_synth.log || true
	mv $@.tmp $@
	cp $(FUNC_SDC) $(BUILD)/1_synth.sdc
	$(PYTHON) scripts/cell_report.py --netlist $@ --lib $(SYNTH_LIBS) > $(BUILD)/reports/synth_units.txt \
	    || { cat $(BUILD)/reports/synth_units.txt; exit 1; }
	cat $(BUILD)/reports/synth_units.txt

# equivalence
# the synthesized netlist against the RTL, then the placed one, whose scan is held off and whose scan outputs are not compared
EQCHECK_RUN = $(PYTHON) tools/eqcheck_run.py --synth $(SYNTH) --eqcheck $(EQCHECK) --top $(TOP) \
    --rtl $(RTL_FILES) --lib $(SYNTH_LIBS) $(LAYOUT_EXTRA_LIBS) --clock $(CLOCKS) --hints $(SYNTH_STAGES) \
    --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL)

eqcheck-synth: $(BUILD)/1_synth.v
	$(EQCHECK_RUN) --work $(BUILD)/eqcheck/synth --netlist $<

eqcheck-place: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	$(EQCHECK_RUN) --work $(BUILD)/eqcheck/place --netlist $< \
	    --hold scan_en=0 --remove-port scan_out --ignore-cell $(PHYSICAL_CELLS)

# views of a saved stage, for the checks that read DEF and Verilog
$(BUILD)/%.def: $(BUILD)/%.odb | $(BUILD)/logs
	STAGE_DB=$< STAGE_DEF=$@ $(PNR) -no_splash -exit scripts/export_stage.tcl > $(BUILD)/logs/$*_def.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$*_def.log; exit 1; }

$(BUILD)/%.v: $(BUILD)/%.odb | $(BUILD)/logs
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR) -no_splash -exit scripts/export_stage.tcl > $(BUILD)/logs/$*_netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$*_netlist.log; exit 1; }

.PHONY: eqcheck-synth eqcheck-place

# a netlist with one gate changed must fail the proof
eqcheck-fault: $(BUILD)/1_synth.v
	mkdir -p $(BUILD)/eqcheck
	sed '0,/ NAND2x1_ASAP7_75t_L /s// NOR2x1_ASAP7_75t_L /' $< > $(BUILD)/eqcheck/fault.v
	! cmp -s $< $(BUILD)/eqcheck/fault.v
	$(EQCHECK_RUN) --work $(BUILD)/eqcheck/fault --netlist $(BUILD)/eqcheck/fault.v; test $$? -eq 1

.PHONY: eqcheck-fault
