set flow_dir [file dirname [info script]]
set ::eco_flow_dir $flow_dir
source $flow_dir/stage_timing.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc read_extraction {results name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/$name.spef
    read_corner_extraction $results/$name.spef
}

# the checks of sign-off's slack and electrical groups that the routed block misses, by kind; slack
# counts as missed under a small margin, since this extraction has read a little more slack than
# sign-off's on the same layout. Sign-off also times shift, where scan_en is free and the raw resets
# bypass their synchronizers, so setup, hold and the limits are checked in that mode too
proc misses {stage} {
    set found {}
    foreach corner {slow fast} {
        foreach {side kind} {max setup min hold} {
            set slack [sta::worst_slack -corner $corner -$side]
            if {$slack < [floor $kind $corner]} {
                dict lappend found $kind "$kind $corner [format %.3f $slack] ns"
            }
        }
    }
    foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            dict lappend found limits "$count pins over their $limit limit"
        }
    }
    set start [clock seconds]
    enter_shift $stage
    write_shift_reports $stage
    set slack [sta::worst_slack -corner slow -max]
    if {$slack < $::env(SHIFT_SETUP_FLOOR)} {
        dict lappend found shift_setup "shift setup slow [format %.3f $slack] ns ([worst_shift_path])"
    }
    set slack [sta::worst_slack -corner fast -min]
    if {$slack < $::env(ECO_HOLD_MARGIN)} {
        dict lappend found shift_hold "shift hold fast [format %.3f $slack] ns"
    }
    foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            dict lappend found shift_limits "$count pins over their $limit limit in shift"
        }
    }
    leave_shift $stage
    utl::info FLW 974 "$stage: shift timed in [expr {[clock seconds] - $start}] s"
    return $found
}

# the routed slack must also stay at or above the global route's prediction less that stage's margin
# (the technology set-up's stage margins); the setup floor at the slow corner is raised to it, with
# 0.01 ns for the difference between this extraction and sign-off's
proc correlation_floor {} {
    set report [open $::env(REPORTS_DIR)/5_1_grt_slack.txt]
    set text [read $report]
    close $report
    if {![regexp -line {^slow setup_wns (-?[0-9.]+)} $text -> predicted]} {
        error "eco: no slow setup slack in 5_1_grt_slack.txt"
    }
    set table [open $::eco_flow_dir/setup/margins.csv]
    set margin ""
    foreach line [split [read $table] \n] {
        set fields [split $line ,]
        if {[lindex $fields 0] eq "global_route"} {
            set margin [lindex $fields 2]
        }
    }
    close $table
    if {$margin eq ""} {
        error "eco: no global_route margin in margins.csv"
    }
    return [expr {$predicted - $margin + 0.01}]
}
set ::setup_floor [expr {max($::env(ECO_SETUP_MARGIN), [correlation_floor])}]

proc floor {kind corner} {
    if {$kind eq "hold"} {
        return $::env(ECO_HOLD_MARGIN)
    }
    if {$corner eq "slow"} {
        return $::setup_floor
    }
    return $::env(ECO_SETUP_MARGIN)
}

proc describe {found} {
    if {![dict size $found]} {
        return "nothing"
    }
    return [join [concat {*}[dict values $found]] "; "]
}

# what sign-off failed on the last final layout, where its list is given; the repairs below go by
# this session's own timing in both modes
set record [open $reports/6_eco.txt w]
if {[info exists ::env(ECO_SIGNOFF_ITEMS)] && $::env(ECO_SIGNOFF_ITEMS) ne ""} {
    set source [open $::env(ECO_SIGNOFF_ITEMS)]
    foreach line [split [string trim [read $source]] \n] {
        puts $record "sign-off: $line"
    }
    close $source
}

# the routed block, extracted and timed at both corners as sign-off times it
set_propagated_clock [all_clocks]
read_extraction $results 6_eco_before
set found [misses 6_eco_before]
puts $record "before: [describe $found]"
report_stage_timing 6_eco_before
if {![dict size $found]} {
    close $record
    utl::info FLW 940 "eco: the routed block meets setup, hold and the electrical limits; nothing to repair"
    return
}

# only what misses is repaired: fillers out, cells sized and added, touched nets routed again;
# a reroute can lengthen a neighbour past a limit, so rounds go on while they leave misses
set_dont_use $::env(DONT_USE_CELLS)
set rounds $::env(ECO_ROUNDS)
set left $found
for {set round 1} {$round <= $rounds && [dict size $left]} {incr round} {
    remove_fillers
    global_route -start_incremental
    if {[dict exists $left limits]} {
        repair_design -verbose
    }
    if {[dict exists $left shift_limits]} {
        enter_shift 6_eco
        repair_design -verbose
        leave_shift 6_eco
    }
    if {[dict exists $left setup]} {
        repair_timing -setup -setup_margin $::setup_floor -verbose
    }
    if {[dict exists $left shift_setup]} {
        repair_shift 6_eco {}
    }
    if {[dict exists $left hold]} {
        unset_dont_use $::env(HOLD_CELLS)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        set_dont_use $::env(HOLD_CELLS)
    }
    if {[dict exists $left shift_hold]} {
        enter_shift 6_eco
        unset_dont_use $::env(HOLD_CELLS)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        set_dont_use $::env(HOLD_CELLS)
        leave_shift 6_eco
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
    set drc [open $reports/6_eco_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
    if {$violations} {
        error "eco: detailed route left $violations violations, see $reports/6_eco_drc.rpt"
    }
    filler_placement $::env(FILLER_CELLS)
    global_connect
    check_placement -verbose
    if {[check_antennas -report_file $reports/eco_antennas.log]} {
        error "eco: antenna violations after the repair"
    }
    read_extraction $results 6_eco_after
    set left [misses 6_eco_after]
    puts $record "after round $round: [describe $left]"
}
close $record
report_stage_timing 6_eco_after
orfs_write_db $results/6_1_fill.odb
utl::info FLW 941 "eco: before [describe $found]; after [describe $left]"
if {[dict size $left]} {
    error "eco: the repair left [describe $left]"
}
