# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is built, before setup and hold are repaired
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Placement's and timing repair's buffer removal may take an input port's buffer
# away (rst_core_n lost its own in one layout), so every input port that drives
# logic gets a buffer beside the pin, kept from later repairs. An inverter serves
# as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set buffered 0
  foreach load $loads {
    if {[regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} continue
  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "port buffer: [$port getName]"
}

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

# The scan_mode tree is buffered for slew with its case analysis lifted, since the
# repairs take a constant net's slew as ideal, while sign-off holds every net to the
# limit. One layout left a delay cell on 62 um of the tree, 17% over it. The tree is
# then kept from later repairs, which would see it as ideal again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_mode]
source [file join [file dirname [info script]] case_tree.tcl]
foreach net [case_tree_nets scan_mode] {
  set_dont_touch [get_nets $net]
}

repair_timing_helper
detailed_placement
