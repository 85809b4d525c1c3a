set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(ECO_LAYER_RC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set added {}
set removed {}
set touched {}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 60 "eco: no net $name in the routed database"
    }
    return $net
}

# edits of the plan
proc eco_add {name master_name out_pin net_name inputs} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 61 "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block $net_name]
    [$inst findITerm $out_pin] connect $net
    foreach {pin source} $inputs {
        [$inst findITerm $pin] connect [net_of $source]
        lappend ::touched $source
    }
    lappend ::added $name
    lappend ::touched $net_name
    dict set ::outputs $name $out_pin
}

proc eco_rewire {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 62 "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [net_of $net_name]
}

proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 63 "eco: no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend ::touched [$net getName]
        }
    }
    lappend ::removed [list $inst_name [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
}

# fill and decaps out, each remembered with its place
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fill] fill and decap cells taken out"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

source $::env(ECO_EDITS)

# nets that lost every pin go with their driver
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# new cells start at the middle of the pins they connect to
foreach round {1 2} {
    foreach name $added {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[lsearch -exact $added [$peer getName]] >= 0 && $round == 1} continue
                set box [$peer getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# only the new cells move
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach name $added {
    set inst [$block findInst $name]
    puts "eco: placed $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# fill back in place, except where a new cell now stands
set boxes {}
foreach name $added {
    lappend boxes [[$block findInst $name] getBBox]
}
set restored 0
foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
        if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
            set clear 0
            break
        }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
}
puts "eco: [expr {[llength $fill] - $restored}] fill and decap cells left out where new cells stand"
set fill_masters [lsort -unique [lmap entry $fill {lindex $entry 1}]]
filler_placement -prefix ECO_FILL_ $fill_masters
check_placement -verbose
global_connect

# the changed nets are routed again
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental

# repair of the new cells alone: a larger drive of the same gate where a path through
# one misses setup or its output slew misses the limit; a hold miss stops the stage
estimate_parasitics -global_routing
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
foreach name $added {
    set inst [$block findInst $name]
    set pin [get_pins $name/[dict get $outputs $name]]
    while 1 {
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/eco_electrical.txt
        set electrical [open $::env(ECO_REPORTS)/eco_electrical.txt]
        set misses [regexp -all -- "\\m$name/" [read $electrical]]
        close $electrical
        puts "eco: $name [[$inst getMaster] getName] setup slack $late ps, hold slack $early ps, slew or load misses $misses"
        if {$early < $hold_margin} {
            utl::error FLW 64 "eco: $name misses hold by [expr {$hold_margin - $early}] ps"
        }
        if {$late >= $setup_margin && $misses == 0} break
        set master [$inst getMaster]
        if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> stem drive flavour]} {
            utl::error FLW 65 "eco: $name ([$master getName]) misses and has no larger drive"
        }
        set larger NULL
        foreach step {1 2 3 4} {
            set candidate [$db findMaster $stem[expr {$drive + $step}]$flavour]
            if {$candidate ne "NULL"} {
                set larger $candidate
                break
            }
        }
        if {$larger eq "NULL"} {
            utl::error FLW 66 "eco: $name ([$master getName]) misses at its largest drive"
        }
        $inst swapMaster $larger
        estimate_parasitics -global_routing
    }
}

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

set report [open $::env(ECO_REPORTS)/eco_edits.txt w]
foreach name $added {
    set inst [$block findInst $name]
    puts $report "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed {
    puts $report "removed $entry"
}
foreach name $rerouted {
    puts $report "rerouted $name"
}
close $report
write_db $::env(ECO_OUT)
