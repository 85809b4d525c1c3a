set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend group [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

proc spread_pins {names edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ring input and output, bit 0 at the bottom
set ring_in [port_bits {ring_in_value* ring_in_null ring_in_flags* ring_in_valid ring_in_tag* ring_in_mode ring_in_kind* ring_in_last}]
set ring_out [port_bits {ring_out_value* ring_out_null ring_out_flags* ring_out_valid ring_out_tag* ring_out_mode ring_out_kind* ring_out_last}]
spread_pins $ring_in west M4 [expr {$die_y0 + 0.05 * $die_height}] [expr {$die_y0 + 0.95 * $die_height}]
spread_pins $ring_out east M4 [expr {$die_y0 + 0.05 * $die_height}] [expr {$die_y0 + 0.95 * $die_height}]

# feed over the skid buffer, lanes interleaved by bit
set feed {}
foreach bit [lsort -integer [lmap port [get_ports feed_lane0*] { regexp -inline {\d+(?=\]$)} [get_full_name $port] }]] {
    lappend feed "feed_lane0\[$bit\]" "feed_lane1\[$bit\]"
}
lappend feed {*}[port_bits {feed_mask* feed_check* feed_valid feed_credit}]
spread_pins $feed north M5 [expr {$die_x0 + 0.02 * $die_width}] [expr {$die_x0 + 0.42 * $die_width}]

# inject at adder 0's operand select
set inject [port_bits {inject_value* inject_null inject_flags* inject_valid inject_tag* inject_mode inject_kind* inject_last inject_ctl inject_load}]
spread_pins $inject north M5 [expr {$die_x0 + 0.42 * $die_width}] [expr {$die_x0 + 0.70 * $die_width}]

# clock, reset and scan
set control [port_bits {clk_core rst_core_n scan_en scan_in* scan_out*}]
spread_pins $control north M5 [expr {$die_x0 + 0.74 * $die_width}] [expr {$die_x0 + 0.96 * $die_width}]

# every port placed
set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} {
    utl::error FLW 10 "pins without a place: $unplaced"
}
