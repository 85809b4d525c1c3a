# Port registers that the clock tree reaches late are moved to a nearby leaf of an earlier
# branch. Sign-off bounds each port register's clock arrival at the slow corner to the
# mean of all of them plus the port skew limit, and the tree's east branches come about
# 75 ps after its west ones, where the ports are. Sourced as the edits of eco/eco.tcl.
read_spef $::env(PORT_CLOCK_SPEF)

set bound $::env(PORT_CLOCK_BOUND)
set margin $::env(PORT_CLOCK_MARGIN)
set reach [expr {int($::env(PORT_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]

# registers that the port budgets start or end at, as sign-off finds them
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_|scan_)} [get_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} { lappend outputs $port }
}
set port_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne ""} { dict set port_pins [get_full_name $pin] $pin }
}
foreach end [find_timing_paths -to $outputs -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_register_clock]} { dict set port_pins [get_full_name $pin] $pin }
}

set arrivals {}
dict for {name pin} $port_pins {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} continue
    dict set arrivals $name [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "port clock: %d port registers of clk_core, mean arrival %.1f ps, bound %.1f ps" \
    [dict size $arrivals] $mean $bound]

# each leaf of the tree with the mean arrival at its registers and its driver's place
set leaves {}
foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match clknet_leaf_*_clk_core $net_name]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        if {[get_property $pin is_register_clock]} { lappend times [get_property $pin arrival_max_rise] }
    }
    if {$driver eq "" || ![llength $times]} continue
    set box [$driver getBBox]
    dict set leaves $net_name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "port clock: [dict size $leaves] leaves of clk_core"

# The latest leaf within reach whose registers come inside the bound by the margin, so that
# the paths that the register launches lose the least hold. The wire to the leaf adds about
# 0.25 ps an um, and a register that would gain less than 5 ps stays.
set moved {}
set dbu [$block getDbUnitsPerMicron]
dict for {name arrival} $arrivals {
    if {$arrival - $mean <= $bound - $margin} continue
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry time leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $reach} continue
        set time [expr {$time + 0.25 * $distance / $dbu}]
        if {$time - $mean > $bound - $margin} continue
        if {$best eq "" || $time > $best_time} {
            set best $leaf
            set best_time $time
        }
    }
    if {$best eq ""} {
        utl::error FLW 70 [format "port clock: no leaf within reach for %s (%.1f ps over the mean)" \
            $inst_name [expr {$arrival - $mean}]]
    }
    if {$arrival - $best_time < 5.0} continue
    puts [format "port clock: %s from %.1f to about %.1f ps over the mean, on %s" $inst_name \
        [expr {$arrival - $mean}] [expr {$best_time - $mean}] $best]
    eco_rewire $inst_name CLK $best
    lappend touched $best
    lappend moved $inst_name
}
puts "port clock: [llength $moved] registers moved"

# A register clocked earlier launches earlier, so each load of its outputs that is left
# short of the hold target gets delay cells in front of it, one for every 30 ps short.
set hold_target $::env(PORT_CLOCK_HOLD)
set delay_master HB4xp67_ASAP7_75t_R
set count 0
foreach inst_name $moved {
    foreach iterm [[$block findInst $inst_name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [[$iterm getNet] getName]
        foreach pin [get_pins -quiet -of_objects [get_nets $source]] {
            if {[get_property $pin direction] ne "input"} continue
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= $hold_target} continue
            set cells [expr {int(ceil(($hold_target - $slack) / 30.0))}]
            set load [get_full_name $pin]
            set load_inst [string range $load 0 [expr {[string last / $load] - 1}]]
            set load_pin [string range $load [expr {[string last / $load] + 1}] end]
            set input $source
            for {set step 0} {$step < $cells} {incr step} {
                eco_add port_hold_$count $delay_master Y port_hold_net_$count [list A $input]
                set input port_hold_net_$count
                incr count
            }
            eco_rewire $load_inst $load_pin $input
            puts [format "port clock: %s hold slack %.1f ps, %d delay cells in front" $load $slack $cells]
        }
    }
}
puts "port clock: $count delay cells added"
