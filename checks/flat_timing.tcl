set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set bar [expr {[info exists ::env(CHECK_SLACK_BAR)] ? $::env(CHECK_SLACK_BAR) : 0.0}]
set insertion_bar [expr {[info exists ::env(CHECK_INSERTION_BAR)] ? $::env(CHECK_INSERTION_BAR) : 2.0}]
set misses 0

proc figure {passed text} {
  global misses
  puts [expr {$passed ? "ok    " : "MISS  "}]$text
  if {!$passed} { incr misses }
}

# libraries and netlists
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# parasitics, the top's own and one copy of the tile's for each instance
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  figure 0 "parasitics of $::env(CHECK_TOP): none given, its own nets are timed without wires"
}
set blocks [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *]
if {[llength $blocks] != $::env(CHECK_BLOCK_COUNT)} {
  error "found [llength $blocks] instances of $::env(CHECK_BLOCK), expected $::env(CHECK_BLOCK_COUNT)"
}
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(CHECK_BLOCK_SPEF)
}
with_output_to_variable text { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $text -> unannotated
regexp {Found (\d+) partially} $text -> partial
puts "parasitics: $unannotated drivers without wires, $partial in part"

# constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# slack
set side [expr {$corner eq "fast" ? "min" : "max"}]
set name [expr {$side eq "max" ? "setup" : "hold"}]
with_output_to_variable text { report_worst_slack -$side -digits 3 }
set worst [lindex $text end]
with_output_to_variable text { report_tns -$side -digits 3 }
set total [lindex $text end]
figure [expr {$worst >= $bar}] [format "%s WNS %+.1f ps, TNS %.1f ps, mode %s, %s corner (bar %+.1f ps)" \
  $name $worst $total $mode $corner $bar]
if {$worst < $bar} {
  report_checks -path_delay $side -group_path_count 5 -format end
  report_checks -path_delay $side -fields {slew capacitance} -digits 1
}

# clock arrival at the registers that the port budgets start or end at
if {$mode eq "func"} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_|scan_)} [get_name $port]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} { lappend outputs $port }
  }
  set clock_pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne ""} { dict set clock_pins [get_full_name $pin] $pin }
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_register_clock]} { dict set clock_pins [get_full_name $pin] $pin }
  }
  set arrivals {}
  dict for {pin_name pin} $clock_pins {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    error "no registers found on the port paths"
  }
  dict for {clock times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "port registers of %s: %d, insertion delay %.1f to %.1f ps, skew %.1f ps, %s corner" \
      $clock [llength $times] $low $high [expr {$high - $low}] $corner]
  }

  # the same for every register of clk_core, by block, since the tiles' budgets count from the mean
  set block_arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set owner "$::env(CHECK_TOP) itself"
    if {[get_property [get_property $pin instance] ref_name] eq $::env(CHECK_MACRO)} { set owner "the SRAMs" }
    foreach block $blocks {
      if {[string first "[get_full_name $block]/" [get_full_name $pin]] == 0} { set owner [get_full_name $block] }
    }
    dict lappend block_arrivals $owner [get_property $pin arrival_max_rise]
  }
  dict for {owner times} $block_arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clk_core registers of %s: %d, insertion delay %.1f to %.1f ps, %s corner" \
      $owner [llength $times] $low $high $corner]
  }

  # The reference of the clk_core budgets, read flat: the mean of every register's arrival,
  # midway between early and late, and the register that the constraints chose.
  puts [format "clk_core budgets: mean clock arrival of all registers %.1f ps, %s corner" \
    [mean_clock_arrival clk_core] $corner]

  # Where the constraints carry the tiles' mean insertion from their clock pin (the 900 MHz
  # grade), each tile's figure read flat is held to the table within the bar. Read flat, a
  # tile's pin has the arrival and slew of the buffer that drives it, before the top's wire,
  # so the figure is taken from the first cell inside the tile, where that wire ends. The
  # tile's own wire from its pin to that cell (0.1 ps at FF) is then left out of it.
  if {[info exists ::tile_insertion]} {
    set role [dict get {slow slow fast fast} $corner]
    set table [dict get $::tile_insertion $role]
    foreach block $blocks {
      set pin ""
      foreach load [get_pins -of_objects [get_nets [get_full_name $block]/clk_core]] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
          if {$pin ne ""} {
            error "[get_full_name $block]/clk_core drives more than one cell inside the tile"
          }
          set pin $load
        }
      }
      if {$pin eq ""} {
        error "[get_full_name $block]/clk_core drives no cell inside the tile"
      }
      set at_pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      set sum 0.0
      set count 0
      foreach register [all_registers -clock clk_core -clock_pins -edge_triggered] {
        if {[string first "[get_full_name $block]/" [get_full_name $register]] != 0} continue
        set sum [expr {$sum + ([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2.0}]
        incr count
      }
      set slew [expr {([get_property $pin slew_min_rise] + [get_property $pin slew_max_rise]) / 2.0}]
      foreach {low low_insertion} [lrange $table 0 end-2] {high high_insertion} [lrange $table 2 end] {
        if {$slew <= $high} break
      }
      set listed [expr {$low_insertion + ($slew - $low) * ($high_insertion - $low_insertion) / ($high - $low)}]
      set measured [expr {$sum / $count - $at_pin}]
      figure [expr {$count == $::tile_registers && abs($measured - $listed) <= $insertion_bar}] \
        [format "tile insertion of %s: %d registers, %.1f ps from %s at %.1f ps of slew, the constraints' table %.1f ps (bar %.1f ps), %s corner" \
        [get_full_name $block] $count $measured [get_full_name $pin] $slew $listed $insertion_bar $corner]
    }
  } else {
    puts "note: the constraints carry no table of the tiles' clock insertion, and none is compared"
  }
}

if {$misses} {
  exit 1
}
