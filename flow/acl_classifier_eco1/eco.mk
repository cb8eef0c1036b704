# Release 1.1: the alarm hysteresis as an ECO on the routed 1.0 top. The RTL
# and testbench patches apply to a copy of the sources, never to rtl/ or tb/.
ECO1_SOURCES = build/acl_classifier_eco1/src
ECO1_PATCHES ?= eco/alarm_hysteresis_rtl.patch eco/alarm_hysteresis_tb.patch

.PHONY: eco1-sources
eco1-sources: $(ECO1_SOURCES)/applied

ECO1_DIR = build/acl_classifier_eco1

$(ECO1_DIR)/stamps/sources.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/models/*.sv) $(ECO1_PATCHES))

$(ECO1_SOURCES)/applied: $(ECO1_DIR)/stamps/sources.sum
	@rm -rf $(ECO1_SOURCES)
	@mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	@for patch in $(ECO1_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO1_SOURCES) < $$patch || exit 1; \
	done
	@sha256sum $(ECO1_PATCHES) > $@

# the patched top through synthesis, alone in its own work folder
ECO1_RESULTS = $(ECO1_DIR)/results/asap7/acl_classifier/base
ECO1_RTL = $(addprefix $(CURDIR)/$(ECO1_SOURCES)/,$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))
eco1_flow = VERILOG_FILES='$(ECO1_RTL)' $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_classifier/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO1_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1_DIR)/synth/acl_classifier.v \
	SYNTH_DIR=$(CURDIR)/$(ECO1_DIR)/synth

$(ECO1_DIR)/stamps/synth.sum: FORCE | $(ECO1_SOURCES)/applied
	$(call stamp,$(ECO1_SOURCES)/applied $(subst rtl/,$(ECO1_SOURCES)/rtl/,$(call SYNTH_INPUTS,acl_classifier)))

$(ECO1_DIR)/synth/acl_classifier.v: $(ECO1_DIR)/stamps/synth.sum
	$(call eco1_flow) -f $(CURDIR)/tools/tools.mk gate-netlist

.PHONY: synth-acl_classifier_eco1
synth-acl_classifier_eco1: $(ECO1_DIR)/synth/acl_classifier.v

# the released routed top is the ECO's start
ECO1_START = $(call results,acl_classifier)
ECO1_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*)

ECO1_INPUTS = $(ECO1_DIR)/synth/acl_classifier.v build/acl_classifier/synth/acl_classifier.v \
	$(ECO1_START)/6_final.odb $(ECO1_START)/6_final.sdc scripts/eco_plan.py scripts/def_splice.py \
	$(wildcard flow/acl_classifier_eco1/*.tcl) flow/common/final_report.tcl

$(ECO1_DIR)/stamps/eco.sum: FORCE | $(ECO1_DIR)/synth/acl_classifier.v $(ECO1_START)/6_final.odb
	$(call stamp,$(ECO1_INPUTS))

$(ECO1_RESULTS)/6_0_released.odb: $(ECO1_DIR)/stamps/eco.sum
	@mkdir -p $(@D)
	cp $(ECO1_START)/6_final.odb $@
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_0_released.sdc
	cp $(ECO1_START)/6_final.spef $(ECO1_RESULTS)/6_0_released.spef
	cp $(ECO1_START)/6_final.v $(ECO1_RESULTS)/6_0_released.v

# the plan: registers whose function changed, and their new cones
$(ECO1_DIR)/eco/plan.tcl: $(ECO1_RESULTS)/6_0_released.odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_plan.py --released build/acl_classifier/synth/acl_classifier.v \
		--patched $(ECO1_DIR)/synth/acl_classifier.v --routed $(ECO1_RESULTS)/6_0_released.v \
		--liberty $(ECO1_LIBERTY) --tcl $@ --summary $(ECO1_DIR)/eco/plan.json

# new cells placed in freed sites, old cone swept, touched nets unrouted
$(ECO1_RESULTS)/6_1_eco_edit.odb: $(ECO1_DIR)/eco/plan.tcl
	$(call eco1_flow) ECO_PLAN=$(CURDIR)/$(ECO1_DIR)/eco/plan.tcl ECO_DIR=$(CURDIR)/$(ECO1_DIR)/eco \
		RUN_SCRIPT=$(CURDIR)/flow/acl_classifier_eco1/edit.tcl RUN_LOG_NAME_STEM=6_1_eco_edit run \
		> $(ECO1_DIR)/eco/edit.log 2>&1 || { tail -20 $(ECO1_DIR)/eco/edit.log; exit 1; }
	@grep -E "FLW-0970|violat" $(ECO1_DIR)/eco/edit.log || true

# The touched nets are routed with every other net held. A held net that
# blocks them joins them in the next round, three rounds at most.
$(ECO1_RESULTS)/6_1_eco_routed.def: $(ECO1_RESULTS)/6_1_eco_edit.odb
	@rm -f $(ECO1_DIR)/eco/neighbours.txt
	@touch $(ECO1_DIR)/eco/neighbours.txt
	@for round in 1 2 3; do \
		$(call eco1_flow) ECO_DIR=$(CURDIR)/$(ECO1_DIR)/eco \
			RUN_SCRIPT=$(CURDIR)/flow/acl_classifier_eco1/route.tcl RUN_LOG_NAME_STEM=6_1_eco_route run \
			> $(ECO1_DIR)/eco/route_$$round.log 2>&1 || { tail -20 $(ECO1_DIR)/eco/route_$$round.log; exit 1; }; \
		grep -h "FLW-097[23]" $(ECO1_DIR)/eco/route_$$round.log; \
		if grep -q "FLW-0973\] 0 routing violations" $(ECO1_DIR)/eco/route_$$round.log; then exit 0; fi; \
		test -s $(ECO1_DIR)/eco/blocking.txt || break; \
		{ cat $(ECO1_DIR)/eco/blocking.txt; echo; } >> $(ECO1_DIR)/eco/neighbours.txt; \
	done; \
	echo "routing violations are left"; rm -f $@; exit 1

$(ECO1_RESULTS)/6_1_eco.def: $(ECO1_RESULTS)/6_1_eco_routed.def
	$(PYTHON) scripts/def_splice.py --base $(ECO1_RESULTS)/6_1_eco_edit.def --routed $< \
		--nets $(ECO1_DIR)/eco/nets.txt $(ECO1_DIR)/eco/neighbours.txt --out $@

# extraction, final report and GDS of the patched top, at the paths of its
# sign-off configuration
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_eco.def
	$(call eco1_flow) RUN_SCRIPT=$(CURDIR)/flow/acl_classifier_eco1/final.tcl RUN_LOG_NAME_STEM=6_1_eco_final run \
		> $(ECO1_DIR)/eco/final.log 2>&1 || { tail -20 $(ECO1_DIR)/eco/final.log; exit 1; }
	cp $(ECO1_RESULTS)/6_0_released.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_0_released.sdc $(ECO1_RESULTS)/6_final.sdc
	$(call eco1_flow) do-6_report
	@head -5 $(ECO1_DIR)/reports/asap7/acl_classifier/base/6_final_summary.txt

$(ECO1_DIR)/final/acl_classifier.gds: $(ECO1_RESULTS)/6_final.odb
	$(call eco1_flow) do-gds
	@mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_DIR)/final/acl_classifier.def
	cp $(ECO1_RESULTS)/6_final.gds $@

.PHONY: route-acl_classifier_eco1
route-acl_classifier_eco1: $(ECO1_DIR)/final/acl_classifier.gds check-eco1-config \
	build/acl_classifier/final/acl_classifier.gds

# the [frozen] table and the ECO's goals follow from its plan and lists;
# the committed copy must equal the one just made
ECO1_CONFIG = signoff/acl_classifier_eco1.frozen.toml
$(ECO1_DIR)/eco/frozen.toml: $(ECO1_RESULTS)/6_1_eco.def scripts/eco_config.py
	$(PYTHON) scripts/eco_config.py --eco $(ECO1_DIR)/eco --start build/acl_classifier/final/acl_classifier.def --out $@

.PHONY: eco1-config check-eco1-config
eco1-config: $(ECO1_DIR)/eco/frozen.toml
	cp $< $(ECO1_CONFIG)

check-eco1-config: $(ECO1_DIR)/eco/frozen.toml
	@cmp -s $< $(ECO1_CONFIG) || { diff $(ECO1_CONFIG) $< | head -20; \
		echo "$(ECO1_CONFIG) differs from the ECO just made: make eco1-config"; exit 1; }

# the ECO's whole sign-off, with the partitions' 1.0 views
.PHONY: signoff-acl_classifier_eco1
signoff-acl_classifier_eco1: route-acl_classifier_eco1
	$(SIGNOFF) run signoff/acl_classifier_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/acl_classifier_eco1

# flat timing across the patched top and the 1.0 partitions
.PHONY: flat-timing-eco1
flat-timing-eco1:
	@rm -rf build/flat_eco1
	$(FLAT_TIMING) --config flow/acl_classifier_eco1/flat.json --out build/flat_eco1 > build/flat_eco1.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_eco1.log | tail -60; exit $$status

# own checks on the patched top: scan shift through every chain of its
# routed netlist, four states on its RTL, and its layout targets
check-own-1.1: check-own-1.0 check-scan-acl_classifier_eco1 check-four-state-eco1 check-targets-acl_classifier_eco1 \
	check-field-commands-eco1
.PHONY: check-netlist-acl_classifier_eco1 check-scan-acl_classifier_eco1 check-four-state-eco1 \
	check-targets-acl_classifier_eco1 check-field-commands-eco1

check-netlist-acl_classifier_eco1: $(ECO1_DIR)/final/acl_classifier.gds
	@mkdir -p build/checks/acl_classifier_eco1
	$(call eco1_flow) WORK_HOME=$(CURDIR)/build/checks/acl_classifier_eco1/flow \
		STAGE_DEF=$(CURDIR)/$(ECO1_RESULTS)/6_final.def \
		STAGE_NETLIST=$(CURDIR)/build/checks/acl_classifier_eco1/netlist.v \
		RUN_SCRIPT=$(CURDIR)/scripts/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist run \
		> build/checks/acl_classifier_eco1/netlist.log 2>&1 || { tail -20 build/checks/acl_classifier_eco1/netlist.log; exit 1; }

check-scan-acl_classifier_eco1: check-netlist-acl_classifier_eco1 check-netlist-field_search check-netlist-xp_cache
	$(PYTHON) scripts/scan_flush.py --level acl_classifier --netlist build/checks/acl_classifier_eco1/netlist.v \
		--chains $(call chain_report,acl_classifier) $(foreach level,$(CHECK_PARTITIONS),$(call check_block,$(level))) \
		--out build/checks/acl_classifier_eco1/scan --threads $(THREADS)

check-four-state-eco1: eco1-sources
	@mkdir -p build/checks/acl_classifier_eco1
	@{ sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | sed -e '/^ *$$/d' -e 's|^|$(ECO1_SOURCES)/|'; \
		echo tb/models/ICGx1_ASAP7_75t_L.sv; \
		for model in fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_256x32 droop_temp_sensor; do \
			echo tb/models/$$model.sv; done; } > build/checks/acl_classifier_eco1/four_state.f
	scripts/four_state.sh files build/checks/acl_classifier_eco1/four_state.f build/checks/four_state/eco1

check-field-commands-eco1: eco1-sources
	scripts/field_commands.sh designs/acl_classifier_eco1.json

check-targets-acl_classifier_eco1: $(ECO1_DIR)/final/acl_classifier.gds
	$(PYTHON) scripts/targets.py --level acl_classifier --def $(ECO1_RESULTS)/6_final.def \
		--netlist $(ECO1_DIR)/synth/acl_classifier.v $(foreach lef,$(wildcard build/*/views/*.lef views/*.lef),--lef $(lef))

# the alarm registers' paths before and after the ECO, from the flow's extraction
.PHONY: eco1-alarm-paths
eco1-alarm-paths: $(ECO1_RESULTS)/6_final.odb
	@for layout in 6_0_released 6_final; do \
		$(call eco1_flow) ALARM_ODB=$$layout.odb ALARM_SDC=$$layout.sdc ALARM_SPEF=$$layout.spef \
			ALARM_REPORT=$(CURDIR)/$(ECO1_DIR)/eco/alarm_paths_$$layout.txt \
			RUN_SCRIPT=$(CURDIR)/flow/acl_classifier_eco1/alarm_paths.tcl RUN_LOG_NAME_STEM=alarm_paths_$$layout run \
			> $(ECO1_DIR)/eco/alarm_paths_$$layout.log 2>&1 || { tail -20 $(ECO1_DIR)/eco/alarm_paths_$$layout.log; exit 1; }; \
		echo "$$layout:"; cat $(ECO1_DIR)/eco/alarm_paths_$$layout.txt; \
	done

# pictures of the patched top and of the ECO region
$(ECO1_DIR)/final/acl_classifier_eco1_region.png: $(ECO1_DIR)/final/acl_classifier.gds scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --released build/acl_classifier/final/acl_classifier.def \
		--patched $(ECO1_DIR)/final/acl_classifier.def \
		--nets $(ECO1_DIR)/eco/nets.txt $(ECO1_DIR)/eco/neighbours.txt \
		--lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef' --out $@

$(ECO1_DIR)/final/acl_classifier_eco1.png: $(ECO1_DIR)/final/acl_classifier.gds
	QT_QPA_PLATFORM=offscreen $(call eco1_flow) OPENROAD_EXE=$(OPENROAD) \
		PICTURE_DEF=$(CURDIR)/$(ECO1_DIR)/final/acl_classifier.def PICTURE_FILE=$(CURDIR)/$@ \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_final run \
		> $(ECO1_DIR)/final/picture.log 2>&1 || { tail -20 $(ECO1_DIR)/final/picture.log; exit 1; }

.PHONY: picture-acl_classifier_eco1
picture-acl_classifier_eco1: $(ECO1_DIR)/final/acl_classifier_eco1.png $(ECO1_DIR)/final/acl_classifier_eco1_region.png
