{
  "generated": "by scripts/gen_designs.py; do not edit",
  "top": "rsq_top",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/rsq_assertion_enable.sv",
    "rtl/rsq_clock_gate.sv",
    "rtl/rsq_clock_mux.sv",
    "rtl/rsq_sync.sv",
    "rtl/rsq_window_ram.sv",
    "rtl/rsq_bank.sv",
    "rtl/rsq_bank_combine.sv",
    "rtl/rsq_bank_gated_register.sv",
    "rtl/rsq_bank_window.sv",
    "rtl/rsq_tag_ram.sv",
    "rtl/rsq_secded_decode.sv",
    "rtl/rsq_secded_encode.sv",
    "rtl/rsq_probe.sv",
    "rtl/rsq_probe_ack_queue.sv",
    "rtl/rsq_probe_forward.sv",
    "rtl/rsq_probe_hit_select.sv",
    "rtl/rsq_probe_input_buffer.sv",
    "rtl/rsq_probe_lookup.sv",
    "rtl/rsq_probe_output.sv",
    "rtl/rsq_probe_tag_store.sv",
    "rtl/rsq_probe_update.sv",
    "rtl/rsq_probe_wait_queue.sv",
    "rtl/rsq_axi_slave.sv",
    "rtl/rsq_clock_reset.sv",
    "rtl/rsq_credit_return.sv",
    "rtl/rsq_event_counter.sv",
    "rtl/rsq_ingress.sv",
    "rtl/rsq_register_file.sv",
    "rtl/rsq_release_arbiter.sv",
    "rtl/rsq_release_or.sv",
    "rtl/rsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rsq_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/rsq_tb_random.sv",
      "tb/rsq_tb_store.sv",
      "tb/rsq_tb_pins.sv",
      "tb/rsq_ref_model.sv",
      "tb/rsq_tb_link.sv",
      "tb/rsq_tb_l2.sv",
      "tb/rsq_tb_ready.sv",
      "tb/rsq_tb_axi.sv",
      "tb/rsq_tb_env.sv",
      "tb/rsq_tb_traffic_tests.sv",
      "tb/rsq_tb_model_cases.sv",
      "tb/rsq_tb_update_tests.sv",
      "tb/rsq_tb_control_tests.sv",
      "tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bursts",
      "+test=updates",
      "+test=backpressure",
      "+test=sequence_errors",
      "+test=ecc",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_joint"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "rsq_bank",
    "rsq_probe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_top.tcl",
    "sdc": [
      "constraints/rsq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ]
}
