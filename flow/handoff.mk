# The hand-off folder, collected after make signoff from the signed-off
# builds and runs, then each read-back and the collector shown to fail on
# their bad cases. It is rebuilt whole each time, and left out when any
# input is missing, has changed since its sign-off run, or any verdict is
# not PASS.
#
# Only releases that carry the rule write mend of 1.4.1 are handed off:
# 1.5, the 1.25 GHz grade, the default, and 1.4.1, the 1.19 GHz grade.
# Releases 1.0 to 1.4 lose a rule write answered OKAY at a core reset. They
# are kept to rebuild the chain of layouts that 1.4.1 is made on, and the
# hand-off stops on them. Each release has its own views, checks and
# collection folders, so both sets can be kept.
HANDOFF_RELEASE ?= 1.5
HANDOFF_RELEASES = 1.4.1 1.5
HANDOFF_WITHOUT_MEND = 1.0 1.1 1.2 1.3 1.4

# The flow settings of the 1.3 partitions, which the 1.4.1 top is timed
# and modelled with (its hand-off is defined with its ECO).
HANDOFF_FLOW_VARIABLES.1.3 = ASAP7_USE_VT='LVT RVT' PARTITION_VIEWS=$(CURDIR)/$(ECO3_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO3_PARTITIONS),$(CURDIR)/$(ECO3_DIR)/$(level)/final/$(level).gds)'

# Release 1.4.1 adds no spare: its three levels keep the spare clusters of
# 1.3, whose plans hold their reach.
HANDOFF_SPARE_PLAN.1.4.1 = $(ECO3_DIR)/$(1)/eco/plan.json

HANDOFF_TOP_RUN = $(HANDOFF_TOP_RUN.$(HANDOFF_RELEASE))
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_RESULTS.$(HANDOFF_RELEASE))
HANDOFF_FLAT = $(HANDOFF_FLAT.$(HANDOFF_RELEASE))
HANDOFF_FLAT_TARGET = $(HANDOFF_FLAT_TARGET.$(HANDOFF_RELEASE))
HANDOFF_TOP_BUILD = $(or $(HANDOFF_TOP_BUILD.$(HANDOFF_RELEASE)),build/$(HANDOFF_TOP_RUN))
HANDOFF_PARTITION_SUFFIX = $(HANDOFF_PARTITION_SUFFIX.$(HANDOFF_RELEASE))
HANDOFF_PARTITION_BUILDS = $(or $(HANDOFF_PARTITION_BUILDS.$(HANDOFF_RELEASE)),build)
HANDOFF_FLOW_VARIABLES = $(HANDOFF_FLOW_VARIABLES.$(HANDOFF_RELEASE))
HANDOFF_SPARES = $(HANDOFF_SPARES.$(HANDOFF_RELEASE))
HANDOFF_REGISTERS = $(HANDOFF_REGISTERS.$(HANDOFF_RELEASE))
HANDOFF_SPARES_USED = $(HANDOFF_SPARES_USED.$(HANDOFF_RELEASE))
HANDOFF_SPARES_CLOCKED = $(HANDOFF_SPARES_CLOCKED.$(HANDOFF_RELEASE))
HANDOFF_SPARE_COVERAGE_ARGS = $(HANDOFF_SPARE_COVERAGE_ARGS.$(HANDOFF_RELEASE))
HANDOFF_BUDGETS = $(HANDOFF_BUDGETS.$(HANDOFF_RELEASE))
HANDOFF_VIEWS_TARGET = $(HANDOFF_VIEWS_TARGET.$(HANDOFF_RELEASE))

# Values that differ by level. A release that builds its levels with other
# flow settings, reads other constraints or keeps its spare plan elsewhere
# gives them as functions of the level; the others take the defaults.
handoff_config = $(or $(HANDOFF_CONFIG.$(HANDOFF_RELEASE)),DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk)
handoff_sdc_name = $(or $(HANDOFF_SDC_NAME.$(HANDOFF_RELEASE)),$(1))
handoff_sdc_inputs = $(HANDOFF_SDC_INPUTS.$(HANDOFF_RELEASE))
ifneq ($(filter handoff% test-handoff%,$(MAKECMDGOALS)),)
ifneq ($(filter $(HANDOFF_RELEASE),$(HANDOFF_WITHOUT_MEND)),)
$(error hand-off: release $(HANDOFF_RELEASE) loses a rule write answered OKAY at a core reset and is not for integration; hand off one of $(HANDOFF_RELEASES))
endif
ifeq ($(filter $(HANDOFF_RELEASE),$(HANDOFF_RELEASES)),)
$(error hand-off: no release $(HANDOFF_RELEASE); hand off one of $(HANDOFF_RELEASES))
endif
endif

HANDOFF_COLLECT_OUT = build/handoff/$(HANDOFF_RELEASE)
HANDOFF_COLLECT_WORK = build/handoff_work/$(HANDOFF_RELEASE)
HANDOFF_COLLECT_INPUTS = --release $(HANDOFF_RELEASE) --signoff build/signoff --top-run $(HANDOFF_TOP_RUN) \
	--top-build $(HANDOFF_TOP_BUILD) --partition-suffix "$(HANDOFF_PARTITION_SUFFIX)" \
	--partition-builds $(HANDOFF_PARTITION_BUILDS) \
	--flat $(HANDOFF_FLAT) --flat-log $(HANDOFF_FLAT).log --flat-target "make $(HANDOFF_FLAT_TARGET)" \
	--views $(HANDOFF_DIR) --view-checks $(HANDOFF_WORK)/checks $(if $(HANDOFF_SPARES),--spares $(HANDOFF_SPARE_DIR)) \
	$(if $(HANDOFF_REGISTERS),--registers $(HANDOFF_REGISTER_DIR)) \
	$(foreach budget,$(HANDOFF_BUDGETS),--budgets $(budget)) \
	$(if $(HANDOFF_VIEWS_TARGET),--partition-views-target "$(HANDOFF_VIEWS_TARGET)")
HANDOFF_COLLECT = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_collect.py

# The release that a hand-off would take, and its top's sign-off run.
.PHONY: handoff-release test-handoff-release
handoff-release:
	@test -n "$(HANDOFF_TOP_RUN)" || { echo "hand-off: release $(HANDOFF_RELEASE) names no top run"; exit 1; }
	@echo "hand-off release $(HANDOFF_RELEASE): top run $(HANDOFF_TOP_RUN), partitions $(HANDOFF_PARTITION_BUILDS)"

# The hand-off takes releases 1.4.1 and 1.5, which carry the mend, and
# stops on each of 1.0 to 1.4 with the reason. The lists are written here,
# not read from the variables above, so that a release added to or taken
# from them fails this test.
test-handoff-release:
	@mkdir -p build
	@for release in 1.4.1 1.5; do \
		$(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=$$release || \
			{ echo "the hand-off refused release $$release"; exit 1; }; \
	done
	@for release in 1.0 1.1 1.2 1.3 1.4; do \
		if $(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=$$release > build/handoff_release.log 2>&1; then \
			echo "the hand-off took release $$release"; exit 1; fi; \
		grep -q "release $$release loses a rule write" build/handoff_release.log || \
			{ cat build/handoff_release.log; echo "the hand-off stopped on release $$release without the reason"; exit 1; }; \
	done
	@echo "hand-off release: takes 1.4.1 and 1.5, stops on 1.0 to 1.4 with the reason"

.PHONY: handoff test-handoff-collect
handoff: handoff-views
	$(HANDOFF_COLLECT) $(HANDOFF_COLLECT_INPUTS) --staging $(HANDOFF_COLLECT_WORK)/staging \
		--out $(HANDOFF_COLLECT_OUT) --target "make handoff HANDOFF_RELEASE=$(HANDOFF_RELEASE)"
	$(MAKE) --no-print-directory test-handoff-checks test-handoff-collect

# The collector on copies of the project, one with no fault and one for
# each planted fault of tests/cases/handoff_collect_*. A case that needs a
# define of a later release, such as the spare or register maps, is skipped.
test-handoff-collect: handoff-views
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_cases.py --cases 'tests/cases/handoff_collect_*' \
		--scratch $(HANDOFF_COLLECT_WORK)/cases --define top_signoff=build/signoff/$(HANDOFF_TOP_RUN) \
		$(foreach level,field_search xp_cache,--define $(level)_signoff=build/signoff/$(level)$(HANDOFF_PARTITION_SUFFIX)) \
		--define field_search_func_sdc=sdc/$(call handoff_sdc_name,field_search).func.sdc --define views=$(HANDOFF_DIR) \
		$(if $(HANDOFF_SPARES),--define spares=$(HANDOFF_SPARE_DIR) --define top_def=$(call handoff_spare_def,$(HANDOFF_TOP))) \
		$(if $(HANDOFF_REGISTERS),--define registers=$(HANDOFF_REGISTER_DIR)) \
		-- $(HANDOFF_COLLECT_INPUTS)
