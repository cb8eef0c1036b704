# reach of the spare gates by fanout at the 840 ps budget, and at 80 ps, 10%
# of the 800 ps core period of the 1.25 GHz grade
SPARE_REACH_BUDGETS = $(SPARE_BUDGET_PS) 80
SPARE_REACH_TABLE = $(SPARE_REACH_CELLS) BUFx2_ASAP7_75t_R
spare_reach = OPENBLAS_NUM_THREADS=1 $(PYTHON) scripts/spare_reach.py --slew-ps $(SPARE_SLEW_PS)
spare_reach_table = $(spare_reach) --cells $(SPARE_REACH_TABLE) --reach-cells $(SPARE_REACH_CELLS) \
	--budget-ps $(SPARE_REACH_BUDGETS) --fanouts 1 2 3 4

.PHONY: spare-reach test-spare-reach
spare-reach:
	@mkdir -p build/checks
	$(spare_reach_table) --json build/checks/spare_reach.json

# the table as committed, a budget below the gate's own delay, and ECO wires
# of which one is over R at its fanout and one has no loads listed
SPARE_REACH_CASES = tests/cases/spare_reach
SPARE_REACH_TEST = build/checks/test/spare_reach
spare_reach_case = $(spare_reach) --cells NAND3x1_ASAP7_75t_R --reach-cells NAND3x1_ASAP7_75t_R

test-spare-reach:
	@mkdir -p $(SPARE_REACH_TEST)
	@$(spare_reach_table) --json $(SPARE_REACH_TEST)/table.json > $(SPARE_REACH_TEST)/table.log || \
		{ cat $(SPARE_REACH_TEST)/table.log; echo "the reach table failed"; exit 1; }
	@diff $(SPARE_REACH_CASES)/table.expected $(SPARE_REACH_TEST)/table.log || \
		{ echo "the reach table differs from $(SPARE_REACH_CASES)/table.expected"; exit 1; }
	@if $(spare_reach_case) --budget-ps 84 30 > $(SPARE_REACH_TEST)/low.log; then \
		cat $(SPARE_REACH_TEST)/low.log; echo "the reach table gave a reach within a budget below the gate's delay"; exit 1; fi
	@grep -qx "REACH FAIL: NAND3x1 with 1 x1 load takes 34.5 ps with no wire, so no wire of 1 um fits in 30 ps" \
		$(SPARE_REACH_TEST)/low.log || { cat $(SPARE_REACH_TEST)/low.log; echo "the low budget was not reported"; exit 1; }
	@if $(spare_reach_case) --budget-ps 84 --wires $(SPARE_REACH_CASES)/wires.txt --stages $(SPARE_REACH_CASES)/stages.tsv \
		> $(SPARE_REACH_TEST)/wires.log; then \
		cat $(SPARE_REACH_TEST)/wires.log; echo "the re-check passed a wire over R at its fanout"; exit 1; fi
	@missing=$$(grep -v -x -F -f $(SPARE_REACH_TEST)/wires.log $(SPARE_REACH_CASES)/wires.expected); \
		if [ -n "$$missing" ]; then cat $(SPARE_REACH_TEST)/wires.log; echo "not reported:"; echo "$$missing"; exit 1; fi
	@grep -v case_register $(SPARE_REACH_CASES)/stages.tsv > $(SPARE_REACH_TEST)/stages_cut.tsv
	@if $(spare_reach_case) --budget-ps 84 --wires $(SPARE_REACH_CASES)/wires.txt --stages $(SPARE_REACH_TEST)/stages_cut.tsv \
		> $(SPARE_REACH_TEST)/cut.log; then \
		cat $(SPARE_REACH_TEST)/cut.log; echo "the re-check passed a wire without loads"; exit 1; fi
	@grep -qx "REACH FAIL: $(SPARE_REACH_TEST)/stages_cut.tsv: no loads of case_register" $(SPARE_REACH_TEST)/cut.log || \
		{ cat $(SPARE_REACH_TEST)/cut.log; echo "the wire without loads was not reported"; exit 1; }
	@echo "spare reach: the table matches $(SPARE_REACH_CASES)/table.expected, and a 30 ps budget, a wire over R" \
		"at two loads and a wire without loads fail"

test-checks: test-spare-reach
