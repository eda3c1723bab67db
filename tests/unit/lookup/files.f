rtl/csm_pkg.sv
rtl/csm_clock_gate.sv
rtl/csm_sram_256x256.sv
sim/fakeram7_256x256.sv
sim/icg_models.sv
rtl/csm_point_feed.sv
rtl/csm_lane.sv
rtl/csm_bank_arbiter.sv
rtl/csm_bank_extract.sv
rtl/csm_return_crossbar.sv
rtl/csm_score.sv
rtl/csm_lookup.sv
tests/unit/lookup/csm_lookup_tb.sv
