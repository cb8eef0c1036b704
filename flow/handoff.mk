# The hand-off folder, collected after make signoff from the signed-off
# builds and runs, then each read-back and the collector shown to fail on
# their bad cases. It is rebuilt whole each time, and left out when any
# input is missing, has changed since its sign-off run, or any verdict is
# not PASS.
#
# Release 1.5, the 1.25 GHz grade, whose levels are all new, is the
# default, the newest release signed off. HANDOFF_RELEASE=1.4 builds the
# metal-only change of the top on the 1.3 partitions, which adds the top's
# register map to the spare-cell maps, 1.3 the spare clusters of all three
# levels, 1.2 the power recovery ECO of all three levels, 1.1 the patched
# top with the 1.0 partitions, and 1.0 the 1.0 set. Each release has its
# own views, checks and collection folders, so every set can be kept.
HANDOFF_RELEASE ?= 1.5

# The top's sign-off run and configuration of a release share one name.
# Releases 1.0 and 1.1 share the 1.0 partitions. Those of 1.2 and 1.3 are
# their own, whose runs carry a suffix and whose builds lie under
# build/eco2 and build/eco3.
HANDOFF_TOP_RUN.1.0 = acl_classifier
HANDOFF_TOP_RESULTS.1.0 = $(call results,acl_classifier)
HANDOFF_FLAT.1.0 = build/flat
HANDOFF_FLAT_TARGET.1.0 = flat-timing

HANDOFF_TOP_RUN.1.2 = acl_classifier_eco2
HANDOFF_TOP_BUILD.1.2 = $(ECO2_DIR)/acl_classifier
HANDOFF_TOP_RESULTS.1.2 = $(ECO2_TOP_RESULTS)
HANDOFF_FLAT.1.2 = build/flat_eco2
HANDOFF_FLAT_TARGET.1.2 = flat-timing-eco2
HANDOFF_PARTITION_SUFFIX.1.2 = _eco2
HANDOFF_PARTITION_BUILDS.1.2 = $(ECO2_DIR)
HANDOFF_FLOW_VARIABLES.1.2 = ASAP7_USE_VT='LVT RVT' PARTITION_VIEWS=$(CURDIR)/$(ECO2_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO2_PARTITIONS),$(CURDIR)/$(ECO2_DIR)/$(level)/final/$(level).gds)'

HANDOFF_TOP_RUN.1.3 = acl_classifier_eco3
HANDOFF_TOP_BUILD.1.3 = $(ECO3_DIR)/acl_classifier
HANDOFF_TOP_RESULTS.1.3 = $(call eco3_results,acl_classifier)
HANDOFF_FLAT.1.3 = build/flat_eco3
HANDOFF_FLAT_TARGET.1.3 = flat-timing-eco3
HANDOFF_PARTITION_SUFFIX.1.3 = _eco3
HANDOFF_PARTITION_BUILDS.1.3 = $(ECO3_DIR)
HANDOFF_FLOW_VARIABLES.1.3 = ASAP7_USE_VT='LVT RVT' PARTITION_VIEWS=$(CURDIR)/$(ECO3_DIR) \
	ADDITIONAL_GDS='$(foreach level,$(ECO3_PARTITIONS),$(CURDIR)/$(ECO3_DIR)/$(level)/final/$(level).gds)'
HANDOFF_SPARES.1.3 = yes

# Release 1.4, the patched top on the 1.3 partitions, is defined with its
# ECO. Its register map is held to the patched RTL that its top was signed
# off with, and its spare register in use must have its clock in the
# read-backs.
HANDOFF_REGISTERS.1.4 = $(ECO4_SOURCES)/rtl
HANDOFF_SPARES_USED.1.4 = $(ECO4_REGISTERS)

# Release 1.4.1 is defined with its ECO, which adds no spare: its three
# levels keep the spare clusters of 1.3, whose plans hold their reach.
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
ifeq ($(HANDOFF_TOP_RUN),)
ifneq ($(filter handoff% test-handoff%,$(MAKECMDGOALS)),)
$(error hand-off: no release $(HANDOFF_RELEASE))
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
