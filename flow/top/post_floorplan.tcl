source [file join [file dirname [info script]] .. tile scan_swap.tcl]

# one tie cell for each SRAM's write mask
# A tie cell for each of the 64 mask pins stacks up along the SRAM's pin edge,
# and those at park SRAM A, whose pins face the crowded intake rows, were drawn
# over the edge, where their wires to the pins broke spacing and shorted.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams $inst
    }
}
set merged 0
foreach inst $srams {
    set shared ""
    foreach iterm [$inst getITerms] {
        if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set ties {}
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {$driver ne $inst && [string match TIEHI* [[$driver getMaster] getName]]} {
                lappend ties $driver
            }
        }
        if {[llength $ties] != 1 || [llength [$net getITerms]] != 2} {
            continue
        }
        if {$shared eq ""} {
            set shared $net
            continue
        }
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $net
        incr merged
    }
}
puts "write mask ties merged: $merged"
