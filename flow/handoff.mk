# The hand-off folder, collected after make signoff from the signed-off
# builds and runs, then each read-back and the collector shown to fail on
# their bad cases. It is rebuilt whole each time, and left out when any
# input is missing, has changed since its sign-off run, or any verdict is
# not PASS.
#
# Release 1.1, the patched top with the 1.0 partitions, is the default, and
# HANDOFF_RELEASE=1.0 builds the 1.0 set. Each release has its own views,
# checks and collection folders, so both sets can be kept.
HANDOFF_RELEASE ?= 1.1

# The top's build folder, sign-off run and sign-off configuration of a
# release share one name. The partitions are the same in every release.
HANDOFF_TOP_RUN.1.0 = acl_classifier
HANDOFF_TOP_RESULTS.1.0 = $(call results,acl_classifier)
HANDOFF_FLAT.1.0 = build/flat
HANDOFF_FLAT_TARGET.1.0 = flat-timing

HANDOFF_TOP_RUN = $(HANDOFF_TOP_RUN.$(HANDOFF_RELEASE))
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_RESULTS.$(HANDOFF_RELEASE))
HANDOFF_FLAT = $(HANDOFF_FLAT.$(HANDOFF_RELEASE))
HANDOFF_FLAT_TARGET = $(HANDOFF_FLAT_TARGET.$(HANDOFF_RELEASE))
ifeq ($(HANDOFF_TOP_RUN),)
ifneq ($(filter handoff% test-handoff%,$(MAKECMDGOALS)),)
$(error hand-off: no release $(HANDOFF_RELEASE))
endif
endif

HANDOFF_COLLECT_OUT = build/handoff/$(HANDOFF_RELEASE)
HANDOFF_COLLECT_WORK = build/handoff_work/$(HANDOFF_RELEASE)
HANDOFF_COLLECT_INPUTS = --release $(HANDOFF_RELEASE) --signoff build/signoff --top-run $(HANDOFF_TOP_RUN) \
	--flat $(HANDOFF_FLAT) --flat-log $(HANDOFF_FLAT).log --flat-target "make $(HANDOFF_FLAT_TARGET)" \
	--views $(HANDOFF_DIR) --view-checks $(HANDOFF_WORK)/checks
HANDOFF_COLLECT = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_collect.py

.PHONY: handoff test-handoff-collect
handoff: handoff-views
	$(HANDOFF_COLLECT) $(HANDOFF_COLLECT_INPUTS) --staging $(HANDOFF_COLLECT_WORK)/staging \
		--out $(HANDOFF_COLLECT_OUT) --target "make handoff HANDOFF_RELEASE=$(HANDOFF_RELEASE)"
	$(MAKE) --no-print-directory test-handoff-checks test-handoff-collect

# the collector on copies of the project, one with no fault and one for
# each planted fault of tests/cases/handoff_collect_*
test-handoff-collect: handoff-views
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_cases.py --cases 'tests/cases/handoff_collect_*' \
		--scratch $(HANDOFF_COLLECT_WORK)/cases --define top_signoff=build/signoff/$(HANDOFF_TOP_RUN) \
		-- $(HANDOFF_COLLECT_INPUTS)
