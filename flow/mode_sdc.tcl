# Both corners are loaded as in the flow's post-tree hook, since the constraints
# take the port budgets' reference pin from the clock arrivals of every corner.
define_corners slow fast
foreach lib $::env(VIEW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_OUT)
