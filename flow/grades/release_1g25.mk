# Release 1.5, the 1.25 GHz grade: its levels' layouts and sign-offs under
# the names that the release rules use, its flat timing and its own checks
GRADE_1G25_PARTITIONS = field_search xp_cache
GRADE_1G25_LEVELS = $(GRADE_1G25_PARTITIONS) acl_classifier

.PHONY: $(foreach level,$(GRADE_1G25_LEVELS),route-$(level)_1g25 signoff-$(level)_1g25) flat-timing-1g25
$(foreach level,$(GRADE_1G25_LEVELS),route-$(level)_1g25): route-%_1g25:
	$(MAKE) --no-print-directory GRADE=1g25 route-$*

$(foreach level,$(GRADE_1G25_LEVELS),signoff-$(level)_1g25): signoff-%_1g25:
	$(MAKE) --no-print-directory GRADE=1g25 signoff-$*

flat-timing-1g25:
	@rm -rf build/flat_1g25
	$(FLAT_TIMING) --config flow/grades/flat_1g25.json --out build/flat_1g25 > build/flat_1g25.log 2>&1; \
		status=$$?; grep -v "^  unconstrained" build/flat_1g25.log | tail -60; exit $$status
