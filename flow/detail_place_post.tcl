# the endpoint rule again, now with the spares in and legalised
source [file join [file dirname [info script]] endpoint_check.tcl]
check_endpoints $::env(RESULTS_DIR)/spares.txt

# the stock detailed placement step reads the platform's wire values; time the result with the block's own
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/3_place_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > $reports/3_place_hold_$corner.rpt
}
set file [open $reports/3_place_slack.txt w]
foreach corner {slow fast} {
    puts $file "$corner setup_wns [format %.3f [sta::worst_slack -corner $corner -max]] setup_tns [format %.3f [sta::total_negative_slack -corner $corner -max]]"
    puts $file "$corner hold_wns [format %.3f [sta::worst_slack -corner $corner -min]] hold_tns [format %.3f [sta::total_negative_slack -corner $corner -min]]"
}
close $file

# worst paths with their logic depth, for the timing review
set file [open $reports/3_place_paths_slow.txt w]
puts $file "slack_ns depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [[$path_end startpoint] instance]
    set end [[$path_end endpoint] instance]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne $start && $inst ne $end} {
            lappend cells [get_full_name $inst]
        }
    }
    set slack [format %.3f [expr {[$path_end slack] * 1e9}]]
    puts $file [join [list $slack [llength [lsort -unique $cells]] [get_full_name [$path_end startpoint]] \
        [get_full_name [$path_end endpoint]]]]
}
close $file

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
