# After the tree: port budgets against the built tree, then the repair that the tree
# step skipped. ORFS has unset SDC_FILE by now, so the level passes LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
