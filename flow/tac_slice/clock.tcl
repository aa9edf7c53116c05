# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree stands. The SDC is therefore read again here,
# and timing is repaired after it rather than inside the tree step.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
