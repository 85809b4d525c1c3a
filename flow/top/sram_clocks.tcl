# The SRAM's model asks for 50 ps of hold on its write pins. Clocked from a leaf like
# the registers that feed it, every write data bit missed hold by about 30 ps at the
# fast corner and took a delay cell. Each SRAM's write clock therefore gets a buffer of
# its own, fed two tree levels above its leaf, about 20 ps earlier; writes have most of
# the period for setup. Hung on that net directly, two write clocks of 25 fF each slowed
# a whole branch by 40 ps and put a port register past the port skew bound.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set clock_pin [$inst findITerm wclk]
  set net [$clock_pin getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$level < 2} {
    utl::warn FLW 60 "[$inst getName]: write clock left on its leaf, no buffer two levels up"
    continue
  }
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master "write_clock_buffer_$name"]
  set clock_net [odb::dbNet_create $block "write_clock_$name"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $clock_net
  $clock_pin disconnect
  $clock_pin connect $clock_net

  # beside the pin, outside the SRAM's halo
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set outline [$inst getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set buffer_x [expr {[$outline xMin] - int(3.0 * $dbu) - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$outline xMax] + int(3.0 * $dbu)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr moved
}

# leaf buffers left with nothing to drive
set dropped 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "sram clocks: $moved write clocks on buffers of their own two levels above their leaf, $dropped idle buffers removed"
