set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bbox [$inst getBBox]
  lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $dbu} }
}

# tile rows and the spine, from the placed tiles
lassign [box u_tile0] column0_x0 south_y0 - south_y1
lassign [box u_tile7] - north_y0 - north_y1
lassign [box u_tile1] - - column1_x1 -
lassign [box u_tile2] column2_x0 - - -
set spine [expr {($column1_x1 + $column2_x0) / 2}]

# load return: ld_in bit i directly below ld_out bit i, on M7 tracks centred on the spine
set load_in [concat [bits ld_in_data 512] [bits ld_in_be 64] ld_in_valid]
set load_out [concat [bits ld_out_data 512] [bits ld_out_be 64] ld_out_valid]
set pitch 0.064
set track_offset 0.016
set first [expr {$spine - ([llength $load_in] - 1) * $pitch / 2}]
set first [expr {round(($first - $die_x0 - $track_offset) / $pitch) * $pitch + $die_x0 + $track_offset}]
foreach in_pin $load_in out_pin $load_out {
  place_pin -pin_name $in_pin -layer M7 -location [list $first $die_y0] -pin_size {0.032 0.4} -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M7 -location [list $first $die_y1] -pin_size {0.032 0.4} -force_to_die_boundary
  set first [expr {$first + $pitch}]
}

# operand intake, west: elements 0 to 7 beside the south row, 8 to 15 beside the north row
set band_y0 $south_y1
set band_y1 $north_y0
set_io_pin_constraint -region left:[expr {$south_y0 + 1}]-[expr {$south_y1 - 1}] \
  -pin_names [bits op_data 512]
set north_data {}
for {set i 512} {$i < 1024} {incr i} {
  lappend north_data "op_data\[$i\]"
}
set_io_pin_constraint -region left:[expr {$north_y0 + 1}]-[expr {$north_y1 - 1}] -pin_names $north_data
set control [concat op_valid op_ready [bits op_mask 16] [bits op_tag 7] op_mode op_first op_last]
set_io_pin_constraint -region left:$band_y0-$band_y1 -group -order -pin_names $control

# clocks, resets and test controls where their trees start
set_io_pin_constraint -region left:$band_y0-$band_y1 -group -order \
  -pin_names {clk_core rst_core_n scan_en scan_mode}
set_io_pin_constraint -region right:$band_y0-$band_y1 -group -order -pin_names {pclk rst_apb_n}

# seed, result and apb, east
set seed [concat seed_valid seed_ready [bits seed_data 64] [bits seed_tag 7]]
set_io_pin_constraint -region right:[expr {$south_y0 + 1}]-$band_y0 -pin_names $seed
set result [concat res_valid res_ready [bits res_data 64] [bits res_flags 5] [bits res_tag 7]]
set_io_pin_constraint -region right:[expr {$south_y0 + 1}]-$band_y0 -pin_names $result
set apb [concat apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
  [bits apb_prdata 32] apb_pready apb_pslverr]
set_io_pin_constraint -region right:$band_y1-[expr {$north_y1 - 1}] -pin_names $apb

# scan chains
# Each tile's four chains meet their own port pair on the edge beside that tile,
# clear of the load-return corridor. The top's own chains end at the west and east ends.
for {set column 0} {$column < 4} {incr column} {
  lassign [box u_tile$column] x0 - x1 -
  set x0 [expr {$x0 + 2}]
  set x1 [expr {$x1 - 2}]
  if {$column < 2} {
    set x1 [expr {min($x1, $spine - 30)}]
  } else {
    set x0 [expr {max($x0, $spine + 30)}]
  }
  set south {}
  set north {}
  set north_tile [expr {7 - $column}]
  for {set j 0} {$j < 4} {incr j} {
    lappend south "scan_in\[[expr {4 * $column + $j}]\]" "scan_out\[[expr {4 * $column + $j}]\]"
    lappend north "scan_in\[[expr {4 * $north_tile + $j}]\]" "scan_out\[[expr {4 * $north_tile + $j}]\]"
  }
  set_io_pin_constraint -region bottom:$x0-$x1 -group -order -pin_names $south
  set_io_pin_constraint -region top:$x0-$x1 -group -order -pin_names $north
}
set top_chains {}
for {set chain 32} {$chain < 39} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region left:$band_y0-$band_y1 -group -order -pin_names $top_chains
set_io_pin_constraint -region right:$band_y0-$band_y1 -group -order -pin_names {scan_in[39] scan_out[39]}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
