set report_folder $::env(REPORTS_DIR)

# constraints as written, read again so that a name that matches nothing shows
set sdc_log $report_folder/3_checks_sdc.log
log_begin $sdc_log
read_sdc $::env(TILE_SDC)
log_end
set log [open $sdc_log]
set unmatched [regexp -all -nocase -line {not found|matches nothing|no objects} [read $log]]
close $log
if {$unmatched > 0} {
    utl::error FLW 50 "$unmatched constraints match nothing, see $sdc_log"
}

set setup_report $report_folder/3_checks_setup.rpt
check_setup -verbose > $setup_report
set report [open $setup_report]
set warnings [regexp -all -nocase -line {warning} [read $report]]
close $report
if {$warnings > 0} {
    utl::error FLW 51 "check_setup: $warnings warnings, see $setup_report"
}

check_placement -verbose -report_file_name $report_folder/3_checks_placement.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_folder/3_checks_grid_$net.rpt
}

set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    utl::error FLW 52 "[llength $loose] supply pins unconnected, first [lrange $loose 0 4]"
}
puts "checks: constraints, setup, placement and supplies clean"

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_folder/3_timing_summary.rpt
report_tns -digits 1 >> $report_folder/3_timing_summary.rpt
report_worst_slack -min -digits 1 >> $report_folder/3_timing_summary.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report_folder/3_timing_paths.rpt

# the router's own slack breakdown by register, where it has one
if {[info exists ::env(TOOL_REPORTS_TCL)]} {
    source $::env(TOOL_REPORTS_TCL)
}
