# The hand-off folder, collected after make signoff from the signed-off
# builds and runs, then each read-back and the collector shown to fail on
# their bad cases. It is rebuilt whole each time, and left out when any
# input is missing, has changed since its sign-off run, or any verdict is
# not PASS.
HANDOFF_COLLECT_OUT = build/handoff
HANDOFF_COLLECT_WORK = build/handoff_work
HANDOFF_COLLECT_INPUTS = --signoff build/signoff --flat build/flat --flat-log build/flat.log \
	--views build/handoff_views --view-checks build/handoff_checks/checks
HANDOFF_COLLECT = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_collect.py

.PHONY: handoff test-handoff-collect
handoff: handoff-views
	$(HANDOFF_COLLECT) $(HANDOFF_COLLECT_INPUTS) --staging $(HANDOFF_COLLECT_WORK)/staging \
		--out $(HANDOFF_COLLECT_OUT) --target "make handoff"
	$(MAKE) --no-print-directory test-handoff-checks test-handoff-collect

# the collector on copies of the project, one with no fault and one for
# each planted fault of tests/cases/handoff_collect_*
test-handoff-collect: handoff-views
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_cases.py --cases 'tests/cases/handoff_collect_*' \
		--scratch $(HANDOFF_COLLECT_WORK)/cases -- $(HANDOFF_COLLECT_INPUTS)
