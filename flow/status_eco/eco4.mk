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

