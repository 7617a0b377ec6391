{
  "top": "frag_resolver",
  "files": ["rtl/sram_256x128.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
            "rtl/sram_bank.sv", "rtl/lane_input.sv", "rtl/ctx_table.sv", "rtl/aligner.sv", "rtl/granule_map.sv", "rtl/own_unit.sv",
            "rtl/merge.sv", "rtl/trie_walker.sv", "rtl/readout.sv", "rtl/frag_lane.sv",
            "rtl/ingress_slice.sv", "rtl/dispatcher.sv", "rtl/ingress_spine.sv", "rtl/egress_arbiter.sv",
            "rtl/egress_merge.sv", "rtl/cdc_handshake.sv", "rtl/apb_regs.sv", "rtl/clk_control.sv",
            "rtl/event_counters.sv", "rtl/frag_resolver.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "frag_resolver_tb", "files": ["tb/frag_resolver_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 30,
            "plusargs": ["+test=workload", "+test=fragmented", "+test=lane_order", "+test=apb", "+test=resets", "+test=backpressure",
                         "+test=hash_collision", "+test=policies", "+test=limits",
                         "+test=ingress_release", "+test=partial_granules",
                         "+test=partial"]},
  "spec": "doc/plan.rst",
  "model": "model/frag_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "frag_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/frag_resolver.mk", "sdc": ["constraints/frag_resolver_func.sdc"]},
  "goal": {"figure": "ingress_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
