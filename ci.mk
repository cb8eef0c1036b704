# continuous integration: every step runs, then one closing line counts them

SIGNOFF ?= signoff
CI_LEVELS = field_search xp_cache acl_classifier acl_classifier_eco1
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_PARALLEL = $(addprefix function-,$(CI_LEVELS)) bench-acl_classifier_eco4 bench-acl_classifier_eco5 lock-1g25 \
	bench-acl_classifier_1g25
# The four function runs and the benches of 1.4, 1.4.1 and the 1.25 GHz grade go
# side by side, and a coverage build of the top's bench takes over 4 GB, so
# each run is held to two jobs to stay in memory.
CI_JOBS ?= 2
CI_SERIAL = model own-checks flow early-field_search early-xp_cache early-acl_classifier early-acl_classifier_eco1 \
	lock-eco

# The levels' bench and mutant runs take minutes each and start
# first, side by side; the other steps run one after another meanwhile.
.PHONY: ci
ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@for step in $(CI_PARALLEL); do \
		( start=$$(date +%s); \
		  $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > build/ci/$$step.status ) & \
	done; \
	for step in $(CI_SERIAL); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > build/ci/$$step.status; \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_SERIAL) $(CI_PARALLEL); do \
		read status seconds < build/ci/$$step.status; \
		if [ "$$status" = 0 ]; then \
			passed=$$((passed + 1)); echo "PASS $$step ($$seconds s)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step ($$seconds s)"; tail -25 build/ci/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model
.PHONY: ci-model
ci-model:
	$(PYTHON) -m pytest -q model

# the own checks and the flat step on their bad inputs, the four-state
# reset check on the RTL, the field command check and the releases that
# the hand-off takes
.PHONY: ci-own-checks
ci-own-checks:
	$(MAKE) --no-print-directory test-checks test-flat-timing test-power-compare test-flat-compare test-layout-hashes \
		test-spare-coverage check-four-state-rtl check-field-commands test-handoff-release

# specification checks, bench and mutants at each level
.PHONY: $(addprefix ci-function-,$(CI_LEVELS))
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(if $(filter acl_classifier_eco1,$*),$(MAKE) --no-print-directory eco1-sources)
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out build/ci/signoff-$*

# Release 1.4 changes the top's register map and its bench, so its bench
# runs here with the lock and design checks; its mutants and coverage run
# in the sign-off. This step and the 1.25 GHz ones run side by side and
# read the same patched copy of the sources, so each makes it under a lock
# on the build folder, because two makes of it at once race on its stamp.
.PHONY: ci-bench-acl_classifier_eco4
ci-bench-acl_classifier_eco4:
	mkdir -p build && flock build $(MAKE) --no-print-directory eco4-sources
	$(SIGNOFF) run signoff/acl_classifier_eco4.toml --only lock,design,bench -j $(CI_JOBS) --out build/ci/signoff-acl_classifier_eco4

# release 1.4.1 adds a bench case, run with the rest of its bench
.PHONY: ci-bench-acl_classifier_eco5
ci-bench-acl_classifier_eco5:
	mkdir -p build && flock build $(MAKE) --no-print-directory eco5-sources
	$(SIGNOFF) run signoff/acl_classifier_eco5.toml --only lock,design,bench -j $(CI_JOBS) --out build/ci/signoff-acl_classifier_eco5

# The 1.25 GHz grade reads the 1.4.1 sources at an 800 ps clock. Its three
# configurations get their lock and design checks, and the top's bench runs
# at 0.80 ns; its goals are judged in the grade's sign-off, which has the
# layout that the outline goal needs.
GRADE_1G25_LEVELS = field_search_1g25 xp_cache_1g25 acl_classifier_1g25
.PHONY: ci-lock-1g25 ci-bench-acl_classifier_1g25
ci-lock-1g25:
	mkdir -p build && flock build $(MAKE) --no-print-directory eco5-sources
	@status=0; for name in $(GRADE_1G25_LEVELS); do \
		$(SIGNOFF) run signoff/$$name.toml --only lock,design --out build/ci/lock-$$name || status=1; \
	done; exit $$status

ci-bench-acl_classifier_1g25:
	mkdir -p build && flock build $(MAKE) --no-print-directory eco5-sources
	$(SIGNOFF) run signoff/acl_classifier_1g25.toml --only lock,design,bench -j $(CI_JOBS) --out build/ci/signoff-acl_classifier_1g25

# constraints of each level: the placed partition, the others as synthesized;
# the top is synthesized against the partitions' views from their clock trees
.PHONY: ci-early-field_search ci-early-xp_cache ci-early-acl_classifier
ci-early-field_search: ci-flow
	$(SIGNOFF) run signoff/field_search.toml --early build/field_search/global_placed.def --out build/ci/early-field_search

ci-early-xp_cache:
	$(MAKE) --no-print-directory synth-xp_cache
	$(SIGNOFF) run signoff/xp_cache.toml --early build/xp_cache/synth/xp_cache.v --out build/ci/early-xp_cache

ci-early-acl_classifier:
	$(MAKE) --no-print-directory views-field_search views-xp_cache
	$(MAKE) --no-print-directory synth-acl_classifier
	$(SIGNOFF) run signoff/acl_classifier.toml --early build/acl_classifier/synth/acl_classifier.v --out build/ci/early-acl_classifier

# the release 1.1 top, synthesized from its patched sources
.PHONY: ci-early-acl_classifier_eco1
ci-early-acl_classifier_eco1:
	$(MAKE) --no-print-directory synth-acl_classifier_eco1
	$(SIGNOFF) run signoff/acl_classifier_eco1.toml --early build/acl_classifier_eco1/synth/acl_classifier.v \
		--out build/ci/early-acl_classifier_eco1

# The release 1.2 and 1.3 configurations have the RTL and bench of
# field_search, xp_cache and acl_classifier_eco1, whose function runs above
# cover them, so only their lock and design checks run here.
CI_ECO_LEVELS = $(foreach eco,eco2 eco3,$(addsuffix _$(eco),field_search xp_cache acl_classifier))
.PHONY: ci-lock-eco
ci-lock-eco:
	$(MAKE) --no-print-directory eco1-sources
	@status=0; for name in $(CI_ECO_LEVELS); do \
		$(SIGNOFF) run signoff/$$name.toml --only lock,design --out build/ci/signoff-$$name || status=1; \
	done; exit $$status

# protocol models of the cache, run outside CI
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/protocol/run_models.sh
