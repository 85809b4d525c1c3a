read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(CHECK_MACRO)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL: no macro $::env(CHECK_MACRO) in $::env(CHECK_LEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set blocked_layers $::env(CHECK_BLOCKED)
set free_layers $::env(CHECK_FREE)
set supply_layers $::env(CHECK_SUPPLY)
set failures {}
proc fail {text} {
  lappend ::failures $text
}
puts "macro [$master getName], [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um"

# pins
set pin_layers [dict create]
set edge_pins [dict create]
set supply_seen [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set supply [expr {$type in {POWER GROUND}}]
  set edges {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set layer [$layer getName]
      incr shapes
      dict incr pin_layers "$type $layer"
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        fail "pin $name has a shape on $layer outside the outline"
      }
      if {$layer in $supply_layers} {
        if {$supply} {
          dict set supply_seen "$name $layer" 1
        } else {
          fail "signal pin $name has a shape on $layer, which is kept for the supplies"
        }
      }
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == $width} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == $height} { lappend edges north }
    }
  }
  if {$shapes == 0} {
    fail "pin $name has no shape"
  } elseif {!$supply} {
    if {[llength $edges] == 0} {
      fail "pin $name is off the edges"
    } else {
      dict incr edge_pins [lindex $edges 0]
    }
  }
}
foreach name {VDD VSS} {
  foreach layer $supply_layers {
    if {![dict exists $supply_seen "$name $layer"]} {
      fail "supply pin $name has no shape on $layer"
    }
  }
}
dict for {key count} $pin_layers {
  puts "pin shapes $key: $count"
}
dict for {edge count} $edge_pins {
  puts "signal pins on the $edge edge: $count"
}

# obstructions
set obstructed [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict incr obstructed [$layer getName]
}
dict for {layer count} $obstructed {
  puts "obstruction shapes on $layer: $count"
}
foreach layer $blocked_layers {
  if {![dict exists $obstructed $layer]} {
    fail "no obstruction on $layer"
  }
}
foreach layer $free_layers {
  if {[dict exists $obstructed $layer]} {
    fail "[dict get $obstructed $layer] obstruction shapes on $layer, which must stay free"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "abstract check failed: [llength $failures] findings"
  exit 1
}
puts "abstract check passed"
