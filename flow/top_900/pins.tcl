# The grade keeps every signal pin of the 1.1 top where it stands, so that it drops into
# the same place in the chip floorplan. The io placer would move many of them, since its
# assignment follows the netlist.
set table [open [file join [file dirname [info script]] pins_1.1.tsv]]
set count 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr count
}
close $table
puts "pins placed from the 1.1 top: $count"
