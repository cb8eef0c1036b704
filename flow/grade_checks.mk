# The 1.25 GHz grade keeps the footprint of release 1.4: the top's outline,
# pins and fixed instances, and each partition's outline and pins. With
# LEFs given (the hand-off's), their sizes and pin shapes are held too.
GRADE_COMPARE = $(PYTHON) scripts/grade_compare.py
GRADE_TOP_INSTANCES = u_sensor u_field_src_addr u_field_dst_addr u_field_src_port u_field_dst_port u_xp_cache
grade_reference_def = $(if $(filter acl_classifier,$(1)),build/acl_classifier_eco4/final/acl_classifier.def,build/eco3/$(1)/final/$(1).def)

.PHONY: check-outline-1g25 test-grade-compare
check-outline-1g25:
	@for level in field_search xp_cache acl_classifier; do \
		$(GRADE_COMPARE) --reference-def $(call grade_reference_def,$$level) --def build/1g25/$$level/final/$$level.def \
			--macro $$level $(if $(GRADE_LEFS),--reference-lef $(GRADE_REFERENCE_LEF_DIR)/$$level/$$level.lef \
			--lef $(GRADE_LEF_DIR)/$$level/$$level.lef) \
			$$(test $$level = acl_classifier && printf -- '--instance %s ' $(GRADE_TOP_INSTANCES)) || exit 1; \
	done

# a pin moved, a pin on another layer and a flipped instance, each reported
test-grade-compare:
	@mkdir -p build/checks
	@case=tests/cases/grade_pins; \
	$(GRADE_COMPARE) --reference-def $$case/reference.def --def $$case/reference.def --reference-lef $$case/reference.lef \
		--lef $$case/reference.lef --macro small --instance u_block --instance u_sensor > build/checks/grade_same.log || \
		{ cat build/checks/grade_same.log; echo "the outline check failed a layout against itself"; exit 1; }; \
	if $(GRADE_COMPARE) --reference-def $$case/reference.def --def $$case/moved.def --reference-lef $$case/reference.lef \
		--lef $$case/moved.lef --macro small --instance u_block --instance u_sensor > build/checks/grade_moved.log; then \
		echo "the outline check passed a moved pin"; exit 1; fi; \
	missing=$$(grep -v -x -F -f build/checks/grade_moved.log $$case/expected.txt); \
	if [ -n "$$missing" ]; then echo "not reported:"; echo "$$missing"; exit 1; fi
	@echo "outline check: a layout passes against itself; a moved pin, a pin on another layer and a flipped instance fail"

test-checks: test-grade-compare
