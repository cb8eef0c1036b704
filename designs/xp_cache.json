{
  "top": "xp_cache",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/xp_cache_valid.sv",
    "rtl/xp_cache_pending.sv",
    "rtl/xp_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acl_classifier_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/sram_64x256.sv",
      "rtl/sram_128x64.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x32.sv",
      "rtl/field_search_root.sv",
      "rtl/field_search_branch.sv",
      "rtl/field_search_command.sv",
      "rtl/field_search.sv",
      "rtl/acl_control_axi.sv",
      "rtl/acl_control_core.sv",
      "rtl/acl_control.sv",
      "rtl/sensor_sequencer.sv",
      "rtl/sensor_ctrl.sv",
      "rtl/acl_reset_tree.sv",
      "rtl/acl_header_stage.sv",
      "rtl/acl_proto_table.sv",
      "rtl/acl_lookup_delay.sv",
      "rtl/acl_slot_buffer.sv",
      "rtl/acl_miss_store.sv",
      "rtl/acl_result_stage.sv",
      "rtl/fallback_engine_match.sv",
      "rtl/fallback_engine.sv",
      "rtl/acl_classifier.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/droop_temp_sensor.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/sensor_stimulus_pkg.sv",
      "tb/acl_ref_pkg.sv",
      "tb/acl_model_pkg.sv",
      "tb/acl_gen_pkg.sv",
      "tb/acl_axi_master.sv",
      "tb/acl_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=merge",
      "+test=races",
      "+test=commit",
      "+test=resets",
      "+test=axi",
      "+test=sensor",
      "+test=overrun",
      "+test=rules",
      "+test=directed"
    ],
    "instance": "dut.u_xp_cache"
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xp_cache/config.mk",
    "sdc": [
      "sdc/xp_cache.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mlps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}