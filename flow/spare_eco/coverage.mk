# spare-cell coverage of a routed level

SPARE_TOP_LEFS = build/eco2/field_search/views/field_search.lef build/eco2/xp_cache/views/xp_cache.lef \
	views/droop_temp_sensor.lef

# $(call spare_coverage,LEVEL,DEF,LEFS,RADIUS,OUTDIR) as a recipe writes
# OUTDIR/LEVEL_coverage.log, the map OUTDIR/LEVEL_spares.tsv and the table
# OUTDIR/LEVEL_coverage.rst, and fails with the faults of the log.
define spare_coverage
	@mkdir -p $(5)
	@rm -f $(5)/$(1)_spares.tsv $(5)/$(1)_coverage.rst
	@$(PYTHON) scripts/spare_coverage.py --level $(1) --def $(2) $(foreach lef,$(3),--lef $(lef)) --radius $(4) \
		$(SPARE_COVERAGE_ARGS) --map $(5)/$(1)_spares.tsv --table $(5)/$(1)_coverage.rst > $(5)/$(1)_coverage.log \
		|| { grep -E "^(FAULT|SPARE COVERAGE)" $(5)/$(1)_coverage.log; exit 1; }
	@tail -1 $(5)/$(1)_coverage.log
endef

# the check on hand-written layouts, one good and each bad one with its faults
SPARE_CASES = tests/cases/spare_coverage
SPARE_CASE_RADIUS = 9
SPARE_CASE_OUT = build/checks/test/spare_coverage
spare_case = $(PYTHON) scripts/spare_coverage.py --level spare_case --def $(SPARE_CASES)/$(1).def --radius $(SPARE_CASE_RADIUS)

.PHONY: test-spare-coverage
test-spare-coverage:
	@mkdir -p $(SPARE_CASE_OUT)
	@$(call spare_case,good) --map $(SPARE_CASE_OUT)/good.tsv > $(SPARE_CASE_OUT)/good.log || \
		{ cat $(SPARE_CASE_OUT)/good.log; echo "the spare coverage check failed $(SPARE_CASES)/good.def"; exit 1; }
	@diff $(SPARE_CASES)/good_map.tsv $(SPARE_CASE_OUT)/good.tsv || \
		{ echo "the spare map of $(SPARE_CASES)/good.def differs from $(SPARE_CASES)/good_map.tsv"; exit 1; }
	@for case in cluster_deleted floating_input; do \
		if $(call spare_case,$$case) > $(SPARE_CASE_OUT)/$$case.log; then \
			echo "the spare coverage check passed $(SPARE_CASES)/$$case.def"; exit 1; fi; \
		missing=$$(grep -v -x -F -f $(SPARE_CASE_OUT)/$$case.log $(SPARE_CASES)/$$case.expected); \
		if [ -n "$$missing" ]; then cat $(SPARE_CASE_OUT)/$$case.log; echo "not reported:"; echo "$$missing"; exit 1; fi; \
	done
	@if $(call spare_case,absent) > $(SPARE_CASE_OUT)/absent.log; then \
		echo "the spare coverage check passed a missing DEF"; exit 1; fi
	@grep -q "^SPARE COVERAGE FAIL spare_case: cannot be checked: no DEF" $(SPARE_CASE_OUT)/absent.log || \
		{ cat $(SPARE_CASE_OUT)/absent.log; echo "the spare coverage check did not report the missing DEF"; exit 1; }
	@echo "spare coverage: $(SPARE_CASES) passes at $(SPARE_CASE_RADIUS) um, and fails as expected on the deleted cluster" \
		"(registers and row sites), the floating inputs and a missing DEF"

# The check on a routed level with spares, then on a scratch copy without
# one cluster, which must leave a register or a row site uncovered. A
# cluster whose points all have another cluster within the radius leaves
# nothing uncovered, so the default is the first cluster that the check
# finds alone within the radius of some point. The copy drops the cluster's
# components and their connections and keeps its emptied tie nets, so that
# the NETS count still holds.
SPARE_LAYOUT_LEVEL ?= acl_classifier
SPARE_LAYOUT_DEF ?=
SPARE_LAYOUT_LEFS ?= $(if $(filter acl_classifier,$(SPARE_LAYOUT_LEVEL)),$(SPARE_TOP_LEFS))
SPARE_LAYOUT_RADIUS ?=
SPARE_LAYOUT_CLUSTER ?=
SPARE_LAYOUT_OUT ?= build/checks/spare_layout/$(SPARE_LAYOUT_LEVEL)
spare_drop = /^COMPONENTS / { inside = 1 }; /^END COMPONENTS/ { inside = 0 }; \
	FNR == NR { dropped += inside && $$1 == "-" && index($$2, prefix) == 1; next }; \
	inside && $$1 == "-" && index($$2, prefix) == 1 { next }; \
	/^COMPONENTS / { $$2 = $$2 - dropped }; \
	{ gsub("[(] " prefix "[^ ]+ [^ ]+ [)] ?", ""); print }

.PHONY: test-spare-coverage-layout
test-spare-coverage-layout:
	@test -n "$(SPARE_LAYOUT_DEF)" && test -n "$(SPARE_LAYOUT_RADIUS)" || \
		{ echo "SPARE_LAYOUT_DEF and SPARE_LAYOUT_RADIUS must be given"; exit 1; }
	$(call spare_coverage,$(SPARE_LAYOUT_LEVEL),$(SPARE_LAYOUT_DEF),$(SPARE_LAYOUT_LEFS),$(SPARE_LAYOUT_RADIUS),$(SPARE_LAYOUT_OUT))
	@cluster=$(SPARE_LAYOUT_CLUSTER); \
	test -n "$$cluster" || cluster=$$(sed -n 's/^clusters alone within .*: [0-9]* (\([0-9]*\).*/\1/p' \
		$(SPARE_LAYOUT_OUT)/$(SPARE_LAYOUT_LEVEL)_coverage.log); \
	test -n "$$cluster" || { echo "every point of $(SPARE_LAYOUT_DEF) has two clusters within the radius"; exit 1; }; \
	grep -q -E "^ *- spare_$${cluster}_" $(SPARE_LAYOUT_DEF) || \
		{ echo "$(SPARE_LAYOUT_DEF) holds no cluster $$cluster"; exit 1; }; \
	copy=$(SPARE_LAYOUT_OUT)/without_$$cluster; \
	awk -v prefix=spare_$${cluster}_ '$(spare_drop)' $(SPARE_LAYOUT_DEF) $(SPARE_LAYOUT_DEF) > $$copy.def; \
	if $(PYTHON) scripts/spare_coverage.py --level $(SPARE_LAYOUT_LEVEL) --def $$copy.def \
		$(foreach lef,$(SPARE_LAYOUT_LEFS),--lef $(lef)) --radius $(SPARE_LAYOUT_RADIUS) $(SPARE_COVERAGE_ARGS) > $$copy.log; then \
		echo "the spare coverage check passed $(SPARE_LAYOUT_DEF) without cluster $$cluster"; exit 1; fi; \
	grep -E "^FAULT (register|row site): " $$copy.log || \
		{ cat $$copy.log; echo "the check did not report the registers or row sites of cluster $$cluster"; exit 1; }; \
	echo "spare coverage: $(SPARE_LAYOUT_DEF) without cluster $$cluster fails as expected"
