# hand-off views and their read-backs

HANDOFF_DIR = build/handoff_views/$(HANDOFF_RELEASE)
HANDOFF_WORK = build/handoff_checks/$(HANDOFF_RELEASE)
HANDOFF_SCRIPTS = scripts/handoff
HANDOFF_TOP = acl_classifier
HANDOFF_PARTITIONS = field_search xp_cache
HANDOFF_LEVELS = $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_SENSOR = droop_temp_sensor
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS = $(firstword $(filter 1 2,$(THREADS)) 3)

# Bump sites and pads of the integration notes: a 40 um grid around the
# sensor's site, VDD and VSS in a checkerboard, 16 um octagonal pads; and
# the pin layer of each edge.
HANDOFF_BUMPS = --pitch 40 --pad 16 --sensor-site 206.06 117.72 --columns 4 --rows 2 \
	--sensor-net VDD_SNS --even-net VDD --odd-net VSS --pin-layer M9 \
	--blocked-layers M1 M2 M3 M4 M5 M6 M7 --closed-layers M8 \
	--edge-layers W:M4 E:M4 N:M5 S:M5

# the largest difference between the top's Liberty and its routed timing,
# ps, and the load of the top's constraints on every output, fF
HANDOFF_ARC_LIMIT = 2
HANDOFF_PORT_LOAD = 10

handoff_results = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_PARTITION_BUILDS)/$(1)/results/asap7/$(1)/$(VARIANT))
handoff_partition_views = $(HANDOFF_PARTITION_BUILDS)/$(1)/views
handoff_routed = $(foreach suffix,odb spef v,$(call handoff_results,$(1))/6_final.$(suffix))
handoff_view = $(HANDOFF_DIR)/$(1)/$(1)
handoff_blocks = $(if $(filter $(HANDOFF_TOP),$(1)),$(foreach block,$(HANDOFF_PARTITIONS) $(HANDOFF_SENSOR),$(CURDIR)/$(call handoff_view,$(block))))

# a script of scripts/handoff in one session of the router, with the
# level's flow settings
handoff_run = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	$(call handoff_config,$(1)) WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/$(1) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(HANDOFF_THREADS) OPENROAD_EXE=$(PNR_EXE) \
	RUN_SCRIPT=$(CURDIR)/$(HANDOFF_SCRIPTS)/$(2).tcl RUN_LOG_NAME_STEM=$(3) $(HANDOFF_FLOW_VARIABLES) \
	HANDOFF_BLOCKS='$(call handoff_blocks,$(1))' \
	HANDOFF_DATABASE=$(CURDIR)/$(call handoff_results,$(1))/6_final.odb \
	HANDOFF_SPEF=$(CURDIR)/$(call handoff_results,$(1))/6_final.spef \
	HANDOFF_NETLIST=$(CURDIR)/$(call handoff_results,$(1))/6_final.v run

# Inputs come from the levels' own flows and are never built here, so they
# are no prerequisites: a stamp per level holds their digests and
# changes with them, and a missing or stale one fails the target.
handoff_inputs = $(call handoff_routed,$(1)) \
	$(if $(filter $(HANDOFF_PARTITIONS),$(1)),$(foreach suffix,.lef $(HANDOFF_CORNERS:%=_%.lib),$(call handoff_partition_views,$(1))/$(1)$(suffix)))
handoff_stamp = $(HANDOFF_WORK)/inputs/$(1).stat

define handoff_input_rules
$(call handoff_stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_inputs,$(1)); do \
		test -s $$$$file || { echo "hand-off: $$$$file is missing"; exit 1; }; \
		test ! $$$$file -ot $(call handoff_results,$(1))/6_final.odb || \
			{ echo "hand-off: $$$$file is older than the routed $(1)"; exit 1; }; \
	done
	@sha256sum $(call handoff_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_input_rules,$(level))))

handoff_scripts = $(addprefix $(HANDOFF_SCRIPTS)/,$(1))

# partition and sensor views, copied so that the read-backs see what is handed over
define handoff_partition_rules
$(call handoff_view,$(1)).lef: $(call handoff_stamp,$(1))
	@mkdir -p $$(@D)
	cp $(call handoff_partition_views,$(1))/$(1).lef $$@

$(call handoff_view,$(1))_%.lib: $(call handoff_stamp,$(1))
	@mkdir -p $$(@D)
	cp $(call handoff_partition_views,$(1))/$(1)_$$*.lib $$@
endef
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_rules,$(level))))

$(call handoff_view,$(HANDOFF_SENSOR)).lef: views/$(HANDOFF_SENSOR).lef
	@mkdir -p $(@D)
	cp $< $@

$(call handoff_view,$(HANDOFF_SENSOR))_%.lib: views/$(HANDOFF_SENSOR)_%.lib
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_BLOCK_VIEWS = $(foreach block,$(HANDOFF_PARTITIONS) $(HANDOFF_SENSOR),$(call handoff_view,$(block)))

# top abstract: signal pins at the edges, M1 to M7 closed, supply pins on the
# M9 straps under the bumps
$(call handoff_view,$(HANDOFF_TOP)).lef: $(call handoff_stamp,$(HANDOFF_TOP)) signoff/$(HANDOFF_TOP_RUN).toml \
		$(call handoff_scripts,top_lef.tcl top_lef.py)
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(HANDOFF_TOP)
	$(call handoff_run,$(HANDOFF_TOP),top_lef,handoff_lef) \
		HANDOFF_RAW_LEF=$(CURDIR)/$(HANDOFF_WORK)/$(HANDOFF_TOP)/abstract.lef \
		HANDOFF_STRAPS=$(CURDIR)/$(HANDOFF_WORK)/$(HANDOFF_TOP)/straps.txt HANDOFF_STRAP_LAYERS='M8 M9' \
		> $(HANDOFF_WORK)/$(HANDOFF_TOP)/lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(HANDOFF_TOP)/lef.log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/top_lef.py --raw $(HANDOFF_WORK)/$(HANDOFF_TOP)/abstract.lef \
		--straps $(HANDOFF_WORK)/$(HANDOFF_TOP)/straps.txt --signoff signoff/$(HANDOFF_TOP_RUN).toml \
		$(HANDOFF_BUMPS) --out $@.new
	mv $@.new $@

# The top's timing models leave out set_driving_cell, whose cell the model
# would count into every arc, and the derates, which the model takes into
# its checks but not into its clock-to-output arcs. The chip derates the
# block's arcs as it does any cell's. A release whose constraints wrap the
# top's own gets the wrapper too, reading the stripped copy beside it.
HANDOFF_TOP_SDC_NAME = $(call handoff_sdc_name,$(HANDOFF_TOP))
HANDOFF_TOP_WRAPPED = $(filter-out $(HANDOFF_TOP),$(HANDOFF_TOP_SDC_NAME))

$(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty.sdc: sdc/$(HANDOFF_TOP).sdc $(if $(HANDOFF_TOP_WRAPPED),sdc/$(HANDOFF_TOP_SDC_NAME).sdc)
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' $< > $(if $(HANDOFF_TOP_WRAPPED),$(@D)/liberty_base.sdc,$@)
	$(if $(HANDOFF_TOP_WRAPPED),sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' \
		-e 's/ $(HANDOFF_TOP)\.sdc\]$$/ liberty_base.sdc]/' sdc/$(HANDOFF_TOP_SDC_NAME).sdc > $@)

handoff_top_inputs = $(call handoff_stamp,$(HANDOFF_TOP)) $(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty.sdc \
	$(addsuffix _$(1).lib,$(HANDOFF_BLOCK_VIEWS)) $(call handoff_scripts,libraries.tcl session.tcl)

$(call handoff_view,$(HANDOFF_TOP))_%.lib: $(call handoff_top_inputs,%) $(call handoff_scripts,top_liberty.tcl)
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_TOP),top_liberty,handoff_liberty_$*) HANDOFF_CORNER=$* \
		HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty.sdc HANDOFF_LIBERTY=$(CURDIR)/$@.new \
		> $(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty_$*.log; exit 1; }
	@grep FLW-0972 $(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty_$*.log
	mv $@.new $@

# Each level's spare-cell map comes from the spare coverage check, run again
# on the final DEF that the level's sign-off run reads. The DEF is hashed
# before and after the check, and the collector holds both digests to the
# run's own.
HANDOFF_SPARE_DIR = $(HANDOFF_WORK)/spares
handoff_build = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_BUILD),$(HANDOFF_PARTITION_BUILDS)/$(1))
handoff_spare_def = $(call handoff_build,$(1))/final/$(1).def
handoff_spare_plan = $(or $(HANDOFF_SPARE_PLAN.$(HANDOFF_RELEASE)),$(call handoff_build,$(1))/eco/plan.json)
handoff_spare_lefs = $(if $(filter $(HANDOFF_TOP),$(1)),$(foreach block,$(HANDOFF_PARTITIONS),\
	$(call handoff_partition_views,$(block))/$(block).lef) views/$(HANDOFF_SENSOR).lef)
handoff_spare_inputs = $(call handoff_spare_def,$(1)) $(call handoff_spare_plan,$(1)) $(call handoff_spare_lefs,$(1))
handoff_spare_radius = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["radius_um"])' \
	$(call handoff_spare_plan,$(1)))
handoff_spare_digests = $(HANDOFF_SPARE_DIR)/$(1)/$(1)_def.sha256
handoff_spare_map = $(HANDOFF_SPARE_DIR)/$(1)/$(1)_spares.tsv

define handoff_spare_rules
$(HANDOFF_WORK)/inputs/$(1).spares.stat: FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_spare_inputs,$(1)); do \
		test -s $$$$file || { echo "hand-off: $$$$file is missing"; exit 1; }; \
	done
	@sha256sum $(call handoff_spare_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call handoff_spare_digests,$(1)): $(HANDOFF_WORK)/inputs/$(1).spares.stat scripts/spare_coverage.py
	@mkdir -p $$(@D)
	@rm -f $$@
	@sha256sum $(call handoff_spare_def,$(1)) > $$@.new
	$$(call spare_coverage,$(1),$(call handoff_spare_def,$(1)),$(call handoff_spare_lefs,$(1)),$$(call handoff_spare_radius,$(1)),$$(@D))
	@sha256sum $(call handoff_spare_def,$(1)) >> $$@.new
	@mv $$@.new $$@
endef
ifneq ($(HANDOFF_SPARES),)
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spare_rules,$(level))))
ifneq ($(HANDOFF_SPARE_COVERAGE_ARGS),)
$(foreach level,$(HANDOFF_LEVELS),$(call handoff_spare_digests,$(level))): SPARE_COVERAGE_ARGS = $(HANDOFF_SPARE_COVERAGE_ARGS)
endif
endif
HANDOFF_SPARE_MAPS = $(if $(HANDOFF_SPARES),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_spare_digests,$(level))))

# The top's register map comes from the register tables of the interface
# specification, and fails where they disagree with the decode, identity or
# STATUS bits of the release's RTL.
HANDOFF_REGISTER_DIR = $(HANDOFF_WORK)/registers
HANDOFF_REGISTER_DOC = doc/interface.rst
HANDOFF_REGISTER_MAP = $(HANDOFF_REGISTER_DIR)/$(HANDOFF_TOP)_registers.tsv
HANDOFF_REGISTER_INPUTS = $(HANDOFF_REGISTER_DOC) $(addprefix $(HANDOFF_REGISTERS)/,acl_control_axi.sv acl_control_core.sv)

ifneq ($(HANDOFF_REGISTERS),)
$(HANDOFF_WORK)/inputs/registers.stat: FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_REGISTER_INPUTS); do \
		test -s $$file || { echo "hand-off: $$file is missing"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_REGISTER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_REGISTER_MAP): $(HANDOFF_WORK)/inputs/registers.stat $(HANDOFF_SCRIPTS)/register_map.py
	@mkdir -p $(@D)
	@$(PYTHON) $(HANDOFF_SCRIPTS)/register_map.py --doc $(HANDOFF_REGISTER_DOC) --rtl $(HANDOFF_REGISTERS) \
		--out $@ > $(@D)/$(HANDOFF_TOP)_registers.log; status=$$?; \
		cat $(@D)/$(HANDOFF_TOP)_registers.log; exit $$status
endif

# stand-alone constraints: the mode's constraints as the routed layout
# evaluates them, with each port delay counted from the mean arrival
define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)/$(1).$(2).%.sdc: sdc/$(call handoff_sdc_name,$(1)).$(2).sdc sdc/$(call handoff_sdc_name,$(1)).sdc \
		$(call handoff_sdc_inputs,$(1)) sdc/partition_budgets.tcl \
		$(call handoff_stamp,$(1)) $(if $(call handoff_blocks,$(1)),$(addsuffix _%.lib,$(HANDOFF_BLOCK_VIEWS))) \
		$(call handoff_scripts,libraries.tcl standalone_sdc.tcl standalone_sdc.py)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$$(call handoff_run,$(1),standalone_sdc,handoff_sdc_$(2)_$$*) HANDOFF_CORNER=$$* \
		HANDOFF_SDC=$(CURDIR)/sdc/$(call handoff_sdc_name,$(1)).$(2).sdc \
		HANDOFF_RAW_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(1).$(2).$$*.raw.sdc \
		HANDOFF_MEANS=$(CURDIR)/$(HANDOFF_WORK)/$(1)/$(1).$(2).$$*.means \
		> $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$$*.log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/standalone_sdc.py --level $(1) --mode $(2) --corner $$* \
		--raw $(HANDOFF_WORK)/$(1)/$(1).$(2).$$*.raw.sdc --means $(HANDOFF_WORK)/$(1)/$(1).$(2).$$*.means --out $$@

# read-back: the file alone on the final netlist and the views of its corner,
# where only the idle spare registers of the level's map may lack a clock,
# and none may where the release clocks every spare register
$(HANDOFF_WORK)/checks/$(1).$(2).%.sdc.log: $(HANDOFF_DIR)/$(1)/$(1).$(2).%.sdc \
		$(call handoff_scripts,libraries.tcl check_sdc.tcl check_sdc.py) \
		$(if $(HANDOFF_SPARES),$(call handoff_spare_digests,$(1)))
	@mkdir -p $$(@D)
	@$$(call handoff_run,$(1),check_sdc,handoff_check_$(2)_$$*) HANDOFF_CORNER=$$* \
		HANDOFF_CHECK_SDC=$(CURDIR)/$$< > $$@.session 2>&1; \
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $$< --log $$@.session --status $$$$? \
		$(if $(HANDOFF_SPARES),--spares $(call handoff_spare_map,$(1))) $(if $(HANDOFF_SPARES_CLOCKED),--clocked-spares) \
		> $$@.new; status=$$$$?; \
		cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

HANDOFF_LEFS = $(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_SENSOR),$(call handoff_view,$(level)).lef)
handoff_libs = $(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_SENSOR),$(call handoff_view,$(level))_$(1).lib)
HANDOFF_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level).$(mode).$(corner).sdc)))

# read-back: every abstract, then each corner's Liberty, in sessions of their own
$(HANDOFF_WORK)/checks/views.log: $(HANDOFF_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))) \
		$(call handoff_scripts,read_views.tcl check_views.py)
	@mkdir -p $(@D)
	@$(call handoff_run,$(HANDOFF_TOP),read_views,handoff_read_lef) \
		HANDOFF_READ_LEFS='$(addprefix $(CURDIR)/,$(HANDOFF_LEFS))' HANDOFF_READ_LIBS= \
		> $(@D)/views_lef.session 2>&1 || true
	@for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_run,$(HANDOFF_TOP),read_views,handoff_read_$$corner) HANDOFF_READ_LEFS= \
		HANDOFF_READ_LIBS="$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_SENSOR),$(CURDIR)/$(call handoff_view,$(level))_$$corner.lib)" \
		> $(@D)/views_$$corner.session 2>&1 || true; \
	done
	@$(PYTHON) $(HANDOFF_SCRIPTS)/check_views.py $(foreach kind,lef $(HANDOFF_CORNERS),--log $(@D)/views_$(kind).session) \
		--expect $(HANDOFF_LEVELS) $(HANDOFF_SENSOR) --supplies VDD VSS VDD_SNS > $@.new; status=$$?; \
		cat $@.new; test $$status -eq 0 && mv $@.new $@

# read-back: the top's Liberty at its ports against its routed timing
$(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_%.txt: $(call handoff_top_inputs,%) $(call handoff_scripts,port_timing.tcl)
	$(call handoff_run,$(HANDOFF_TOP),port_timing,handoff_ports_$*) HANDOFF_CORNER=$* \
		HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty.sdc HANDOFF_PORT_TIMING=$(CURDIR)/$@.new \
		> $(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_WORK)/checks/liberty_%.log: $(call handoff_view,$(HANDOFF_TOP))_%.lib $(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_%.txt \
		$(call handoff_scripts,compare_ports.py liberty.py)
	@mkdir -p $(@D)
	@$(PYTHON) $(HANDOFF_SCRIPTS)/compare_ports.py --liberty $< --timing $(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_$*.txt \
		--limit $(HANDOFF_ARC_LIMIT) --load $(HANDOFF_PORT_LOAD) > $@.new; status=$$?; \
		cat $@.new; test $$status -eq 0 && mv $@.new $@

HANDOFF_CHECKS = $(HANDOFF_WORK)/checks/views.log $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF_WORK)/checks/$(notdir $(sdc)).log) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/checks/liberty_$(corner).log)

.PHONY: handoff-views
handoff-views: $(HANDOFF_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))) $(HANDOFF_SDCS) \
		$(HANDOFF_SPARE_MAPS) $(if $(HANDOFF_REGISTERS),$(HANDOFF_REGISTER_MAP))
	@status=0; \
	$(MAKE) --no-print-directory -k $(HANDOFF_CHECKS) || status=1; \
	for check in $(HANDOFF_CHECKS); do \
		if test -f $$check; then echo "$$(tail -1 $$check)"; else echo "FAIL $$check"; fi; \
	done; \
	exit $$status

.SECONDARY: $(HANDOFF_WORK)/$(HANDOFF_TOP)/liberty.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_$(corner).txt)

# Each read-back on a bad input from tests/cases, which it must fail and
# report with every line of the case's expected.txt. The constraint and arc
# cases alter a copy of this build's own hand-off.
HANDOFF_TEST = $(HANDOFF_WORK)/test
HANDOFF_TEST_SDC = $(HANDOFF_DIR)/field_search/field_search.func.ss.sdc

define handoff_expect
	@mkdir -p $(HANDOFF_TEST)
	@if { $(2); } > $(HANDOFF_TEST)/$(1).log 2>&1; then \
		cat $(HANDOFF_TEST)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi; \
	while read -r pattern; do \
		grep -q -E -- "$$pattern" $(HANDOFF_TEST)/$(1).log || \
			{ cat $(HANDOFF_TEST)/$(1).log; echo "$(1): not reported: $$pattern"; exit 1; }; \
	done < tests/cases/$(1)/expected.txt; \
	echo "$(1): reported, $$(grep -c "^FAULT" $(HANDOFF_TEST)/$(1).log) FAULT lines"
endef

handoff_read_case = $(call handoff_run,$(HANDOFF_TOP),read_views,test_$(1)) \
	HANDOFF_READ_LEFS='$(2)' HANDOFF_READ_LIBS='$(3)' > $(HANDOFF_TEST)/$(1).session 2>&1; \
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_views.py --log $(HANDOFF_TEST)/$(1).session \
		--expect $(HANDOFF_SENSOR) --supplies VDD VSS VDD_SNS

handoff_sdc_case = $(call handoff_run,field_search,check_sdc,test_$(1)) HANDOFF_CORNER=ss \
	HANDOFF_CHECK_SDC=$(CURDIR)/$(HANDOFF_TEST)/$(1).sdc > $(HANDOFF_TEST)/$(1).session 2>&1; \
	$(PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_TEST)/$(1).sdc --log $(HANDOFF_TEST)/$(1).session --status $$? \
		$(if $(HANDOFF_SPARES),--spares $(call handoff_spare_map,field_search))

# The constraint read-back of field_search's func ss session again, with
# the first spare register marked in use in a copy of the map, so that its
# tied clock must be reported.
HANDOFF_SPARE_SESSION = $(HANDOFF_WORK)/checks/$(notdir $(HANDOFF_TEST_SDC)).log
define handoff_spare_clock_case
	@sed 's/^\(spare_00_flop_0\t.*\t\)available$$/\1in use/' $(call handoff_spare_map,field_search) \
		> $(HANDOFF_TEST)/spare_clock.tsv
	@if $(PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_TEST_SDC) --log $(HANDOFF_SPARE_SESSION).session \
		--spares $(HANDOFF_TEST)/spare_clock.tsv > $(HANDOFF_TEST)/spare_clock.log 2>&1; then \
		cat $(HANDOFF_TEST)/spare_clock.log; echo "spare_clock: the check passed a spare register in use without a clock"; exit 1; fi
	@grep -q "^FAULT check_setup: spare_00_flop_0/CLK has no clock and is no idle spare register" $(HANDOFF_TEST)/spare_clock.log || \
		{ cat $(HANDOFF_TEST)/spare_clock.log; echo "spare_clock: not reported: spare_00_flop_0/CLK"; exit 1; }
	@echo "spare_clock: reported, $$(grep -c "^FAULT" $(HANDOFF_TEST)/spare_clock.log) FAULT lines"
endef

# The top's func ss read-back again, with the clock of each spare register
# that the release has put to use taken out of a copy of its session, so
# that the register must be reported. Each must be in use on a clock-tree
# net in the top's map first.
HANDOFF_TOP_SDC = $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).func.ss.sdc
HANDOFF_TOP_SESSION = $(HANDOFF_WORK)/checks/$(notdir $(HANDOFF_TOP_SDC)).log
define handoff_spare_used_case
	@for register in $(HANDOFF_SPARES_USED); do \
		awk -F'\t' -v register=$$register '$$1 == register && $$8 == "in use" && $$7 ~ /(^| )CLK=clknet_/ { found = 1 } \
			END { exit !found }' $(call handoff_spare_map,$(HANDOFF_TOP)) || \
			{ echo "spare_in_use: $$register is not in use on a clock-tree net in the top's map"; exit 1; }; \
	done
	@awk -v registers="$(HANDOFF_SPARES_USED)" 'BEGIN { count = split(registers, names, " ") } \
		/^Warning: There are [0-9]+ unclocked register\/latch pins\.$$/ && !done { \
			print "Warning: There are " $$4 + count " unclocked register/latch pins."; \
			for (i = 1; i <= count; i++) print "  " names[i] "/CLK"; done = 1; next } \
		{ print } END { exit !done }' $(HANDOFF_TOP_SESSION).session > $(HANDOFF_TEST)/spare_in_use.session || \
		{ echo "spare_in_use: no unclocked pins in $(HANDOFF_TOP_SESSION).session"; exit 1; }
	@if $(PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_TOP_SDC) --log $(HANDOFF_TEST)/spare_in_use.session \
		--spares $(call handoff_spare_map,$(HANDOFF_TOP)) > $(HANDOFF_TEST)/spare_in_use.log 2>&1; then \
		cat $(HANDOFF_TEST)/spare_in_use.log; echo "spare_in_use: the check passed a spare register in use without a clock"; exit 1; fi
	@for register in $(HANDOFF_SPARES_USED); do \
		grep -q "^FAULT check_setup: $$register/CLK has no clock and is no idle spare register" $(HANDOFF_TEST)/spare_in_use.log || \
			{ cat $(HANDOFF_TEST)/spare_in_use.log; echo "spare_in_use: not reported: $$register/CLK"; exit 1; }; \
	done
	@echo "spare_in_use: reported, $$(grep -c "^FAULT" $(HANDOFF_TEST)/spare_in_use.log) FAULT lines"
endef

# Where every spare register is on the clock tree, the constraint
# read-back of field_search's func ss session again, with the first spare
# register planted as unclocked in a copy of the session and the second
# tied low in a copy of the map. Both must be reported.
define handoff_spare_clocked_case
	@awk '{ print } /^CHECK check_setup$$/ { print "Warning: There are 1 unclocked register/latch pins."; \
		print "  spare_00_flop_0/CLK"; planted = 1 } END { exit !planted }' $(HANDOFF_SPARE_SESSION).session \
		> $(HANDOFF_TEST)/spare_clocked.session || \
		{ echo "spare_clocked: no check_setup in $(HANDOFF_SPARE_SESSION).session"; exit 1; }
	@sed 's/^\(spare_01_flop_0\t.*\tCLK=\)clknet_[^ ]*\( .*\tavailable\)$$/\1spare_01_low\2/' \
		$(call handoff_spare_map,field_search) > $(HANDOFF_TEST)/spare_clocked.tsv
	@awk -F'\t' '$$1 == "spare_01_flop_0" && $$7 ~ /^CLK=spare_01_low / && $$8 == "available" { found = 1 } \
		END { exit !found }' $(HANDOFF_TEST)/spare_clocked.tsv || \
		{ echo "spare_clocked: spare_01_flop_0 is no available register on a clock net in the map"; exit 1; }
	@if $(PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $(HANDOFF_TEST_SDC) --log $(HANDOFF_TEST)/spare_clocked.session \
		--spares $(HANDOFF_TEST)/spare_clocked.tsv --clocked-spares > $(HANDOFF_TEST)/spare_clocked.log 2>&1; then \
		cat $(HANDOFF_TEST)/spare_clocked.log; echo "spare_clocked: the check passed an unclocked and a tied spare register"; exit 1; fi
	@for pattern in "spare_00_flop_0/CLK has no clock, where the spare map puts it on clknet_" \
		"spare_01_flop_0/CLK is tied low, where every spare register must be on the clock tree"; do \
		grep -q "^FAULT .*$$pattern" $(HANDOFF_TEST)/spare_clocked.log || \
			{ cat $(HANDOFF_TEST)/spare_clocked.log; echo "spare_clocked: not reported: $$pattern"; exit 1; }; \
	done
	@echo "spare_clocked: reported, $$(grep -c "^FAULT" $(HANDOFF_TEST)/spare_clocked.log) FAULT lines"
endef

# the register map's generator on a specification whose tables disagree
# with the release's RTL
handoff_register_case = $(PYTHON) $(HANDOFF_SCRIPTS)/register_map.py --doc tests/cases/handoff_registers_mismatch/interface.rst \
	--rtl $(HANDOFF_REGISTERS) --out $(HANDOFF_TEST)/handoff_registers_mismatch.tsv

.PHONY: test-handoff-checks
test-handoff-checks: $(HANDOFF_TEST_SDC) $(call handoff_view,$(HANDOFF_TOP)).lef $(call handoff_view,$(HANDOFF_TOP))_ss.lib $(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_ss.txt \
		$(if $(HANDOFF_SPARES),$(HANDOFF_SPARE_SESSION)) $(if $(HANDOFF_SPARES_USED),$(HANDOFF_TOP_SESSION)) \
		$(if $(HANDOFF_REGISTERS),$(HANDOFF_WORK)/inputs/registers.stat)
	@mkdir -p $(HANDOFF_TEST)
	@sed -f tests/cases/handoff_lef_abstract/abstract.sed $(HANDOFF_WORK)/$(HANDOFF_TOP)/abstract.lef \
		> $(HANDOFF_TEST)/handoff_lef_abstract.lef
	$(call handoff_expect,handoff_lef_abstract,$(PYTHON) $(HANDOFF_SCRIPTS)/top_lef.py \
		--raw $(HANDOFF_TEST)/handoff_lef_abstract.lef --straps $(HANDOFF_WORK)/$(HANDOFF_TOP)/straps.txt \
		--signoff tests/cases/handoff_lef_abstract/signoff.toml $(HANDOFF_BUMPS) --out $(HANDOFF_TEST)/handoff_lef_abstract.out.lef)
	$(call handoff_expect,handoff_lef_broken,$(call handoff_read_case,handoff_lef_broken,\
		$(CURDIR)/tests/cases/handoff_lef_broken/$(HANDOFF_SENSOR).lef,))
	$(call handoff_expect,handoff_liberty_broken,$(call handoff_read_case,handoff_liberty_broken,,\
		$(CURDIR)/tests/cases/handoff_liberty_broken/$(HANDOFF_SENSOR)_ss.lib))
	$(call handoff_expect,handoff_pins_mismatch,$(call handoff_read_case,handoff_pins_mismatch,\
		$(CURDIR)/tests/cases/handoff_pins_mismatch/$(HANDOFF_SENSOR).lef,$(CURDIR)/views/$(HANDOFF_SENSOR)_ss.lib))
	@cat $(HANDOFF_TEST_SDC) tests/cases/handoff_sdc_unknown_port/extra.sdc > $(HANDOFF_TEST)/handoff_sdc_unknown_port.sdc
	$(call handoff_expect,handoff_sdc_unknown_port,$(call handoff_sdc_case,handoff_sdc_unknown_port))
	@cat $(HANDOFF_TEST_SDC) tests/cases/handoff_sdc_source/extra.sdc > $(HANDOFF_TEST)/handoff_sdc_source.sdc
	$(call handoff_expect,handoff_sdc_source,$(call handoff_sdc_case,handoff_sdc_source))
	@sed 's/.*/[get_ports {&}]/' tests/cases/handoff_sdc_unconstrained/outputs.txt > $(HANDOFF_TEST)/outputs.txt
	@grep -v -F -f $(HANDOFF_TEST)/outputs.txt $(HANDOFF_TEST_SDC) > $(HANDOFF_TEST)/handoff_sdc_unconstrained.sdc
	$(call handoff_expect,handoff_sdc_unconstrained,$(call handoff_sdc_case,handoff_sdc_unconstrained))
	@$(PYTHON) $(HANDOFF_SCRIPTS)/shift_arc.py --liberty $(call handoff_view,$(HANDOFF_TOP))_ss.lib \
		$$(sed 's/^/--/' tests/cases/handoff_liberty_arc/change.txt) --out $(HANDOFF_TEST)/handoff_liberty_arc.lib
	$(call handoff_expect,handoff_liberty_arc,$(PYTHON) $(HANDOFF_SCRIPTS)/compare_ports.py \
		--liberty $(HANDOFF_TEST)/handoff_liberty_arc.lib --timing $(HANDOFF_WORK)/$(HANDOFF_TOP)/ports_ss.txt \
		--limit $(HANDOFF_ARC_LIMIT) --load $(HANDOFF_PORT_LOAD))
	$(if $(HANDOFF_SPARES),$(if $(HANDOFF_SPARES_CLOCKED),$(handoff_spare_clocked_case),$(handoff_spare_clock_case)))
	$(if $(HANDOFF_SPARES_USED),$(handoff_spare_used_case))
	$(if $(HANDOFF_REGISTERS),$(call handoff_expect,handoff_registers_mismatch,$(handoff_register_case)))
