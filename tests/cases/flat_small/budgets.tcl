# Partition port budgets, frozen with the outline. A path between two levels
# shares the clock period as below (the plan, section "Partition budgets");
# each partition's constraints read this file, and the hand-off ships it.
# Plain "set NAME VALUE" lines only, so that other tools can read it as data.

# shares of the period on a path across a partition port
set partition_budget_driving 0.30
set partition_budget_wire 0.40
set partition_budget_receiving 0.30

# the least delay outside a port, ps: a top register may drive or capture a
# partition port at the clock's arrival with no delay at all
set partition_budget_min_ps 0
