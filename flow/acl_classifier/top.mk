# The top level: the common stage rules, with the top's own hooks and the
# partitions' views among the inputs of every stage.
PARTITION_VIEWS ?= $(GRADE_DIR)
include tools/top.mk
TOP_HOOKS = $(wildcard flow/acl_classifier/*.tcl) tools/top.mk $(wildcard tools/top_*.tcl) \
	$(foreach level,field_search xp_cache,$(addprefix $(PARTITION_VIEWS)/$(level)/views/$(level),.lef _ss.lib _ff.lib))
SETTINGS = flow/common/asap7.mk flow/$(1)/config.mk tools/tools.mk $(GRADE_SETTINGS) $(if $(filter acl_classifier,$(1)),$(TOP_HOOKS))

$(eval $(call level_rules,acl_classifier))

# the partitions' views are built first when they are read from this build
ifeq ($(PARTITION_VIEWS),$(GRADE_DIR))
$(GRADE_DIR)/acl_classifier/stamps/synth.sum: | $(foreach level,field_search xp_cache,views-$(level))
endif

# the floorplan check reads the partitions' and the sensor's abstracts
check-acl_classifier: export FLOORPLAN_LEFS = \
	$(foreach level,field_search xp_cache,$(PARTITION_VIEWS)/$(level)/views/$(level).lef) views/droop_temp_sensor.lef

# constraints and taps of the placed top
.PHONY: early-acl_classifier
early-acl_classifier: $(GRADE_DIR)/acl_classifier/placed.def
	signoff run signoff/acl_classifier$(GRADE_SUFFIX).toml --early $< --out $(GRADE_DIR)/signoff/acl_classifier.early


# Flat timing across the levels, after the three sign-off runs: each
# partition instance as its signed-off netlist and parasitics, both modes,
# setup at SS and hold at SS and FF, and the partitions' port delays against
# the plan's budget table.
FLAT_TIMING = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/flat_timing.py --tool "$(PNR_EXE) -threads $(THREADS) -exit"

.PHONY: flat-timing test-flat-timing
flat-timing:
	@rm -rf build/flat
	$(FLAT_TIMING) --config flow/acl_classifier/flat.json --out build/flat > build/flat.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat.log | tail -60; exit $$status

# the flat step on a small two-level design: passes as given, and reports
# each fault of the cut and mismatch cases
test-flat-timing:
	@rm -rf build/flat_small*
	@$(FLAT_TIMING) --config tests/cases/flat_small/flat.json --out build/flat_small > build/flat_small.log 2>&1 || \
		{ cat build/flat_small.log; echo "the flat step failed the good case"; exit 1; }
	@for case in cut mismatch; do \
		if $(FLAT_TIMING) --config tests/cases/flat_small/flat.json --case tests/cases/flat_small/$$case.json \
			--out build/flat_small_$$case > build/flat_small_$$case.log 2>&1; then \
			echo "the flat step passed the $$case case"; exit 1; fi; \
		grep "^FAULT" build/flat_small_$$case.log | sed "s/^/$$case: /" >> build/flat_small_faults.txt; \
	done
	@missing=$$(grep -v -x -F -f build/flat_small_faults.txt tests/cases/flat_small/expected.txt); \
		if [ -n "$$missing" ]; then echo "not reported:"; echo "$$missing"; exit 1; fi
	@echo "flat timing: the good case passes; $$(wc -l < build/flat_small_faults.txt) faults reported on the cut and mismatch cases"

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
