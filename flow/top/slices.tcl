set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 50 "no instance $name"
  }
  return [$inst getBBox]
}

set spine [expr {([[box u_tile1] xMax] + [[box u_tile2] xMin]) / 2}]
set band_y0 [[box u_tile0] yMax]

# bit index of each pass-through flop
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_ldpass\.out_(data|be|valid)(?:\[(\d+)\])?} $name -> field bit]} continue
  if {![[$inst getMaster] isSequential]} continue
  set index [dict get {data 0 be 512 valid 576} $field]
  if {$bit ne ""} {
    incr index $bit
  }
  lappend flops [list $index $inst]
}
if {[llength $flops] != 577} {
  utl::error FLW 51 "found [llength $flops] pass-through flops, not 577"
}
set flops [lsort -integer -index 0 $flops]

# rows that cover the spine, bottom up from the band's lower edge
set rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $band_y0 && [$row_box xMin] < $spine && [$row_box xMax] > $spine} {
    lappend rows [list [$row_box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

# what already stands in those rows (taps, end caps)
array unset taken
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set inst_box [$inst getBBox]
  lappend taken([$inst_box yMin]) [list [$inst_box xMin] [$inst_box xMax]]
}

proc is_free {y x0 x1} {
  upvar taken taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# The pass-through register stands in bit order under its pins: bit k (data
# 0..511, byte enables, valid) is in column k / rows_used of a block as wide as
# the pins' span, centred on the spine in the band rows above the south tiles,
# so each ld wire runs nearly straight on M7 from the south pin through its flop
# to the north pin. All slices are FIRM (FIXED in DEF), and the placers put the
# logic round them.
set pin_pitch [expr {round(0.064 * $dbu)}]
set flop_width [[[lindex $flops 0 1] getMaster] getWidth]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set column_pitch [expr {$flop_width + $site_width}]
set span [expr {577 * $pin_pitch}]
set columns [expr {$span / $column_pitch}]
set rows_used [expr {int(ceil(577.0 / $columns))}]
if {[llength $rows] < $rows_used} {
  utl::error FLW 52 "only [llength $rows] rows cross the spine above the lower tile row, $rows_used needed"
}
set left [expr {$spine - $span / 2}]
set row_x0 [[[lindex $rows 0 1] getBBox] xMin]

# Each row is filled west to east: a flop takes its column's place, or the
# next free one where a tap or its western neighbour stands there.
set by_row {}
foreach entry $flops {
  lassign $entry index inst
  set column [expr {$index / $rows_used}]
  set pin_x [expr {$left + ($column * $rows_used + $rows_used / 2) * $pin_pitch}]
  dict lappend by_row [expr {$index % $rows_used}] [list $pin_x $inst]
}

set sites [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites "instance\tx_um\ty_um"
dict for {row_index members} $by_row {
  lassign [lindex $rows $row_index] y row
  set cursor 0
  foreach member [lsort -integer -index 0 $members] {
    lassign $member pin_x inst
    set x [expr {$row_x0 + (($pin_x - $flop_width / 2 - $row_x0) / $site_width) * $site_width}]
    set x [expr {max($x, $cursor)}]
    set limit [expr {$x + 40 * $site_width}]
    while {![is_free $y $x [expr {$x + $flop_width}]] && $x < $limit} {
      incr x $site_width
    }
    if {$x >= $limit} {
      utl::error FLW 53 "no free site for [$inst getName] near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + $flop_width}]]
    set cursor [expr {$x + $flop_width}]
    puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $sites
puts "slices: 577 pass-through flops in $columns columns of $rows_used rows round x = [expr {$spine / double($dbu)}] um"

# rows along the west and east edges of the core
set core_box [$block getCoreArea]
set edge_rows {west {} east {}}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] == [$core_box xMin]} {
    dict lappend edge_rows west [list [$row_box yMin] $row]
  }
  if {[$row_box xMax] == [$core_box xMax]} {
    dict lappend edge_rows east [list [$row_box yMin] $row]
  }
}
set row_height [[[lindex [dict get $edge_rows west] 0 1] getSite] getHeight]
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv a]

# places a cell in the first free site beside a pin, in its row or the nearest ones
proc place_beside {inst pin edge} {
  upvar taken taken edge_rows edge_rows row_height row_height sites sites
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set site_width [[[lindex [dict get $edge_rows $edge] 0 1] getSite] getWidth]
  set rows [lsort -integer -index 0 [dict get $edge_rows $edge]]
  set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set index [expr {($pin_y - [lindex $rows 0 0]) / $row_height + $step}]
    if {$index < 0 || $index >= [llength $rows]} continue
    lassign [lindex $rows $index] y row
    for {set offset 4} {$offset < 300} {incr offset} {
      if {$edge eq "west"} {
        set x [expr {[$core_box xMin] + $offset * $site_width}]
      } else {
        set x [expr {[$core_box xMax] - $offset * $site_width - $width}]
      }
      if {[is_free $y $x [expr {$x + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken($y) [list $x [expr {$x + $width}]]
        puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        return
      }
    }
  }
  utl::error FLW 55 "no free site for [$inst getName] beside $pin"
}

# The intake register stands at the west edge, each flop in the row of its
# op_data pin. Left free, the placer drew the far lanes' flops east to their
# write pipeline and SRAMs, and their input paths crossed the whole die.
set intake {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_intake\.s1_data\[(\d+)\]} $name -> bit] && [[$inst getMaster] isSequential]} {
    lappend intake [list $bit $inst]
  }
}
if {[llength $intake] != 1024} {
  utl::error FLW 54 "found [llength $intake] intake data flops, not 1024"
}
foreach entry [lsort -integer -index 0 $intake] {
  lassign $entry bit inst
  place_beside $inst "op_data\[$bit\]" west
}

# Each handshake output's flop stands beside its pin, so that the output budget
# holds however far the unit's other logic lies.
foreach {port edge} {op_ready west seed_ready east res_valid east apb_pready east} {
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  set placed 0
  for {set depth 0} {$depth < 3 && $driver ne "NULL"} {incr depth} {
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      place_beside $cell $port $edge
      set placed 1
      break
    }
    set inputs [lmap input [$cell getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
    if {[llength $inputs] != 1} break
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  if {!$placed} {
    utl::error FLW 56 "no flop drives $port within three cells"
  }
}
close $sites
puts "slices: 1024 intake data flops and 4 handshake flops beside their pins"
