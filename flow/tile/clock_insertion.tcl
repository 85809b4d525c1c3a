# The tile's registers of clk_core and their mean clock insertion from the tile's clock pin,
# at one corner a session, on the routed tile with its own constraints and parasitics. The
# top's constraints of the 900 MHz grade carry these figures, since the port budgets count
# from the mean clock arrival at all of the block's registers, the tiles' among them, and a
# reading with the tiles as hardened blocks sees only their clock pins.
#
# Environment: CLOCK_LIBS, CLOCK_ODB, CLOCK_SPEF, CLOCK_SDC, CLOCK_CORNER (a name for the
# report), CLOCK_SLEWS (the input slews at the clock pin, in ps, one figure for each).
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::tile_views 1
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# the arrival of the rising edge at a pin, midway between early and late, in ps
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "no rising clk_core arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

set pins [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
if {![llength $pins]} {
    error "no registers of clk_core"
}
foreach slew $::env(CLOCK_SLEWS) {
    set_input_transition $slew [get_ports clk_core]
    set port [rise_arrival [get_ports clk_core]]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin] - $port}]
    }
    puts [format "tile clock: %s corner, %d registers, clock pin slew %s ps, mean insertion %.2f ps" \
      $::env(CLOCK_CORNER) [llength $pins] $slew [expr {$sum / [llength $pins]}]]
}
