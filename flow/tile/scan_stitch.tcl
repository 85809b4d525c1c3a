set chain_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {2.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 30 "only $total scan flops"
}

# one chain for each of four vertical bands of equal flop count, walked
# row by row in alternating direction
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set ordered {}
    foreach member $members {
        lassign $member x y inst
        set band [expr {int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # SDFH has only QN, so the chain inverts at every flop
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach entry $ordered {
        set inst [lindex $entry 2]
        set scan_in_pin [$inst findITerm SI]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the rtl ties scan_out low, and the tie cell gives way to the chain's last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    set buffer NULL
    set tie_net $port_net
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tie_net [[$buffer findITerm A] getNet]
        set driver [$tie_net getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 31 "scan_out\[$chain\] is not tied low"
    }
    odb::dbInst_destroy [$driver getInst]
    # port buffers skipped the tied port, so the chain's end gets its own
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $port_net
        set port_x [[$port getBBox] xMin]
        set core [$block getCoreArea]
        set top_row [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
        $buffer setLocation [expr {max([$core xMin], min($port_x, [$core xMax] - $dbu))}] $top_row
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain has [llength $ordered] flops"
}

# supplies of the new buffers
global_connect
