# the top's own chains by location: clk_core flops form chains 32 to 38 in
# vertical strips of equal flop count, walked row by row in alternating
# direction, and the pclk flops form chain 39. The tiles' chains are wired
# to their ports in the rtl. SDFH has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_band [expr {2.0 * $dbu}]

# follows a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [lmap term [[$driver getInst] getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set domains {clk_core {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 40 "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# chains as lists of flops
set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains clk_core]]
set total [llength $core_flops]
if {$total < 7 || [llength [dict get $domains pclk]] == 0} {
  utl::error FLW 41 "too few scan flops: $total on clk_core, [llength [dict get $domains pclk]] on pclk"
}
set start 0
for {set strip 0} {$strip < 7} {incr strip} {
  set end [expr {($strip + 1) * $total / 7}]
  dict set chains [expr {32 + $strip}] [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}
dict set chains 39 [dict get $domains pclk]

dict for {chain members} $chains {
  set ordered {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {int($y / $row_band)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set ordered [lmap entry $ordered { lindex $entry 2 }]

  # A chain that ends on a synchronizer's first stage would carry its metastable
  # value to the port, so that flop moves one place up the chain. The reset
  # synchronizers' first stages count too.
  set last [lindex $ordered end]
  set first_stage {u_sync\w*\.meta|u_rst_(core|apb)\.stage\\?\[0}
  if {[regexp $first_stage [$last getName]] && [llength $ordered] > 1} {
    set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
  }

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous
  }
  foreach inst $ordered {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the rtl ties scan_out low; the tie gives way to the chain's last flop
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_port getNet]
  if {$tie_net ne "NULL"} {
    set driver [$tie_net getFirstOutput]
    if {$driver ne "NULL" && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 42 "scan_out\[$chain\] is driven by [[$driver getInst] getName], not a tie cell"
    }
    $output_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  # The port gets a buffer of its own, since the chain's last flop may also feed
  # logic and the ports' buffers were placed before the chains existed.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $output_port connect $port_net
  lassign [[lindex $ordered end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $ordered] flops"
}
