rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sram_128x64.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/field_search_root.sv
rtl/field_search_branch.sv
rtl/field_search_command.sv
rtl/field_search.sv
rtl/xp_cache_valid.sv
rtl/xp_cache_pending.sv
rtl/xp_cache.sv
rtl/acl_control_axi.sv
rtl/acl_control_core.sv
rtl/acl_control.sv
rtl/sensor_sequencer.sv
rtl/sensor_ctrl.sv
rtl/acl_reset_tree.sv
rtl/acl_header_stage.sv
rtl/acl_proto_table.sv
rtl/acl_lookup_delay.sv
rtl/acl_slot_buffer.sv
rtl/acl_miss_store.sv
rtl/acl_result_stage.sv
rtl/fallback_engine_match.sv
rtl/fallback_engine.sv
rtl/acl_classifier.sv
