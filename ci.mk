# continuous integration: every step runs, then one closing line counts them

SIGNOFF ?= signoff
CI_LEVELS = field_search xp_cache acl_classifier
CI_FUNCTION = lock,design,bench,mutants
CI_STEPS = model own-checks $(addprefix function-,$(CI_LEVELS)) flow early-field_search early-xp_cache early-acl_classifier

.PHONY: ci ci-model ci-own-checks $(addprefix ci-function-,$(CI_LEVELS)) ci-early-field_search ci-early-xp_cache ci-early-acl_classifier
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -25 build/ci/$$step.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# reference model
ci-model:
	$(PYTHON) -m pytest -q model

# the own checks on their bad inputs, and the four-state reset check on the RTL
ci-own-checks:
	$(MAKE) --no-print-directory test-checks check-four-state-rtl

# specification checks, bench and mutants at each level
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION) --out build/ci/signoff-$*

# constraints of each level: the placed partition, the others as synthesized
ci-early-field_search: ci-flow
	$(SIGNOFF) run signoff/field_search.toml --early build/field_search/global_placed.def --out build/ci/early-field_search

ci-early-xp_cache:
	$(MAKE) --no-print-directory synth-xp_cache
	$(SIGNOFF) run signoff/xp_cache.toml --early build/xp_cache/synth/xp_cache.v --out build/ci/early-xp_cache

ci-early-acl_classifier:
	$(MAKE) --no-print-directory synth-acl_classifier
	$(SIGNOFF) run signoff/acl_classifier.toml --early build/acl_classifier/synth/acl_classifier.v --out build/ci/early-acl_classifier

# protocol models of the cache, run outside CI
.PHONY: model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/protocol/run_models.sh
