# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is built, before setup and hold are repaired
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
