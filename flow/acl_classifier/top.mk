# The top level: the common stage rules, with the top's own hooks and the
# partitions' views among the inputs of every stage.
PARTITION_VIEWS ?= build
TOP_HOOKS = $(wildcard flow/acl_classifier/*.tcl) \
	$(foreach level,field_search xp_cache,$(addprefix $(PARTITION_VIEWS)/$(level)/views/$(level),.lef _ss.lib _ff.lib))
SETTINGS = flow/common/asap7.mk flow/$(1)/config.mk tools/tools.mk $(if $(filter acl_classifier,$(1)),$(TOP_HOOKS))

$(eval $(call level_rules,acl_classifier))

# constraints and taps of the placed top
.PHONY: early-acl_classifier
early-acl_classifier: build/acl_classifier/placed.def
	signoff run signoff/acl_classifier.toml --early $< --out build/signoff/acl_classifier.early


# Flat timing across the levels, both modes at both corners, once every
# level is routed. The scan and SRAM cells of each level are listed so that
# their views are read.
FLAT_LEVELS = {acl_classifier acl_classifier} \
	{field_search u_field_src_addr u_field_dst_addr u_field_src_port u_field_dst_port} {xp_cache u_xp_cache}
FLAT_MACROS = fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_256x32

.PHONY: flat-timing
flat-timing:
	@for level in acl_classifier field_search xp_cache; do \
		test -f $(call results,$$level)/6_final.spef || { echo "$$level is not routed"; exit 1; }; \
	done
	@for mode in func shift; do \
		FLAT_MODE=$$mode FLAT_LEVELS='$(FLAT_LEVELS)' FLAT_MACROS='$(FLAT_MACROS)' FLAT_VT=LVT \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR_EXE) -threads $(THREADS) -exit scripts/flat_timing.tcl > build/acl_classifier/flat_timing_$$mode.log 2>&1 \
		|| { tail -20 build/acl_classifier/flat_timing_$$mode.log; exit 1; }; \
		tail -22 build/acl_classifier/flat_timing_$$mode.log; \
	done
