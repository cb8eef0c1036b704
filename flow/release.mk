# releases and what each stands on
RELEASE ?= 1.5
RELEASES = 1.0 1.1 1.2 1.3 1.4 1.4.1 1.5
ifeq ($(filter $(RELEASE),$(RELEASES)),)
$(error no release $(RELEASE): the releases are $(RELEASES))
endif

RELEASE_BASE.1.1 = 1.0
RELEASE_BASE.1.2 = 1.1
RELEASE_BASE.1.3 = 1.2
RELEASE_BASE.1.4 = 1.3
RELEASE_BASE.1.4.1 = 1.4
RELEASE_BASE.1.5 = 1.4
release_chain = $(if $(RELEASE_BASE.$(1)),$(call release_chain,$(RELEASE_BASE.$(1))) $(RELEASE_BASE.$(1)))
RELEASE_BELOW = $(strip $(call release_chain,$(RELEASE)))

# sign-off set of each release
RELEASE_PARTITIONS.1.0 = field_search xp_cache
RELEASE_TOP.1.0 = acl_classifier
RELEASE_PARTITIONS.1.1 = field_search xp_cache
RELEASE_TOP.1.1 = acl_classifier_eco1
RELEASE_PARTITIONS.1.2 = field_search_eco2 xp_cache_eco2
RELEASE_TOP.1.2 = acl_classifier_eco2
RELEASE_PARTITIONS.1.3 = field_search_eco3 xp_cache_eco3
RELEASE_TOP.1.3 = acl_classifier_eco3
RELEASE_PARTITIONS.1.4 = field_search_eco3 xp_cache_eco3
RELEASE_TOP.1.4 = acl_classifier_eco4
RELEASE_PARTITIONS.1.4.1 = field_search_eco3 xp_cache_eco3
RELEASE_TOP.1.4.1 = acl_classifier_eco5
RELEASE_PARTITIONS.1.5 = field_search_1g25 xp_cache_1g25
RELEASE_TOP.1.5 = acl_classifier_1g25

# Releases 1.1, 1.4 and 1.4.1 changed the top alone, so their partitions
# are those of the release below and are built with it. Release 1.5 is the
# 1.25 GHz grade, whose three levels are built anew from the 1.4.1 RTL; its
# layouts stand on none of 1.4.1.
release_own_partitions = $(filter-out $(RELEASE_PARTITIONS.$(RELEASE_BASE.$(1))),$(RELEASE_PARTITIONS.$(1)))

# Flat steps of each release. A flat step reads its release's sign-off
# folders, so an own check that compares with an earlier release reads that
# release's committed flat summary (runs/layouts/RELEASE.flat.txt).
RELEASE_FLAT.1.0 = flat-timing
RELEASE_FLAT.1.1 = flat-timing-eco1
RELEASE_FLAT.1.2 = flat-timing-eco2
RELEASE_FLAT.1.3 = flat-timing-eco3
RELEASE_FLAT.1.4 = flat-timing-eco4
RELEASE_FLAT.1.4.1 = flat-timing-eco5
RELEASE_FLAT.1.5 = flat-timing-1g25

# layouts of each release, as its hash file lists them
layout_files = $(1)/final/$(2).def $(1)/final/$(2).gds $(1)/results/asap7/$(2)/base/6_final.v
RELEASE_LAYOUTS.1.0 = $(foreach level,field_search xp_cache acl_classifier,$(call layout_files,build/$(level),$(level)))
RELEASE_LAYOUTS.1.1 = $(call layout_files,$(ECO1_DIR),acl_classifier)
RELEASE_LAYOUTS.1.2 = $(foreach level,$(ECO2_LEVELS),$(call layout_files,$(ECO2_DIR)/$(level),$(level)))
RELEASE_LAYOUTS.1.3 = $(foreach level,field_search xp_cache acl_classifier,$(call layout_files,build/eco3/$(level),$(level)))
RELEASE_LAYOUTS.1.4 = $(call layout_files,$(ECO4_DIR),acl_classifier)
RELEASE_LAYOUTS.1.4.1 = $(call layout_files,$(ECO5_DIR),acl_classifier)
RELEASE_LAYOUTS.1.5 = $(foreach level,field_search xp_cache acl_classifier,$(call layout_files,build/1g25/$(level),$(level)))

# own checks
.PHONY: check-own check-own-1.0 check-own-1.1 check-own-1.2
check-own: check-own-$(RELEASE)

# steps of make signoff, each of which sets status on failure
release_layouts = \
	$(if $(call release_own_partitions,$(1)),$(MAKE) --no-print-directory -k -j 2 \
		$(addprefix route-,$(call release_own_partitions,$(1))) || status=1;) \
	$(MAKE) --no-print-directory route-$(RELEASE_TOP.$(1)) || status=1;

release_signoff = \
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-,$(RELEASE_PARTITIONS.$(1))) || status=1; \
	$(MAKE) --no-print-directory signoff-$(RELEASE_TOP.$(1)) || status=1;

# The layouts of the whole chain, then the earlier ones against their
# release's hashes, then the sign-off of RELEASE's configurations, its flat
# steps and its own checks. The partitions run side by side, and a top reads
# their views and sign-off reports, so it comes after them. Every step runs
# even when one before it fails, and the target fails if any did.
.PHONY: signoff
signoff:
	@status=0; \
	$(foreach release,$(RELEASE_BELOW) $(RELEASE),$(call release_layouts,$(release))) \
	$(MAKE) --no-print-directory check-layout-chain || status=1; \
	$(call release_signoff,$(RELEASE)) \
	$(foreach step,$(RELEASE_FLAT.$(RELEASE)),$(MAKE) --no-print-directory $(step) || status=1;) \
	$(MAKE) --no-print-directory -k check-own-$(RELEASE) || status=1; \
	for level in $(RELEASE_PARTITIONS.$(RELEASE)) $(RELEASE_TOP.$(RELEASE)); do \
		$(PYTHON) -c 'import json, sys; print(sys.argv[1], json.load(open(sys.argv[2]))["verdict"])' \
			$$level build/signoff/$$level/report.json || { echo "$$level: no sign-off report"; status=1; }; \
	done; \
	exit $$status

# layout hashes
LAYOUT_HASHES = $(PYTHON) scripts/layout_hashes.py
layout_hash_file = runs/layouts/$(1).sha256

# A release's hashes are written once, from the layouts of its release run,
# so an existing file is never replaced here.
.PHONY: layout-hashes check-layout-hashes check-layout-chain
layout-hashes:
	@test ! -e $(call layout_hash_file,$(RELEASE)) || \
		{ echo "$(call layout_hash_file,$(RELEASE)) exists: remove it to write it again"; exit 1; }
	$(LAYOUT_HASHES) write --out $(call layout_hash_file,$(RELEASE)) $(RELEASE_LAYOUTS.$(RELEASE))

check-layout-hashes:
	$(LAYOUT_HASHES) check --hashes $(call layout_hash_file,$(RELEASE)) $(RELEASE_LAYOUTS.$(RELEASE))

check-layout-chain:
	@status=0; \
	$(foreach release,$(RELEASE_BELOW),echo "release $(release) layouts:"; \
		$(LAYOUT_HASHES) check --hashes $(call layout_hash_file,$(release)) $(RELEASE_LAYOUTS.$(release)) || status=1;) \
	$(if $(RELEASE_BELOW),,echo "release $(RELEASE) stands on no earlier release";) \
	exit $$status

# the hash check on a small block: as written, with new dates, with each
# kind of change, with no layouts and with no hash file
LAYOUT_CASE = tests/cases/layout_hashes
LAYOUT_TEST = build/checks/test/layout_hashes
LAYOUT_CASE_FILES = build/block/final/block.def build/block/final/block.gds build/block/results/asap7/block/base/6_final.v
layout_case = \
	mkdir -p $(LAYOUT_TEST)/$(1)/block/final $(LAYOUT_TEST)/$(1)/block/results/asap7/block/base; \
	cp $(LAYOUT_CASE)/$(2) $(LAYOUT_TEST)/$(1)/block/final/block.def; \
	$(PYTHON) $(LAYOUT_CASE)/write_gds.py --out $(LAYOUT_TEST)/$(1)/block/final/block.gds $(3); \
	cp $(LAYOUT_CASE)/block.v $(LAYOUT_TEST)/$(1)/block/results/asap7/block/base/6_final.v
layout_case_check = $(LAYOUT_HASHES) check --hashes $(2) --build $(LAYOUT_TEST)/$(1) $(LAYOUT_CASE_FILES) $(3) \
	> $(LAYOUT_TEST)/$(1).log; status=$$?; sed "s/^/$(1): /" $(LAYOUT_TEST)/$(1).log >> $(LAYOUT_TEST)/all.log

.PHONY: test-layout-hashes
test-layout-hashes:
	@mkdir -p $(LAYOUT_TEST)
	@: > $(LAYOUT_TEST)/all.log
	@$(call layout_case,same,block.def,)
	@$(call layout_case,dates,block.def,--time 2026-12-24T00:30:36)
	@$(call layout_case,def,block_moved.def,)
	@$(call layout_case,gds,block.def,--width 486)
	@$(call layout_case,cut,block.def,--cut 16)
	@$(call layout_case,absent,block.def,)
	@$(call layout_case,unlisted,block.def,)
	@! cmp -s $(LAYOUT_TEST)/same/block/final/block.gds $(LAYOUT_TEST)/dates/block/final/block.gds || \
		{ echo "the dates case wrote the same GDS"; exit 1; }
	@for case in same dates; do \
		$(call layout_case_check,$$case,$(LAYOUT_CASE)/block.sha256); \
		test $$status -eq 0 || { cat $(LAYOUT_TEST)/$$case.log; echo "the hash check failed the $$case case"; exit 1; }; \
	done
	@for case in def gds cut none; do \
		$(call layout_case_check,$$case,$(LAYOUT_CASE)/block.sha256); \
		test $$status -eq 1 || { cat $(LAYOUT_TEST)/$$case.log; echo "the hash check passed the $$case case"; exit 1; }; \
	done
	@$(call layout_case_check,absent,$(LAYOUT_TEST)/absent.sha256); \
		test $$status -eq 1 || { echo "the hash check passed without a hash file"; exit 1; }
	@$(call layout_case_check,unlisted,$(LAYOUT_CASE)/block.sha256,build/block/final/block.lef); \
		test $$status -eq 1 || { echo "the hash check passed a file that the hash file lacks"; exit 1; }
	@missing=$$(grep -v -x -F -f $(LAYOUT_TEST)/all.log $(LAYOUT_CASE)/expected.txt); \
		if [ -n "$$missing" ]; then cat $(LAYOUT_TEST)/all.log; echo "not reported:"; echo "$$missing"; exit 1; fi
	@echo "layout hashes: tests/cases/layout_hashes matches with new dates and differs on each change"
