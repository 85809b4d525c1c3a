set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# instances by name
set tiles {}
set lane_rams {}
set park_rams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "vred_tile" && [regexp {^u_tile([0-7])$} $name -> index]} {
    dict set tiles $index $name
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_lane_ram([0-9]+)\W} $name -> index]} {
    dict set lane_rams $index $name
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_park_ram_([ab])\W} $name -> index]} {
    dict set park_rams $index $name
  }
}
if {[dict size $tiles] != 8 || [dict size $lane_rams] != 16 || [dict size $park_rams] != 2} {
  error "expected 8 tiles, 16 lane SRAMs and 2 park SRAMs, found [dict size $tiles], [dict size $lane_rams] and [dict size $park_rams]"
}

set tile_master [[$block findInst [dict get $tiles 0]] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set ram_master [[$block findInst [dict get $lane_rams 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set site 0.054
set row 0.27

# tile columns
# The east end keeps a fixed width for the seed, result and APB logic, and the
# west end takes the rest of the outline for the park SRAMs and the scheduler.
set channel 4.32
set east_end 10.8
set array_width [expr {4 * $tile_width + 3 * $channel}]
set west_end [expr {$core_x1 - $core_x0 - $array_width - $east_end}]
if {$west_end < 2 * $ram_width + 10} {
  error "outline too narrow: west end of $west_end um"
}

# Columns sit on a 0.432 um grid, common to the sites and the M4 and M5 tracks,
# so that the tiles' pins land on the top's tracks.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap [expr {$core_x0 + $west_end + $column * ($tile_width + $channel)}] 0.432]
}

# tiles: south row eastward, north row westward
set north_y [expr {$core_y1 - $tile_height}]
for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name [dict get $tiles $k] -location [list [lindex $column_x $k] $core_y0] -orientation R0
  set north [expr {7 - $k}]
  place_macro -macro_name [dict get $tiles $north] -location [list [lindex $column_x $k] $north_y] -orientation R180
}

# No rows are left in the channels between tile columns, which stay free for the ring wires.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y 1.08

# band between the tile rows
set band_y0 [expr {$core_y0 + $tile_height}]
set band_y1 $north_y
set ram_y [snap [expr {($band_y0 + $band_y1 - $ram_height) / 2}] $row]
if {$ram_y - $band_y0 < 1.0 || $band_y1 - $ram_y - $ram_height < 1.0} {
  error "band of [expr {$band_y1 - $band_y0}] um leaves no halo around the SRAMs"
}

# lane SRAMs
# Each feeder sits between its tile's two SRAMs, which face it: lane 2k mirrored
# with its pins east, lane 2k+1 upright with its pins west. The two pairs of a
# column stand back to back. Beside the spine the pairs are packed away from it
# to leave room for the pass-through register.
set ram_gap 2.16
set spine_room 4.32
set feeder_width [expr {($tile_width - 4 * $ram_width - $ram_gap) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set feeder $feeder_width
  if {$column == 1 || $column == 2} {
    set feeder [expr {$feeder_width - $spine_room / 2}]
  }
  if {$column == 2} {
    set x [expr {$x + $spine_room}]
  }
  set south_tile $column
  set north_tile [expr {7 - $column}]
  set order [list \
    [expr {2 * $south_tile}] MY \
    [expr {2 * $south_tile + 1}] R0 \
    [expr {2 * $north_tile}] MY \
    [expr {2 * $north_tile + 1}] R0]
  set offsets [list 0 \
    [expr {$ram_width + $feeder}] \
    [expr {2 * $ram_width + $feeder + $ram_gap}] \
    [expr {3 * $ram_width + 2 * $feeder + $ram_gap}]]
  foreach {lane orient} $order offset $offsets {
    place_macro -macro_name [dict get $lane_rams $lane] \
      -location [list [snap [expr {$x + $offset}] $site] $ram_y] -orientation $orient
  }
}

# park SRAMs
# The two face each other across a channel of their own logic in the middle of the
# west end, as the lane pairs face their feeders, and stand at the lane pairs' offsets
# to the M5 tracks. The pins are reached only along M4 and from M5 above them. An
# upright SRAM whose edge lay 6 nm past an M5 track, as park SRAM A did, kept about
# 300 spacing and short markers at its pins after routing.
set park_gap 11.35
set park_x [snap [expr {$core_x0 + ($west_end - 2 * $ram_width - $park_gap) / 2}] 0.432]
place_macro -macro_name [dict get $park_rams a] -location [list $park_x $ram_y] -orientation MY
place_macro -macro_name [dict get $park_rams b] \
  -location [list [snap [expr {$park_x + $ram_width + $park_gap}] $site] $ram_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
