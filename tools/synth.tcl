set out $::env(SYNTH_OUT)
file mkdir $out

# cells first and macros last, since the first library sets the units
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers as written, so that sign-off can pair them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/synth.v
