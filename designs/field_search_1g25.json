{
  "top": "field_search",
  "files": [
    "build/acl_classifier_eco5/src/rtl/clock_gate.sv",
    "build/acl_classifier_eco5/src/rtl/sram_64x256.sv",
    "build/acl_classifier_eco5/src/rtl/sram_128x64.sv",
    "build/acl_classifier_eco5/src/rtl/field_search_root.sv",
    "build/acl_classifier_eco5/src/rtl/field_search_branch.sv",
    "build/acl_classifier_eco5/src/rtl/field_search_command.sv",
    "build/acl_classifier_eco5/src/rtl/field_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/acl_classifier_eco5/src/rtl/sram_256x64.sv",
      "build/acl_classifier_eco5/src/rtl/sram_256x128.sv",
      "build/acl_classifier_eco5/src/rtl/sram_256x32.sv",
      "build/acl_classifier_eco5/src/rtl/xp_cache_valid.sv",
      "build/acl_classifier_eco5/src/rtl/xp_cache_pending.sv",
      "build/acl_classifier_eco5/src/rtl/xp_cache.sv",
      "build/acl_classifier_eco5/src/rtl/acl_control_axi.sv",
      "build/acl_classifier_eco5/src/rtl/acl_control_core.sv",
      "build/acl_classifier_eco5/src/rtl/acl_control.sv",
      "build/acl_classifier_eco5/src/rtl/sensor_sequencer.sv",
      "build/acl_classifier_eco5/src/rtl/sensor_ctrl.sv",
      "build/acl_classifier_eco5/src/rtl/acl_reset_tree.sv",
      "build/acl_classifier_eco5/src/rtl/acl_header_stage.sv",
      "build/acl_classifier_eco5/src/rtl/acl_proto_table.sv",
      "build/acl_classifier_eco5/src/rtl/acl_lookup_delay.sv",
      "build/acl_classifier_eco5/src/rtl/acl_slot_buffer.sv",
      "build/acl_classifier_eco5/src/rtl/acl_miss_store.sv",
      "build/acl_classifier_eco5/src/rtl/acl_result_stage.sv",
      "build/acl_classifier_eco5/src/rtl/fallback_engine_match.sv",
      "build/acl_classifier_eco5/src/rtl/fallback_engine.sv",
      "build/acl_classifier_eco5/src/rtl/acl_classifier.sv",
      "build/acl_classifier_eco5/src/tb/models/fakeram7_64x256.sv",
      "build/acl_classifier_eco5/src/tb/models/fakeram7_128x64.sv",
      "build/acl_classifier_eco5/src/tb/models/fakeram_256x64.sv",
      "build/acl_classifier_eco5/src/tb/models/fakeram_256x128.sv",
      "build/acl_classifier_eco5/src/tb/models/fakeram7_256x32.sv",
      "build/acl_classifier_eco5/src/tb/models/droop_temp_sensor.sv",
      "build/acl_classifier_eco5/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/acl_classifier_eco5/src/tb/sensor_stimulus_pkg.sv",
      "build/acl_classifier_eco5/src/tb/acl_ref_pkg.sv",
      "build/acl_classifier_eco5/src/tb/acl_model_pkg.sv",
      "build/acl_classifier_eco5/src/tb/acl_gen_pkg.sv",
      "build/acl_classifier_eco5/src/tb/acl_axi_master.sv",
      "build/acl_classifier_eco5/src/tb/acl_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.80",
      "+test=random +seed=3 +period_ns=0.80",
      "+test=random +seed=4 +period_ns=0.80",
      "+test=merge +period_ns=0.80",
      "+test=races +period_ns=0.80",
      "+test=commit +period_ns=0.80",
      "+test=resets +period_ns=0.80",
      "+test=axi +period_ns=0.80",
      "+test=sensor +period_ns=0.80",
      "+test=overrun +period_ns=0.80",
      "+test=rules +period_ns=0.80",
      "+test=directed +period_ns=0.80"
    ],
    "instance": "dut.u_field_src_addr"
  },
  "spec": "doc/interface.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/field_search/config.mk",
    "sdc": [
      "sdc/field_search_1g25.sdc"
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
