# the hop register and one column per skid entry stand at the west edge, one
# flop pitch apart, and the adders and the delay line share the width east of them
set datapath {
    add0_stage1  0.08 {^u_add0\.s1_}
    delay_0      0.13 {^g_delay\[0\]\.}
    add0_stage2  0.22 {^u_add0\.s2_}
    delay_1      0.27 {^g_delay\[1\]\.}
    add0_stage3  0.36 {^u_add0\.s3_}
    delay_2      0.42 {^g_delay\[2\]\.}
    add0_stage4  0.48 {^u_add0\.out_}
    delay_3      0.53 {^g_delay\[3\]\.}
    add1_stage1  0.61 {^u_add1\.s1_}
    add1_stage2  0.72 {^u_add1\.s2_}
    add1_stage3  0.84 {^u_add1\.s3_}
    add1_stage4  0.96 {^u_add1\.out_}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set column_pitch [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth] + 0.3 * [$block getDbUnitsPerMicron]}]

set entries {}
foreach inst [$block getInsts] {
    if {[regexp {^g_skid\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> entry]} {
        dict set entries $entry 1
    }
}

# slice, column centre in database units, registers
set slices [list hop [expr {$core_x0 + 0.5 * $column_pitch}] {^hop_}]
set column 1
foreach entry [lsort -integer [dict keys $entries]] {
    lappend slices skid_$entry [expr {$core_x0 + ($column + 0.5) * $column_pitch}] "^g_skid\\\[$entry\\\]\\."
    incr column
}
set datapath_x0 [expr {$core_x0 + ($column + 1) * $column_pitch}]
foreach {slice share pattern} $datapath {
    lappend slices $slice [expr {$datapath_x0 + $share * ($core_x1 - $datapath_x0)}] $pattern
}

set dbu [$block getDbUnitsPerMicron]

# rows and what already stands in them (end caps, taps)
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_count [llength $rows]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
array unset ::slice_taken
array set ::slice_taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set index 0} {$index < $row_count} {incr index} {
        if {[lindex $rows $index 0] == [$box yMin]} {
            lappend ::slice_taken($index) [list [$box xMin] [$box xMax]]
        }
    }
}

proc is_free {index x0 x1} {
    if {![info exists ::slice_taken($index)]} { return 1 }
    foreach span $::slice_taken($index) {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    return 1
}

proc bit_of {name} {
    regsub {\$.*$} $name {} name
    if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set sites_file [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites_file "instance\tx_um\ty_um"
set placed_total 0
foreach {slice centre pattern} $slices {
    set members {}
    foreach inst $flops {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend members [list [bit_of $name] $name $inst]
        }
    }
    if {![llength $members]} {
        utl::error FLW 40 "slice $slice matches no register ($pattern)"
    }
    set members [lsort -dictionary -index 1 $members]
    set members [lsort -integer -index 0 $members]

    set count [llength $members]
    set width 0
    foreach member $members {
        set width [expr {max($width, [[[lindex $member 2] getMaster] getWidth])}]
    }
    set pitch [expr {$width + 2 * $site_width}]
    set columns [expr {int(ceil($count / (0.85 * $row_count)))}]
    set per_column [expr {int(ceil($count / double($columns)))}]
    set row_step [expr {$row_count / double($per_column)}]
    set left [expr {$centre - $columns * $pitch / 2}]
    set left [expr {$core_x0 + int(($left - $core_x0) / $site_width) * $site_width}]
    set left [expr {max($core_x0 + 4 * $site_width, min($left, $core_x1 - $columns * $pitch - 4 * $site_width))}]

    # bottom to top by bit, side by side where one flop per row does not fit
    set position 0
    foreach member $members {
        set inst [lindex $member 2]
        set inst_width [[$inst getMaster] getWidth]
        set index [expr {int(($position / $columns) * $row_step)}]
        set x [expr {$left + ($position % $columns) * $pitch}]
        set found 0
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
            set try_x [expr {$x + $shift * $site_width}]
            if {[is_free $index $try_x [expr {$try_x + $inst_width}]]} {
                set x $try_x
                set found 1
                break
            }
        }
        if {!$found} {
            utl::error FLW 41 "no free site for [$inst getName] near row $index"
        }
        set row [lindex $rows $index 1]
        # FIRM, which DEF writes as FIXED, so the placers put the logic round them and never move them
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex $rows $index 0]
        $inst setPlacementStatus FIRM
        lappend ::slice_taken($index) [list $x [expr {$x + $inst_width}]]
        puts $sites_file [format "%s\t%.3f\t%.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {[lindex $rows $index 0] / double($dbu)}]]
        incr position
    }
    puts [format "slices: %-12s %5d flops in %d columns from x = %.2f um" $slice $count $columns [expr {$left / double($dbu)}]]
    incr placed_total $count
}
close $sites_file
puts "slices: $placed_total of [llength $flops] flops placed in slices"
