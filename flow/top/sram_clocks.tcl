# The SRAM's model asks for 50 ps of hold on its write pins. Clocked from a leaf like
# the registers that feed it, every write data bit missed hold by about 30 ps at the
# fast corner and took a delay cell. Each SRAM's write clock therefore hangs two levels
# above its leaf, about 30 ps earlier; writes have most of the period for setup.

set block [ord::get_db_block]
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
  $clock_pin disconnect
  $clock_pin connect $net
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
puts "sram clocks: $moved write clocks two levels above their leaf, $dropped idle buffers removed"
