# The top level: the common stage rules, with the top's own hooks and the
# partitions' views among the inputs of every stage.
PARTITION_VIEWS ?= build
include tools/top.mk
TOP_HOOKS = $(wildcard flow/acl_classifier/*.tcl) tools/top.mk $(wildcard tools/top_*.tcl) \
	$(foreach level,field_search xp_cache,$(addprefix $(PARTITION_VIEWS)/$(level)/views/$(level),.lef _ss.lib _ff.lib))
SETTINGS = flow/common/asap7.mk flow/$(1)/config.mk tools/tools.mk $(if $(filter acl_classifier,$(1)),$(TOP_HOOKS))

$(eval $(call level_rules,acl_classifier))

# the partitions' views are built first when they are read from this build
ifeq ($(PARTITION_VIEWS),build)
build/acl_classifier/stamps/synth.sum: | $(foreach level,field_search xp_cache,views-$(level))
endif

# the floorplan check reads the partitions' and the sensor's abstracts
check-acl_classifier: export FLOORPLAN_LEFS = \
	$(foreach level,field_search xp_cache,$(PARTITION_VIEWS)/$(level)/views/$(level).lef) views/droop_temp_sensor.lef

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

# The floorplan check on a top with known faults, each of which it must
# report. The partition mirrored about the x axis is not one of them.
.PHONY: test-floorplan-check-top
test-floorplan-check-top:
	@mkdir -p build
	@if $(PYTHON) scripts/check_floorplan.py --config tests/cases/floorplan_top_bad/config.mk \
		--limits signoff/acl_classifier.limits.toml --def tests/cases/floorplan_top_bad/placed.def \
		--netlist tests/cases/floorplan_top_bad/netlist.v --lef tests/cases/floorplan_top_bad/blocks.lef \
		> build/floorplan_top_bad.log; then echo "the check passed a faulty top"; exit 1; fi
	@missing=$$(grep -v -x -F -f build/floorplan_top_bad.log tests/cases/floorplan_top_bad/expected.txt); \
		if [ -n "$$missing" ]; then echo "not reported:"; echo "$$missing"; exit 1; fi
	@if grep -q "u_part_0" build/floorplan_top_bad.log; then echo "the mirrored partition was reported"; exit 1; fi
	@echo "floorplan check: $$(grep -c '^FAULT' build/floorplan_top_bad.log) faults reported on tests/cases/floorplan_top_bad"

ci-flow: test-floorplan-check-top
