# hold buffers of a routed or placed database, grouped by the path they pad
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

proc kind_of {pin_name} {
  if {[string first / $pin_name] < 0} { return port }
  set inst [get_cells -of_objects [get_pins $pin_name]]
  set master [get_property $inst ref_name]
  set pin [lindex [split $pin_name /] end]
  if {$master eq "fakeregfile_128x64"} { return sram }
  if {$master eq "vred_tile"} { return tile }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    if {$pin eq "SI"} { return scan_in }
    return register
  }
  return logic
}

set block [ord::get_db_block]
set is_hold [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set is_hold [$inst getName] 1
  }
}
puts "hold buffers: [dict size $is_hold]"

# chain heads: hold buffers not driven by another hold buffer
# with HOLD_REMOVE set, the buffers are taken out first and the slack is read without them
set chains {}
set out [open $::env(HOLD_OUT) w]
puts $out "buffers\tsink\tsink_kind\tstart\tstart_kind\tend\tend_kind\tslack_ps\tlaunch_ps\tcapture_ps\tpadding_ps"
foreach name [dict keys $is_hold] {
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set driver_net [$input getNet]
  set head 1
  foreach term [$driver_net getITerms] {
    if {[$term isOutputSignal] && [dict exists $is_hold [[$term getInst] getName]]} { set head 0 }
  }
  if {!$head} continue

  # walk the chain to its sinks
  set count 0
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr count
    foreach term [[[$current findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[dict exists $is_hold [$load getName]]} {
        lappend queue $load
      } else {
        lappend sinks "[$load getName]/[[$term getMTerm] getName]"
      }
    }
    foreach port [[[$current findITerm Y] getNet] getBTerms] {
      lappend sinks [$port getName]
    }
  }

  lappend chains [list $count $sinks]
}

if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE)} {
  remove_buffers {*}[dict keys $is_hold]
  estimate_parasitics -placement
}

foreach chain $chains {
  lassign $chain count sinks
  foreach sink $sinks {
    if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) && [string first / $sink] >= 0 \
        && [llength [get_pins -quiet $sink]] == 0} {
      puts $out "$count\t$sink\tgone\t-\t-\t-\t-\t-\t-\t-"
      continue
    }
    set sink_kind [kind_of $sink]
    if {$sink_kind eq "port"} {
      set paths [find_timing_paths -path_delay min -to [get_ports $sink] -group_path_count 1]
    } elseif {$sink_kind in {register scan_in sram tile}} {
      set paths [find_timing_paths -path_delay min -to [get_pins $sink] -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -through [get_pins $sink] -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $out "$count\t$sink\t$sink_kind\t-\t-\t-\t-\t-\t-\t-"
      continue
    }
    set path_end [lindex $paths 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set launch -1
    set capture -1
    if {[string first / $end] < 0} { set to [get_ports $end] } else { set to [get_pins $end] }
    set through {}
    if {$sink ne $end && [string first / $sink] >= 0} { set through [list -through [get_pins $sink]] }
    with_output_to_variable text {
      report_checks -path_delay min {*}$through -to $to -format full_clock -digits 1
    }
    # clock arrival at the launching and at the capturing pin
    set previous -1
    set padding 0.0
    set side launch
    foreach line [split $text "\n"] {
      if {[string match "*data arrival time*" $line]} { set side capture; set previous -1; continue }
      if {$side eq "launch" && $launch == -1 && [string first " $start " " $line "] >= 0 \
          && [regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]} $line]} {
        set launch $previous
      }
      if {$side eq "capture" && $capture == -1 && [regexp {clock uncertainty|library hold|output external} $line]} {
        set capture $previous
      }
      if {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+hold} $line -> delay]} {
        set padding [expr {$padding + $delay}]
      }
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s} $line -> time]} { set previous $time }
    }
    puts $out [format "%d\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $count $sink $sink_kind \
      $start [kind_of $start] $end [kind_of $end] $slack $launch $capture $padding]
  }
}
close $out
