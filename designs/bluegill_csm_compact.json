{
  "top": "bluegill_csm",
  "files": [
    "rtl/csm_pkg.sv",
    "rtl/csm_sram_256x256.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_reset_bypass.sv",
    "rtl/csm_reset_sync.sv",
    "rtl/csm_reset_control.sv",
    "rtl/csm_skid_buffer.sv",
    "rtl/csm_axil_slave.sv",
    "rtl/csm_registers.sv",
    "rtl/csm_point_input.sv",
    "rtl/csm_point_port.sv",
    "rtl/csm_rotator.sv",
    "rtl/csm_grid_loader.sv",
    "rtl/csm_sorted_list.sv",
    "rtl/csm_search.sv",
    "rtl/csm_result_port.sv",
    "rtl/csm_point_feed.sv",
    "rtl/csm_lane.sv",
    "rtl/csm_bank_arbiter.sv",
    "rtl/csm_bank_extract.sv",
    "rtl/csm_return_crossbar.sv",
    "rtl/csm_score.sv",
    "rtl/csm_lookup.sv",
    "rtl/bluegill_csm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csm_tb",
    "files": [
      "tb/csm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=resets",
      "+test=crossings",
      "+test=grid_vs_match",
      "+test=edges",
      "+test=backpressure +seed=1",
      "+test=bank_stress",
      "+test=backpressure +seed=2",
      "+test=resets +seed=2",
      "+test=grid_vs_match +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csm_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bluegill_csm/config.tcl",
    "sdc": [
      "constraints/bluegill_csm_compact.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hosangadi, Fallah and Kastner, Common Subexpression Elimination Involving Multiple Variables for Linear DSP Synthesis, ASAP 2004 (background to the rotator's shared products)"
    ]
  }
}
