# leakage of each routed level at SS and TT, with the RVT libraries loaded
# beside the LVT ones, and the sign-off's power broken down
POWER_DIR = build/power
POWER_CORNERS = ss tt
POWER_LEVELS += field_search xp_cache acl_classifier_eco1

# routed database and flow of each level
POWER_RESULTS.field_search = $(call results,field_search)
POWER_RESULTS.xp_cache = $(call results,xp_cache)
POWER_RESULTS.acl_classifier_eco1 = $(ECO1_RESULTS)
POWER_FLOW.field_search = $(call flow,field_search)
POWER_FLOW.xp_cache = $(call flow,xp_cache)
POWER_FLOW.acl_classifier_eco1 = $(call eco1_flow)

# The top's TT libraries lack the partition and sensor views, which its SS
# list holds, so they are given here.
POWER_BLOCKS.acl_classifier_eco1 = field_search xp_cache
POWER_TT_BLOCK_LIBS.acl_classifier_eco1 = $(foreach level,$(POWER_BLOCKS.acl_classifier_eco1),\
	$(CURDIR)/build/$(level)/views/$(level)_tt.lib) $(CURDIR)/views/droop_temp_sensor_tt.lib

# sign-off folders whose power/instances.tsv is broken down
POWER_SIGNOFF_LEVELS += field_search xp_cache acl_classifier_eco1
POWER_SIGNOFF.field_search = build/signoff/field_search
POWER_SIGNOFF.xp_cache = build/signoff/xp_cache
POWER_SIGNOFF.acl_classifier_eco1 = build/signoff/acl_classifier_eco1

# a top's sign-off counts each partition with the power of its own run
POWER_BLOCK_REPORTS.acl_classifier_eco1 = field_search=$(POWER_SIGNOFF.field_search)/report.json \
	xp_cache=$(POWER_SIGNOFF.xp_cache)/report.json
power_limits = signoff/$(1).limits.toml

# release 1.2: the ECO'd levels, and the own-cell leakage they save
POWER_LEVELS += field_search_eco2 xp_cache_eco2 acl_classifier_eco2
POWER_RESULTS.field_search_eco2 = $(call eco2_results,field_search)
POWER_RESULTS.xp_cache_eco2 = $(call eco2_results,xp_cache)
POWER_RESULTS.acl_classifier_eco2 = $(ECO2_TOP_RESULTS)
POWER_FLOW.field_search_eco2 = $(call eco2_flow,field_search)
POWER_FLOW.xp_cache_eco2 = $(call eco2_flow,xp_cache)
POWER_FLOW.acl_classifier_eco2 = $(eco2_top_flow)
POWER_BLOCKS.acl_classifier_eco2 = field_search xp_cache
POWER_TT_BLOCK_LIBS.acl_classifier_eco2 = $(foreach level,$(POWER_BLOCKS.acl_classifier_eco2),\
	$(CURDIR)/$(ECO2_DIR)/$(level)/views/$(level)_tt.lib) $(CURDIR)/views/droop_temp_sensor_tt.lib

POWER_SIGNOFF_LEVELS += field_search_eco2 xp_cache_eco2 acl_classifier_eco2
POWER_SIGNOFF.field_search_eco2 = build/signoff/field_search_eco2
POWER_SIGNOFF.xp_cache_eco2 = build/signoff/xp_cache_eco2
POWER_SIGNOFF.acl_classifier_eco2 = build/signoff/acl_classifier_eco2
POWER_BLOCK_REPORTS.acl_classifier_eco2 = field_search=$(POWER_SIGNOFF.field_search_eco2)/report.json \
	xp_cache=$(POWER_SIGNOFF.xp_cache_eco2)/report.json

# release 1.3: the levels with their spares
POWER_LEVELS += field_search_eco3 xp_cache_eco3 acl_classifier_eco3
POWER_RESULTS.field_search_eco3 = $(call eco3_results,field_search)
POWER_RESULTS.xp_cache_eco3 = $(call eco3_results,xp_cache)
POWER_RESULTS.acl_classifier_eco3 = $(call eco3_results,acl_classifier)
POWER_FLOW.field_search_eco3 = $(call eco3_flow,field_search)
POWER_FLOW.xp_cache_eco3 = $(call eco3_flow,xp_cache)
POWER_FLOW.acl_classifier_eco3 = $(eco3_top_flow)
POWER_BLOCKS.acl_classifier_eco3 = field_search xp_cache
POWER_TT_BLOCK_LIBS.acl_classifier_eco3 = $(foreach level,$(POWER_BLOCKS.acl_classifier_eco3),\
	$(CURDIR)/$(ECO3_DIR)/$(level)/views/$(level)_tt.lib) $(CURDIR)/views/droop_temp_sensor_tt.lib

POWER_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
power_partitions = $(foreach cell,$(POWER_BLOCKS.$(1)),--partition $(cell))

.PHONY: power-breakdown $(addprefix leakage-,$(POWER_LEVELS)) $(addprefix power-signoff-,$(POWER_SIGNOFF_LEVELS))
power-breakdown: $(addprefix power-signoff-,$(POWER_SIGNOFF_LEVELS))

# These read the routed databases as they are and never build them. The
# constraints lose set_driving_cell, which names an SS library.
$(addprefix leakage-,$(POWER_LEVELS)): leakage-%:
	@mkdir -p $(POWER_DIR)/$*
	@test -f $(POWER_RESULTS.$*)/6_final.odb || { echo "$*: no routed database in $(POWER_RESULTS.$*)"; exit 1; }
	@sed '/^set_driving_cell/d' $(POWER_RESULTS.$*)/6_final.sdc > $(POWER_DIR)/$*/leakage.sdc
	@for corner in $(POWER_CORNERS); do \
		echo "$*: leakage at $$corner"; \
		$(POWER_FLOW.$*) ASAP7_USE_VT='LVT RVT' LEAKAGE_CORNER=$$corner \
			LEAKAGE_ODB=$(CURDIR)/$(POWER_RESULTS.$*)/6_final.odb \
			LEAKAGE_SDC=$(CURDIR)/$(POWER_DIR)/$*/leakage.sdc \
			LEAKAGE_SPEF=$(CURDIR)/$(POWER_RESULTS.$*)/6_final.spef \
			LEAKAGE_TT_BLOCK_LIBS='$(strip $(POWER_TT_BLOCK_LIBS.$*))' \
			LEAKAGE_TSV=$(CURDIR)/$(POWER_DIR)/$*/leakage_$$corner.tsv \
			RUN_SCRIPT=$(CURDIR)/flow/common/leakage.tcl RUN_LOG_NAME_STEM=leakage_$$corner run \
			> $(POWER_DIR)/$*/leakage_$$corner.log 2>&1 || { tail -20 $(POWER_DIR)/$*/leakage_$$corner.log; exit 1; }; \
		grep -h "FLW-1011" $(POWER_DIR)/$*/leakage_$$corner.log; \
	done
	$(PYTHON) scripts/power_breakdown.py leakage --level $* $(call power_partitions,$*) \
		$(foreach corner,$(POWER_CORNERS),--tsv $(corner)=$(POWER_DIR)/$*/leakage_$(corner).tsv) \
		--rst $(POWER_DIR)/$*/leakage.rst --json $(POWER_DIR)/$*/leakage.json

# the sign-off's classes come from the TT leakage table of the same layout
$(addprefix power-signoff-,$(POWER_SIGNOFF_LEVELS)): power-signoff-%: leakage-%
	@test -f $(POWER_SIGNOFF.$*)/power/instances.tsv || { echo "$*: no $(POWER_SIGNOFF.$*)/power/instances.tsv"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py signoff --level $* $(call power_partitions,$*) \
		--report $(POWER_SIGNOFF.$*)/report.json --instances $(POWER_SIGNOFF.$*)/power/instances.tsv \
		--classes $(POWER_DIR)/$*/leakage_tt.tsv --netlist $(POWER_RESULTS.$*)/6_final.v \
		$(foreach lef,$(POWER_LEFS),--lef $(lef)) \
		--limits $(call power_limits,$*) $(foreach report,$(POWER_BLOCK_REPORTS.$*),--partition-report $(report)) \
		--rst $(POWER_DIR)/$*/signoff.rst --json $(POWER_DIR)/$*/signoff.json

# The reduction check must fail on a layout compared with itself and pass
# on the same cells with three of the eight own cells swapped to RVT.
.PHONY: test-power-compare
test-power-compare:
	@mkdir -p $(POWER_DIR)/test
	@for case in before after; do \
		$(PYTHON) scripts/power_breakdown.py leakage --level $$case --tsv tt=tests/cases/power_compare/$$case.tsv \
			--json $(POWER_DIR)/test/$$case.json > /dev/null || exit 1; \
	done
	@if $(PYTHON) scripts/power_breakdown.py compare $(POWER_DIR)/test/before.json $(POWER_DIR)/test/before.json \
		--min-reduction 5 > $(POWER_DIR)/test/same.log; then \
		echo "the reduction check passed a layout compared with itself"; exit 1; fi
	@grep -q "^FAIL reduction below 5.0%: TT 0.0%" $(POWER_DIR)/test/same.log || \
		{ cat $(POWER_DIR)/test/same.log; echo "the reduction check did not report the missed reduction"; exit 1; }
	@$(PYTHON) scripts/power_breakdown.py compare $(POWER_DIR)/test/before.json $(POWER_DIR)/test/after.json \
		--min-reduction 5 > $(POWER_DIR)/test/swapped.log || \
		{ cat $(POWER_DIR)/test/swapped.log; echo "the reduction check failed the swapped cells"; exit 1; }
	@echo "power compare: tests/cases/power_compare fails against itself and passes after the swap"

# release 1.2 saves at least this share of each level's own-cell leakage
ECO2_LEAKAGE_REDUCTION = 40
ECO2_LEAKAGE_PAIRS = field_search:field_search_eco2 xp_cache:xp_cache_eco2 acl_classifier_eco1:acl_classifier_eco2

.PHONY: check-leakage-eco2
check-leakage-eco2: $(addprefix leakage-,$(subst :, ,$(ECO2_LEAKAGE_PAIRS)))
	@status=0; for pair in $(ECO2_LEAKAGE_PAIRS); do \
		before=$${pair%%:*}; after=$${pair##*:}; echo "$$before to $$after:"; \
		$(PYTHON) scripts/power_breakdown.py compare $(POWER_DIR)/$$before/leakage.json $(POWER_DIR)/$$after/leakage.json \
			--min-reduction $(ECO2_LEAKAGE_REDUCTION) || status=1; \
	done; exit $$status

# the spares' leakage against the plan and the 1.2 own-cell leakage
.PHONY: spare-leakage
spare-leakage: $(foreach level,$(ECO3_LEVELS),leakage-$(level)_eco3 leakage-$(if $(filter acl_classifier,$(level)),acl_classifier,$(level))_eco2)
	$(PYTHON) scripts/spare_leakage.py $(foreach level,$(ECO3_LEVELS),--level \
		$(level)=$(POWER_DIR)/$(level)_eco3,$(ECO3_DIR)/$(level)/eco/plan.json,$(POWER_DIR)/$(level)_eco2/leakage.json) \
		--rst $(POWER_DIR)/spare_leakage.rst
