{
  "top": "sequencer",
  "files": [
    "rtl/seq_pkg.sv",
    "rtl/seq_reset_sync.sv",
    "rtl/seq_sync.sv",
    "rtl/seq_clock_gate.sv",
    "rtl/seq_sram_256x64.sv",
    "rtl/seq_sram_64x28.sv",
    "rtl/seq_time_dist.sv",
    "rtl/seq_ingress_port.sv",
    "rtl/seq_payload_bank.sv",
    "rtl/seq_meta_store.sv",
    "rtl/seq_sorter_cell.sv",
    "rtl/seq_sorter.sv",
    "rtl/seq_insert_arbiter.sv",
    "rtl/seq_session_table.sv",
    "rtl/seq_scheduler.sv",
    "rtl/seq_read_path.sv",
    "rtl/seq_egress.sv",
    "rtl/seq_ring_node.sv",
    "rtl/seq_ring_cdc.sv",
    "rtl/seq_csr.sv",
    "rtl/sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sequencer_tb",
    "files": ["tb/seq_ref_model.sv", "tb/sequencer_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_session",
      "+test=latency+stamp_gaps+drop_precedence+saturated_order+cap_alignment+gap_boundary",
      "+test=burst+drain_stream",
      "+test=mix",
      "+test=ageing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring",
      "+test=core_clock",
      "+test=slots_and_grants",
      "+test=alert_seen"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/seq_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sequencer_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_message", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
