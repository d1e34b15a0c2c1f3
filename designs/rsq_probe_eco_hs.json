{
  "generated": "by scripts/gen_designs.py; do not edit",
  "top": "rsq_probe",
  "files": [
    "build/eco/src/rtl/rsq_pkg.sv",
    "build/eco/src/rtl/rsq_assertion_enable.sv",
    "build/eco/src/rtl/rsq_clock_gate.sv",
    "build/eco/src/rtl/rsq_clock_mux.sv",
    "build/eco/src/rtl/rsq_sync.sv",
    "build/eco/src/rtl/rsq_tag_ram.sv",
    "build/eco/src/rtl/rsq_secded_decode.sv",
    "build/eco/src/rtl/rsq_secded_encode.sv",
    "build/eco/src/rtl/rsq_probe.sv",
    "build/eco/src/rtl/rsq_probe_ack_queue.sv",
    "build/eco/src/rtl/rsq_probe_forward.sv",
    "build/eco/src/rtl/rsq_probe_hit_select.sv",
    "build/eco/src/rtl/rsq_probe_input_buffer.sv",
    "build/eco/src/rtl/rsq_probe_lookup.sv",
    "build/eco/src/rtl/rsq_probe_output.sv",
    "build/eco/src/rtl/rsq_probe_tag_store.sv",
    "build/eco/src/rtl/rsq_probe_update.sv",
    "build/eco/src/rtl/rsq_probe_wait_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsq_tb",
    "files": [
      "build/eco/src/rtl/rsq_pkg.sv",
      "build/eco/src/rtl/rsq_assertion_enable.sv",
      "build/eco/src/rtl/rsq_clock_gate.sv",
      "build/eco/src/rtl/rsq_clock_mux.sv",
      "build/eco/src/rtl/rsq_sync.sv",
      "build/eco/src/rtl/rsq_window_ram.sv",
      "build/eco/src/rtl/rsq_bank.sv",
      "build/eco/src/rtl/rsq_bank_combine.sv",
      "build/eco/src/rtl/rsq_bank_gated_register.sv",
      "build/eco/src/rtl/rsq_bank_window.sv",
      "build/eco/src/rtl/rsq_axi_slave.sv",
      "build/eco/src/rtl/rsq_clock_reset.sv",
      "build/eco/src/rtl/rsq_credit_return.sv",
      "build/eco/src/rtl/rsq_event_counter.sv",
      "build/eco/src/rtl/rsq_ingress.sv",
      "build/eco/src/rtl/rsq_register_file.sv",
      "build/eco/src/rtl/rsq_release_arbiter.sv",
      "build/eco/src/rtl/rsq_release_or.sv",
      "build/eco/src/rtl/rsq_top.sv",
      "build/eco/src/tb/models/fakeregfile_128x64.sv",
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/rsq_tb_random.sv",
      "build/eco/src/tb/rsq_tb_store.sv",
      "build/eco/src/tb/rsq_tb_pins.sv",
      "build/eco/src/tb/rsq_ref_model.sv",
      "build/eco/src/tb/rsq_tb_link.sv",
      "build/eco/src/tb/rsq_tb_l2.sv",
      "build/eco/src/tb/rsq_tb_ready.sv",
      "build/eco/src/tb/rsq_tb_axi.sv",
      "build/eco/src/tb/rsq_tb_env.sv",
      "build/eco/src/tb/rsq_tb_traffic_tests.sv",
      "build/eco/src/tb/rsq_tb_model_cases.sv",
      "build/eco/src/tb/rsq_tb_update_tests.sv",
      "build/eco/src/tb/rsq_tb_control_tests.sv",
      "build/eco/src/tb/rsq_tb_eco_tests.sv",
      "build/eco/src/tb/rsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bursts",
      "+test=backpressure",
      "+test=sequence_errors",
      "+test=ecc",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_joint",
      "+test=eco"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_probe"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/rsq_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_probe.tcl",
    "sdc": [
      "constraints/rsq_probe.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
