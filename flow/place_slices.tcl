read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# floorplan with taps, nothing placed
set taps 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_WELLTAP"} {
    incr taps
  } elseif {$type eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    utl::error FLW 60 "[$inst getName] is placed: give a floorplan database"
  }
}
if {!$taps} {
  utl::error FLW 61 "no tap cells: give the floorplan database after the taps (2_3_floorplan_tapcell.odb)"
}

# The database written by the flow holds the slices already fixed. Their flops are
# released first, so that the script sees the rows as the flow's hook saw them.
set released 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus NONE
    incr released
  }
}
puts "slices: $released fixed flops released"

set ::env(RESULTS_DIR) $::env(SLICE_OUT)
source $::env(SLICE_SCRIPT)

write_db $::env(SLICE_OUT)/slices.odb
