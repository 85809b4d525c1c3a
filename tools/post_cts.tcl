# The repairs leave a port under case analysis (scan_mode in the functional
# constraints) with all its loads, but sign-off holds every net to the slew limit.
# One layout left a delay cell driving 62 um of the scan_mode tree, 17% over it.
repair_design -case_ports
