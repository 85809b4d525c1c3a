# Repair on extracted wires once the route is done. The estimates before it left a
# hold miss of 0.2 ps at an input register and a slew 4 ps over its limit, which
# sign-off reads from its own extraction.
repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 5}
