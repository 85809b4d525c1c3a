read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# supply straps on M8 and M9 as pins
# The chip's grid lands on these straps, so every shape on M8 and M9 goes into the VDD and
# VSS pins and their wires and vias up there are taken out of this session's copy. The
# abstract then holds no obstruction on either layer.
set top_layers {M8 M9}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$block findNet $name]
  if {$bterm eq "NULL" || $net eq "NULL"} {
    error "no supply pin $name"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set drawn {}
  foreach box [$bpin getBoxes] {
    lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added 0
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] in $top_layers} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $top_layers} continue
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $drawn} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        lappend drawn $shape
        incr added
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "supply pin $name: $added strap shapes added, $removed wire and via shapes taken out, [llength $drawn] pin shapes"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
