# Release 1.5, the 1.25 GHz grade: its levels' layouts and sign-offs under
# the names that the release rules use, its flat timing and its own checks
RELEASE_1G25_PARTITIONS = field_search xp_cache
RELEASE_1G25_LEVELS = $(RELEASE_1G25_PARTITIONS) acl_classifier

.PHONY: $(foreach level,$(RELEASE_1G25_LEVELS),route-$(level)_1g25 signoff-$(level)_1g25) flat-timing-1g25
# The partitions are laid out side by side, so the source copy and the
# reach table that both read are made once, ahead of them.
$(foreach level,$(RELEASE_1G25_LEVELS),route-$(level)_1g25): route-%_1g25: | $(GRADE_SOURCES)/applied \
		build/checks/spare_reach.json
	$(MAKE) --no-print-directory GRADE=1g25 route-$*

$(foreach level,$(RELEASE_1G25_LEVELS),signoff-$(level)_1g25): signoff-%_1g25:
	$(MAKE) --no-print-directory GRADE=1g25 signoff-$*

flat-timing-1g25:
	@rm -rf build/flat_1g25
	$(FLAT_TIMING) --config flow/grades/flat_1g25.json --out build/flat_1g25 > build/flat_1g25.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_1g25.log | tail -60; exit $$status

# pictures of the routed grade: each level's threshold flavours
RELEASE_1G25_CELL_LEFS = '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef' \
	'$(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef' views/droop_temp_sensor.lef \
	$(foreach level,$(RELEASE_1G25_PARTITIONS),build/1g25/$(level)/views/$(level).lef)

.PHONY: picture-1g25
picture-1g25: $(foreach level,$(RELEASE_1G25_LEVELS),build/1g25/$(level)/final/$(level)_vt.png)

build/1g25/%_vt.png: build/1g25/%.def scripts/vt_picture.py
	$(PYTHON) scripts/vt_picture.py --patched $< --lef $(RELEASE_1G25_CELL_LEFS) \
		--title "$(notdir $*) 1.25 GHZ" --out $@

# the reach table that the grade's spare placement reads
build/checks/spare_reach.json: scripts/spare_reach.py scripts/spare_plan.py flow/spare_eco/config.mk
	$(MAKE) --no-print-directory spare-reach

# Own checks of release 1.5: scan shift through every chain, the layout
# targets (SLVT share, utilization, channels, sensor distance, halo and
# routing rule), spare coverage at the grade's reach with the spare
# registers on the clock, the footprint against 1.4, and the four-state and
# field command checks on the 1.4 RTL at the grade's period
RELEASE_1G25_RADIUS = 30
RELEASE_1G25_LEFS.field_search =
RELEASE_1G25_LEFS.xp_cache =
RELEASE_1G25_LEFS.acl_classifier = $(foreach level,$(RELEASE_1G25_PARTITIONS),build/1g25/$(level)/views/$(level).lef) \
	views/droop_temp_sensor.lef

.PHONY: check-own-1.5 check-scan-1g25 check-targets-1g25 check-field-commands-1g25 \
	$(foreach level,$(RELEASE_1G25_LEVELS),check-spares-$(level)_1g25) test-spare-coverage-1g25
check-own-1.5: check-scan-1g25 check-targets-1g25 $(foreach level,$(RELEASE_1G25_LEVELS),check-spares-$(level)_1g25) \
	test-spare-coverage-1g25 check-outline-1g25 check-four-state-eco5 check-field-commands-1g25

check-scan-1g25:
	$(MAKE) --no-print-directory GRADE=1g25 $(foreach level,$(RELEASE_1G25_LEVELS),check-scan-$(level))

check-targets-1g25:
	$(MAKE) --no-print-directory GRADE=1g25 $(foreach level,$(RELEASE_1G25_LEVELS),check-targets-$(level))

check-field-commands-1g25: eco5-sources
	scripts/field_commands.sh designs/acl_classifier_1g25.json

$(foreach level,$(RELEASE_1G25_LEVELS),check-spares-$(level)_1g25): SPARE_COVERAGE_ARGS = --clock-pin CLK
$(foreach level,$(RELEASE_1G25_LEVELS),check-spares-$(level)_1g25): check-spares-%_1g25:
	$(call spare_coverage,$*,build/1g25/$*/final/$*.def,$(RELEASE_1G25_LEFS.$*),$(RELEASE_1G25_RADIUS),build/checks/$*_1g25)

# the coverage check on each level without one of its clusters, which must
# fail, and with the spare registers' clocks not allowed, which must fail too
test-spare-coverage-1g25:
	@for level in $(RELEASE_1G25_LEVELS); do \
		$(MAKE) --no-print-directory test-spare-coverage-layout SPARE_LAYOUT_LEVEL=$$level SPARE_COVERAGE_ARGS='--clock-pin CLK' \
			SPARE_LAYOUT_DEF=build/1g25/$$level/final/$$level.def SPARE_LAYOUT_RADIUS=$(RELEASE_1G25_RADIUS) \
			SPARE_LAYOUT_LEFS="$(RELEASE_1G25_LEFS.acl_classifier)" SPARE_LAYOUT_OUT=build/checks/spare_layout/$${level}_1g25 || exit 1; \
		if $(PYTHON) scripts/spare_coverage.py --level $$level --def build/1g25/$$level/final/$$level.def \
			$(foreach lef,$(RELEASE_1G25_LEFS.acl_classifier),--lef $(lef)) --radius $(RELEASE_1G25_RADIUS) \
			> build/checks/spare_layout/$${level}_1g25/unclocked.log; then \
			echo "the spare coverage check passed $$level with its spare registers on the clock not allowed"; exit 1; fi; \
		grep -q "^FAULT floating input: .* spare_[0-9]*_flop_0 CLK on clknet" build/checks/spare_layout/$${level}_1g25/unclocked.log || \
			{ cat build/checks/spare_layout/$${level}_1g25/unclocked.log; echo "the clocked spare registers were not reported"; exit 1; }; \
	done
	@echo "spare coverage: each level of the grade fails without one cluster and without its clocked spares allowed"

# Hand-off of release 1.5: the grade's three levels, each with its flow
# settings, constraints and spare plan of the grade. Every spare register
# is on the clock tree, so the constraint read-backs allow no unclocked pin.
HANDOFF_TOP_RUN.1.5 = acl_classifier_1g25
HANDOFF_TOP_BUILD.1.5 = build/1g25/acl_classifier
HANDOFF_TOP_RESULTS.1.5 = build/1g25/acl_classifier/results/asap7/acl_classifier/base
HANDOFF_FLAT.1.5 = build/flat_1g25
HANDOFF_FLAT_TARGET.1.5 = flat-timing-1g25
HANDOFF_PARTITION_SUFFIX.1.5 = _1g25
HANDOFF_PARTITION_BUILDS.1.5 = build/1g25
HANDOFF_VIEWS_TARGET.1.5 = make GRADE=1g25 views-{level}
HANDOFF_CONFIG.1.5 = DESIGN_CONFIG=$(CURDIR)/flow/grades/1g25.mk GRADE_LEVEL=$(1)
HANDOFF_FLOW_VARIABLES.1.5 = PARTITION_VIEWS=$(CURDIR)/build/1g25
HANDOFF_SDC_NAME.1.5 = $(1)_1g25
HANDOFF_SDC_INPUTS.1.5 = sdc/$(1).sdc sdc/partition_budgets_1g25.tcl
HANDOFF_BUDGETS.1.5 = sdc/partition_budgets.tcl sdc/partition_budgets_1g25.tcl
HANDOFF_SPARES.1.5 = yes
HANDOFF_SPARES_CLOCKED.1.5 = yes
HANDOFF_SPARE_PLAN.1.5 = build/1g25/$(1)/reports/asap7/$(1)/base/spare_plan.json
HANDOFF_SPARE_COVERAGE_ARGS.1.5 = --clock-pin CLK
HANDOFF_REGISTERS.1.5 = $(ECO5_SOURCES)/rtl
