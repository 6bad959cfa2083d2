{
  "top": "gardiner_rsf",
  "files": [
    "rtl/rsf_pkg.sv",
    "rtl/rsf_secded_pkg.sv",
    "rtl/gardiner_rsf.sv",
    "rtl/rsf_arbiter.sv",
    "rtl/rsf_bank.sv",
    "rtl/rsf_bank_decision.sv",
    "rtl/rsf_bank_input_queue.sv",
    "rtl/rsf_bank_way.sv",
    "rtl/rsf_clock_gate.sv",
    "rtl/rsf_core_regs.sv",
    "rtl/rsf_egress.sv",
    "rtl/rsf_egress_channel.sv",
    "rtl/rsf_evict_engine.sv",
    "rtl/rsf_ingress.sv",
    "rtl/rsf_output_queue.sv",
    "rtl/rsf_plru.sv",
    "rtl/rsf_regs.sv",
    "rtl/rsf_reset_sync.sv",
    "rtl/rsf_secded_entry_decoder.sv",
    "rtl/rsf_secded_entry_encoder.sv",
    "rtl/rsf_secded_repl_decoder.sv",
    "rtl/rsf_secded_repl_encoder.sv",
    "rtl/rsf_sram_entry.sv",
    "rtl/rsf_sram_repl.sv",
    "rtl/rsf_steering.sv",
    "rtl/rsf_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsf_tb",
    "files": [
      "tb/rsf_ref_model.sv",
      "tb/rsf_agents.sv",
      "tb/rsf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=eviction",
      "+test=enables",
      "+test=credits",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ecc",
      "+test=random +verilator+rand+reset+2 +verilator+seed+11 +seed=5",
      "+test=cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "timescale": "1ns/1ps",
  "spec": "doc/specification.rst",
  "model": "tb/rsf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gardiner_rsf_func.sdc",
      "constraints/gardiner_rsf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
