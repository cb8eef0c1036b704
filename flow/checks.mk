CHECK_LEVELS = field_search xp_cache acl_classifier
CHECK_PARTITIONS = field_search xp_cache
CHECK_STAGES = 6_final 5_route 4_cts 3_place 3_3_place_gp
chain_report = $(GRADE_DIR)/$(1)/reports/asap7/$(1)/$(VARIANT)/scan_chains.txt
check_netlist = build/checks/$(1)$(GRADE_SUFFIX)/netlist.v
check_block = --block $(1)=$(call check_netlist,$(1)),$(call chain_report,$(1))

.PHONY: $(addprefix check-netlist-,$(CHECK_LEVELS)) $(addprefix check-scan-,$(CHECK_LEVELS)) \
	$(addprefix check-targets-,$(CHECK_LEVELS)) check-four-state check-four-state-rtl check-four-state-netlist \
	check-field-commands test-checks
check-own-1.0: $(addprefix check-scan-,$(CHECK_LEVELS)) check-four-state $(addprefix check-targets-,$(CHECK_LEVELS))

# the field command check came with release 1.1
check-own-1.1: check-field-commands

# The netlist of the latest stage that has a DEF from the current run.
# Scan chains are stitched at global placement, so a DEF older than the
# chain report belongs to an earlier run and is passed over.
$(addprefix check-netlist-,$(CHECK_LEVELS)): check-netlist-%:
	@mkdir -p build/checks/$*$(GRADE_SUFFIX)
	@report=$(call chain_report,$*); test -f $$report || { echo "$*: no chain report $$report"; exit 1; }; \
	for stage in $(CHECK_STAGES); do \
		def=$(call results,$*)/$$stage.def; \
		if [ -f $$def ] && [ ! $$def -ot $$report ]; then break; fi; \
		def=; \
	done; \
	test -n "$$def" || { echo "$*: no DEF in $(call results,$*) as new as $$report"; exit 1; }; \
	echo "$*: netlist of $$def"; \
	echo $$def > build/checks/$*$(GRADE_SUFFIX)/netlist.stage; \
	$(call flow,$*) WORK_HOME=$(CURDIR)/build/checks/$*$(GRADE_SUFFIX)/flow \
		STAGE_DEF=$(CURDIR)/$$def STAGE_NETLIST=$(CURDIR)/$(call check_netlist,$*) \
		RUN_SCRIPT=$(CURDIR)/scripts/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist run \
		> build/checks/$*$(GRADE_SUFFIX)/netlist.log 2>&1 || { tail -20 build/checks/$*$(GRADE_SUFFIX)/netlist.log; exit 1; }

# scan shift through every chain, the top's through the partitions too
$(addprefix check-scan-,$(CHECK_PARTITIONS)): check-scan-%: check-netlist-%
	$(PYTHON) scripts/scan_flush.py --level $* --netlist $(call check_netlist,$*) \
		--chains $(call chain_report,$*) $(GRADE_SCAN_SPARES) --out build/checks/$*$(GRADE_SUFFIX)/scan --threads $(THREADS)

check-scan-acl_classifier: check-netlist-acl_classifier $(addprefix check-netlist-,$(CHECK_PARTITIONS))
	$(PYTHON) scripts/scan_flush.py --level acl_classifier --netlist $(call check_netlist,acl_classifier) \
		--chains $(call chain_report,acl_classifier) $(foreach level,$(CHECK_PARTITIONS),$(call check_block,$(level))) \
		$(GRADE_SCAN_SPARES) --out build/checks/acl_classifier$(GRADE_SUFFIX)/scan --threads $(THREADS)

# no control output unknown after reset, on the RTL and the synthesized top
check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	scripts/four_state.sh rtl

check-four-state-netlist:
	scripts/four_state.sh netlist

# every bench run with a command check bound to each field partition
check-field-commands:
	scripts/field_commands.sh designs/acl_classifier.json

# Vt share, utilization, channels, sensor position, halo and blockage
$(addprefix check-targets-,$(CHECK_LEVELS)): check-targets-%: check-netlist-%
	$(PYTHON) scripts/targets.py --level $* --def $$(cat build/checks/$*$(GRADE_SUFFIX)/netlist.stage) \
		--netlist $(GRADE_DIR)/$*/synth/$*.v $(foreach lef,$(wildcard $(GRADE_DIR)/*/views/*.lef views/*.lef),--lef $(lef))

# each check on an input with known faults, which it must report
test-checks:
	@mkdir -p build/checks/test
	@if $(PYTHON) scripts/scan_flush.py --level scan_case --netlist tests/cases/scan_cut/netlist.v \
		--chains tests/cases/scan_cut/scan_chains.txt --out build/checks/test/scan_cut > build/checks/test/scan_cut.log; then \
		echo "the scan flush passed a cut chain"; exit 1; fi
	@grep -q "^chain 0: 3 flops, inverting, .* pass$$" build/checks/test/scan_cut.log && \
		grep -q "^chain 1: 4 flops expected, .* FAIL$$" build/checks/test/scan_cut.log || \
		{ cat build/checks/test/scan_cut.log; echo "the scan flush did not tell the cut chain from the whole one"; exit 1; }
	@echo "scan flush: the cut chain of tests/cases/scan_cut fails"
	@if $(PYTHON) scripts/scan_flush.py --level scan_case --netlist tests/cases/scan_spare/netlist.v \
		--chains tests/cases/scan_spare/scan_chains.txt --spare 'spare_*_flop_*' --out build/checks/test/scan_spare \
		> build/checks/test/scan_spare.log; then echo "the scan flush passed an untied spare register"; exit 1; fi
	@grep -q "^1 spare scan flops off the chains, CLK, SE and SI tied low$$" build/checks/test/scan_spare.log && \
		grep -q "^FAULT spare scan flop spare_01_flop_0 is off the chains but its CLK, SE or SI is not tied low$$" \
		build/checks/test/scan_spare.log || \
		{ cat build/checks/test/scan_spare.log; echo "the scan flush did not tell the tied spare from the untied one"; exit 1; }
	@echo "scan flush: of the spare registers of tests/cases/scan_spare, the untied one fails"
	@if $(PYTHON) scripts/scan_flush.py --level scan_case --netlist tests/cases/scan_spare_clocked/netlist.v \
		--chains tests/cases/scan_spare_clocked/scan_chains.txt --clocked-spare 'spare_*_flop_*' \
		--out build/checks/test/scan_spare_clocked > build/checks/test/scan_spare_clocked.log; then \
		echo "the scan flush passed a clocked spare register whose SE is not tied"; exit 1; fi
	@grep -q "^1 spare scan flops off the chains, CLK on a clock, SE and SI tied low$$" build/checks/test/scan_spare_clocked.log && \
		grep -q "^FAULT spare scan flop spare_01_flop_0 is off the chains and on a clock, but its SE or SI is not tied low$$" \
		build/checks/test/scan_spare_clocked.log && \
		grep -q "^FAULT spare scan flop spare_02_flop_0 is off the chains, but its CLK is on no clock$$" \
		build/checks/test/scan_spare_clocked.log || \
		{ cat build/checks/test/scan_spare_clocked.log; echo "the scan flush did not tell the clocked spare from the faulty ones"; exit 1; }
	@echo "scan flush: of the clocked spare registers of tests/cases/scan_spare_clocked, the one with SE untied and the one off the clock fail"
	@if scripts/four_state.sh files tests/cases/four_state_bad/files.f build/checks/test/four_state \
		> build/checks/test/four_state.log 2>&1; then echo "the four-state check passed an unknown alarm"; exit 1; fi
	@grep -qx "long: pass.*" build/checks/test/four_state.log && \
		grep -q "^FOUR-STATE alarm unknown" build/checks/test/four_state.log || \
		{ cat build/checks/test/four_state.log; echo "the four-state check did not report the unknown alarm"; exit 1; }
	@echo "four-state: the alarm of tests/cases/four_state_bad is unknown after a short reset"
	@if scripts/four_state.sh patched tests/cases/four_state_r7.patch build/checks/test/four_state_r7 \
		> build/checks/test/four_state_r7.log 2>&1; then echo "the four-state check passed the RTL without the sensor reset"; exit 1; fi
	@test $$(grep -c "^FOUR-STATE alarm unknown" build/checks/test/four_state_r7.log) -eq 2 || \
		{ cat build/checks/test/four_state_r7.log; echo "the four-state check did not report the unknown alarm twice"; exit 1; }
	@echo "four-state: the alarm of the RTL with tests/cases/four_state_r7.patch is unknown in both scenarios"
	@rm -rf build/checks/test/field_commands && mkdir -p build/checks/test/field_commands/copy
	@cp -r designs rtl scripts tb tests tools build/checks/test/field_commands/copy/
	@patch -s -p1 -d build/checks/test/field_commands/copy < tests/faults/field_command_in_reset_release.patch
	@if build/checks/test/field_commands/copy/scripts/field_commands.sh designs/acl_classifier.json \
		$(CURDIR)/build/checks/test/field_commands/runs > build/checks/test/field_commands.log 2>&1; then \
		echo "the field command check passed a command in the second cycle after reset"; exit 1; fi
	@grep -q "^test=resets: FAIL" build/checks/test/field_commands.log && \
		grep -q "cfg_valid 1 in the second cycle with rst_n high" build/checks/test/field_commands.log || \
		{ cat build/checks/test/field_commands.log; echo "the field command check did not report the command"; exit 1; }
	@echo "field commands: the command that tests/faults/field_command_in_reset_release.patch holds through a reset is reported"
	@if $(PYTHON) scripts/targets.py --level acl_classifier --def tests/cases/targets_bad/top.def \
		--lef tests/cases/targets_bad/blocks.lef --lef views/droop_temp_sensor.lef > build/checks/test/targets.log; then \
		echo "the target check passed a faulty top"; exit 1; fi
	@if $(PYTHON) scripts/targets.py --level field_search --def tests/cases/targets_bad/partition.def \
		--netlist tests/cases/targets_bad/partition.v >> build/checks/test/targets.log; then \
		echo "the target check passed a faulty partition"; exit 1; fi
	@missing=$$(grep -v -x -F -f build/checks/test/targets.log tests/cases/targets_bad/expected.txt); \
		if [ -n "$$missing" ]; then cat build/checks/test/targets.log; echo "not reported:"; echo "$$missing"; exit 1; fi
	@echo "targets: $$(grep -c '^FAIL' build/checks/test/targets.log) faults reported on tests/cases/targets_bad"

# hold buffers by the class of path each one delays, on each routed level
# at the fast corner, or at the one HOLD_CORNER names
HOLD_CORNER ?= fast
.PHONY: hold-classes $(addprefix hold-classes-,$(CHECK_LEVELS))
hold-classes: $(addprefix hold-classes-,$(CHECK_LEVELS))

$(addprefix hold-classes-,$(CHECK_LEVELS)): hold-classes-%:
	@mkdir -p build/hold/$*/$(HOLD_CORNER)
	$(call flow,$*) HOLD_CORNER=$(HOLD_CORNER) HOLD_CLASSES=$(CURDIR)/build/hold/$*/$(HOLD_CORNER)/paths.txt \
		RUN_SCRIPT=$(CURDIR)/flow/common/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$(HOLD_CORNER) run \
		> build/hold/$*/$(HOLD_CORNER)/run.log 2>&1 || { tail -20 build/hold/$*/$(HOLD_CORNER)/run.log; exit 1; }
	$(PYTHON) scripts/hold_classes.py --level $* --paths build/hold/$*/$(HOLD_CORNER)/paths.txt \
		--out build/hold/$*/$(HOLD_CORNER)/classes.txt
