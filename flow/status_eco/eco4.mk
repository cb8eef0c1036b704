# Release 1.4: the STATUS alarm bits and the new identity as a metal-only
# change on the routed 1.3 top. Its RTL and bench patches go on top of the
# release 1.1 patches, in a copy of the sources of its own.
ECO4_DIR = build/acl_classifier_eco4
ECO4_SOURCES = $(ECO4_DIR)/src
ECO4_PATCHES = $(ECO1_PATCHES) $(wildcard eco/status_alarm_*.patch)

.PHONY: eco4-sources
eco4-sources: $(ECO4_SOURCES)/applied

$(ECO4_DIR)/stamps/sources.sum: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/files.f tb/*.sv tb/models/*.sv) $(ECO4_PATCHES))

$(ECO4_SOURCES)/applied: $(ECO4_DIR)/stamps/sources.sum
	@rm -rf $(ECO4_SOURCES)
	@mkdir -p $(ECO4_SOURCES)
	cp -r rtl tb $(ECO4_SOURCES)/
	@for patch in $(ECO4_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO4_SOURCES) < $$patch || exit 1; \
	done
	@sha256sum $(ECO4_PATCHES) > $@

# the patched top through synthesis, in its own work folder
ECO4_RESULTS = $(ECO4_DIR)/results/asap7/acl_classifier/base
ECO4_RTL = $(addprefix $(CURDIR)/$(ECO4_SOURCES)/,$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))
eco4_flow = VERILOG_FILES='$(ECO4_RTL)' $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/acl_classifier/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO4_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO4_DIR)/synth/acl_classifier.v \
	SYNTH_DIR=$(CURDIR)/$(ECO4_DIR)/synth

$(ECO4_DIR)/stamps/synth.sum: FORCE | $(ECO4_SOURCES)/applied
	$(call stamp,$(subst rtl/,$(ECO4_SOURCES)/rtl/,$(call SYNTH_INPUTS,acl_classifier)))

$(ECO4_DIR)/synth/acl_classifier.v: $(ECO4_DIR)/stamps/synth.sum
	$(call eco4_flow) -f $(CURDIR)/tools/tools.mk gate-netlist

.PHONY: synth-acl_classifier_eco4
synth-acl_classifier_eco4: $(ECO4_DIR)/synth/acl_classifier.v


# The change is made on the routed 1.3 top, with the 1.3 partitions' views.
# Only spare cells of 1.3 change their connections, so every cell keeps
# its place and only the patch's nets get new wiring.
include flow/status_eco/config.mk

ECO4_START = $(call eco3_results,acl_classifier)
ECO4_START_DEF = $(ECO3_DIR)/acl_classifier/final/acl_classifier.def
ECO4_PLAN_INPUTS = $(ECO4_START)/6_final.v $(ECO4_START_DEF) $(call chain_report,acl_classifier) \
	flow/status_eco/config.mk flow/status_eco/patch.tsv scripts/status_eco_plan.py

$(ECO4_DIR)/stamps/plan.sum: FORCE | $(ECO3_DIR)/acl_classifier/final/acl_classifier.gds
	$(call stamp,$(ECO4_PLAN_INPUTS))

# the plan: the patch on the 1.3 netlist, its nets, and each ECO wire's
# estimate against the reach of its driver
$(ECO4_DIR)/eco/plan.json: $(ECO4_DIR)/stamps/plan.sum
	rm -rf $(ECO4_DIR)/eco
	mkdir -p $(ECO4_DIR)/eco
	$(PYTHON) scripts/status_eco_plan.py --patch flow/status_eco/patch.tsv --netlist $(ECO4_START)/6_final.v \
		--def $(ECO4_START_DEF) --budget-ps $(SPARE_BUDGET_PS) --slew-ps $(SPARE_SLEW_PS) \
		--radius $(call ECO3_RADIUS,acl_classifier) --patched $(ECO4_DIR)/eco/patched.v \
		--nets $(ECO4_DIR)/eco/nets.txt --reroute $(ECO4_DIR)/eco/reroute.txt --json $@ \
		--stages $(ECO4_DIR)/eco/stages.tsv --chains $(call chain_report,acl_classifier) \
		--chains-out $(ECO4_DIR)/eco/scan_chains.txt > $(ECO4_DIR)/eco/plan.txt \
		|| { cat $(ECO4_DIR)/eco/plan.txt; rm -f $@; exit 1; }
	@tail -1 $(ECO4_DIR)/eco/plan.txt

.PHONY: eco4-plan
eco4-plan: $(ECO4_DIR)/eco/plan.json

# The [frozen] table and bounds follow from the plan; the committed copy
# must equal the one just made.
ECO4_CONFIG = signoff/acl_classifier_eco4.frozen.toml
$(ECO4_DIR)/eco/frozen.toml: $(ECO4_DIR)/eco/plan.json scripts/status_eco_config.py flow/status_eco/config.mk
	$(PYTHON) scripts/status_eco_config.py --plan $< --start $(ECO4_START_DEF) --held $(ECO4_HELD_LAYERS) --out $@

.PHONY: eco4-config check-eco4-config
eco4-config: $(ECO4_DIR)/eco/frozen.toml
	cp $< $(ECO4_CONFIG)

check-eco4-config: $(ECO4_DIR)/eco/frozen.toml
	@cmp -s $< $(ECO4_CONFIG) || { diff $(ECO4_CONFIG) $< | head -20; \
		echo "$(ECO4_CONFIG) differs from the plan just made: make eco4-config"; exit 1; }


# the registers whose next state the patched RTL changes, and the new ones,
# from the synthesized 1.1 and 1.4 netlists
.PHONY: eco4-compare
eco4-compare: $(ECO4_DIR)/synth/acl_classifier.v
	@mkdir -p $(ECO4_DIR)/compare
	$(PYTHON) scripts/status_eco_compare.py --released $(ECO1_DIR)/synth/acl_classifier.v --patched $< \
		--routed $(ECO4_START)/6_final.v --liberty $(ECO1_LIBERTY) \
		$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
		--json $(ECO4_DIR)/compare/registers.json

