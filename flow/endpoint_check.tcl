# every data pin and output port must be timed, and every register clocked, once the chains are
# stitched. The spare flops (prefix spare_) are unclocked on purpose, so they are taken out of that
# rule by name and counted against the plan instead, with their ties; plan "" means that no spare
# may exist yet
proc check_endpoints {plan} {
    set block [ord::get_db_block]
    set faults {}

    set planned [dict create]
    if {$plan ne ""} {
        if {![file readable $plan]} {
            error "constraints: cannot run, no spare plan $plan"
        }
        set file [open $plan]
        while {[gets $file line] >= 0} {
            if {[lindex $line 0] eq "cell"} {
                dict set planned [lindex $line 1] [list [lindex $line 2] [lindex $line 6]]
            }
        }
        close $file
        if {![dict size $planned]} {
            error "constraints: cannot run, the spare plan $plan holds no cells"
        }
    }

    # spares by kind, each input on a planned tie of its own group, each output open
    set found [dict create]
    set spare_flops [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        dict incr found $master
        if {![dict exists $planned $name]} {
            lappend faults "$name ($master) carries the spare prefix but is in no plan"
            continue
        }
        lassign [dict get $planned $name] planned_master tie
        if {$master ne $planned_master} {
            lappend faults "$name is $master, planned as $planned_master"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver [expr {$tie eq "-" ? "NULL" : [$block findInst $tie]}]
                if {$net eq "NULL"} {
                    lappend faults "$name/$pin is unconnected"
                } elseif {$driver eq "NULL" || [lsearch -exact [lmap other [$net getITerms] {$other getInst}] $driver] < 0} {
                    lappend faults "$name/$pin is on [$net getName], which its tie $tie does not drive"
                }
            } elseif {$net ne "NULL"} {
                # a tie drives spare inputs only, any other spare output drives nothing
                set loads [lmap other [$net getITerms] {
                    expr {$other ne $iterm && ($tie ne "-" || ![string match spare_* [[$other getInst] getName]]) ? [$other getInst] : [continue]}
                }]
                if {[llength $loads] || [llength [$net getBTerms]]} {
                    lappend faults "$name/$pin drives [llength $loads] cells and [llength [$net getBTerms]] ports on [$net getName]"
                }
            }
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            dict set spare_flops $name 1
        }
    }
    foreach kind [lsort -unique [concat [dict keys $found] [lmap entry [dict values $planned] {lindex $entry 0}]]] {
        set want [llength [lsearch -all -index 0 [dict values $planned] $kind]]
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$want != $have} {
            lappend faults "$have spare $kind, the plan has $want"
        }
    }

    # the timing gaps, less the clock pins of the spare flops, which must each be there once; a
    # heading stays unless every pin under it was such a clock pin
    with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock}
    set kept {}
    set heading ""
    set items {}
    set set_aside 0
    set unclocked 0
    foreach line [concat [split $gaps \n] [list "end"]] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![string match " *" $line]} {
            if {($heading ne "" || [llength $items]) && ([llength $items] || !$set_aside)} {
                lappend kept {*}[expr {$heading eq "" ? {} : [list $heading]}] {*}$items
            }
            set heading $line
            set items {}
            set set_aside 0
            continue
        }
        set object [string trim $line]
        if {[string match "*unclocked*" $heading] && [string match */CLK $object]
                && [dict exists $spare_flops [file dirname $object]]} {
            incr unclocked
            incr set_aside
            continue
        }
        lappend items $line
    }
    if {$unclocked != [dict size $spare_flops]} {
        lappend faults "$unclocked spare flops unclocked, [dict size $spare_flops] spare flops found"
    }

    set spares [expr {[tcl::mathop::+ 0 {*}[dict values $found]]}]
    if {[llength $kept]} {
        puts [join $kept \n]
    }
    foreach fault [lrange $faults 0 19] {
        puts "Error: $fault"
    }
    if {[llength $kept]} {
        error "constraints: endpoints are left untimed"
    }
    if {[llength $faults]} {
        error "constraints: [llength $faults] faults among $spares spare instances"
    }
    utl::info FLW 962 "constraints: every endpoint timed, $spares spare instances as planned, $unclocked spare flops unclocked"
}
