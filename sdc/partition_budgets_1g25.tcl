# Partition port budgets of the 1.25 GHz grade, frozen before its layouts
# (the plan, section "The 1.25 GHz grade"). The shares of the period are
# those of partition_budgets.tcl; only the least delay outside an input
# differs. Plain "set NAME VALUE" lines only.

# the least delay outside a partition input, ps: every input is driven by a
# top register or a partition output through the top's wire and repeaters
set partition_budget_min_input_ps 15
