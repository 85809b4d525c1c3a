# Once the tree is built, each chain of the top is walked again in the order of
# the tree's leaves, so that most hops launch and capture from one leaf buffer.
# Stitched by location alone, a hop between two tree branches paid the derated
# difference of their arrivals, and a fifth of the hops took hold buffers.

set block [ord::get_db_block]

proc is_clock_cell {inst} {
  regexp {^(BUF|INV|CKINV|ICG|clkbuf)} [[$inst getMaster] getName]
}

proc tree_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# leaf nets numbered depth first, children taken west to east
set ::scan_leaf_order [dict create]
set ::scan_leaf_count 0
proc visit_tree {net depth} {
  if {$depth > 40 || [dict exists $::scan_leaf_order [$net getName]]} return
  dict set ::scan_leaf_order [$net getName] [incr ::scan_leaf_count]
  set children {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![is_clock_cell $inst]} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] ne "CLK"} continue
    set output [tree_output $inst]
    if {$output eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend children [list $x $y $output]
  }
  foreach child [lsort -integer -index 1 [lsort -integer -index 0 $children]] {
    visit_tree [lindex $child 2] [expr {$depth + 1}]
  }
}
foreach clock {clk_core pclk} {
  visit_tree [[$block findBTerm $clock] getNet] 0
}

# the flop whose scan input a net drives, through buffers
proc next_flop {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} {
      return [list [$term getInst] $net]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        set found [next_flop $output]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}

set first_stage {u_sync\w*\.meta|u_rst_(core|apb)\.stage\\?\[0}
set moved 0
foreach chain {32 33 34 35 36 37 38 39} {
  set tail [$block findInst "scan_out_buffer_$chain"]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  if {$tail eq "NULL" || $input_port eq "NULL"} {
    utl::error FLW 50 "chain $chain has no scan input or output buffer"
  }

  # the chain as stitched
  set found [next_flop [$input_port getNet]]
  if {![llength $found]} {
    utl::error FLW 51 "chain $chain: no flop after scan_in\[$chain\]"
  }
  lassign $found flop head_net
  set members {}
  set tail_net [[$tail findITerm A] getNet]
  while {1} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq $tail_net} break
    set found [next_flop $net]
    if {![llength $found] || [llength $members] > 100000} {
      utl::error FLW 52 "chain $chain breaks after [$flop getName]"
    }
    set flop [lindex $found 0]
  }

  # tree order, then west to east and south to north within a leaf
  set keyed {}
  foreach member $members {
    set leaf [[$member findITerm CLK] getNet]
    set rank [expr {[dict exists $::scan_leaf_order [$leaf getName]] ? [dict get $::scan_leaf_order [$leaf getName]] : 0}]
    lassign [$member getLocation] x y
    lappend keyed [list $rank $x $y $member]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 3 }]

  set last [lindex $ordered end]
  set shared_before 0
  set shared_after 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    foreach list {members ordered} counter {shared_before shared_after} {
      set a [[[lindex [set $list] [expr {$i - 1}]] findITerm CLK] getNet]
      set b [[[lindex [set $list] $i] findITerm CLK] getNet]
      if {$a eq $b} { incr $counter }
    }
  }
  if {[regexp $first_stage [$last getName]] && [llength $ordered] > 1} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }

  # stitch again
  foreach member $ordered {
    [$member findITerm SI] disconnect
  }
  set previous $head_net
  set hops 0
  set index 0
  foreach member $ordered {
    [$member findITerm SI] connect $previous
    if {$member ne [lindex $members $index]} { incr moved }
    incr index
    set previous [[$member findITerm QN] getNet]
  }
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $previous
  puts "scan: chain $chain has [llength $ordered] flops in tree order, hops within one leaf $shared_before before and $shared_after after"
}

# buffers that only drove a scan input before and drive nothing now
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [tree_output $inst]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
      incr dropped
      set removed 1
    }
  }
}
puts "scan: $moved flops moved in their chains, $dropped idle buffers removed"
