set step $::env(FILL_BOUND_STEP)
set out $::env(FILL_BOUND_OUT)

proc read_layout {def} {
    foreach lef $::env(FILL_BOUND_LEFS) {
        read_lef $lef
    }
    read_def $def
}

proc fill_counts {block} {
    set counts {}
    foreach fill [$block getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    return $counts
}

# fill on the given layers becomes boxes of a special VSS wire and leaves the fill table: sign-off's
# extractor passes over fill on no net, but reads the boxes of a special wire as neighbours
proc ground_fill {block layers} {
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    set grounded {}
    foreach fill [$block getFills] {
        set layer [$fill getTechLayer]
        if {[$layer getName] ni $layers} {
            continue
        }
        set box [$fill getRect]
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        lappend grounded $fill
    }
    foreach fill $grounded {
        odb::dbFill_destroy $fill
    }
    return [llength $grounded]
}

# scratch copies: the filled block as it stands and the same with every fill shape grounded
if {$step eq "ground"} {
    read_db $::env(FILL_BOUND_SOURCE)
    set block [ord::get_db_block]
    set figures [open $out/fills.txt w]
    puts $figures "source $::env(FILL_BOUND_SOURCE)"
    if {[llength [$block getFills]]} {
        puts $figures "rules flow"
    } else {
        density_fill -rules $::env(FILL_BOUND_RULES)
        puts $figures "rules $::env(FILL_BOUND_RULES_FROM)"
    }
    set counts [fill_counts $block]
    if {![dict size $counts]} {
        error "fill_bound: no metal fill in $::env(FILL_BOUND_SOURCE)"
    }
    dict for {layer count} $counts {
        puts $figures "fill $layer $count"
    }
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/wire_length.txt
    write_def $out/filled.def

    set grounded [ground_fill $block [dict keys $counts]]
    if {[llength [$block getFills]]} {
        error "fill_bound: [llength [$block getFills]] fill shapes left after grounding"
    }
    puts $figures "grounded $grounded"
    close $figures
    write_def $out/grounded.def
}

# nominal extraction of one variant: nofill (fill shapes removed), filled (fill on no net), grounded,
# or the name of one layer whose fill alone is grounded
if {$step eq "extract"} {
    set variant $::env(FILL_BOUND_VARIANT)
    read_layout $out/[expr {$variant eq "grounded" ? "grounded" : "filled"}].def
    set block [ord::get_db_block]
    if {$variant eq "nofill"} {
        foreach fill [$block getFills] {
            odb::dbFill_destroy $fill
        }
    } elseif {$variant ni {filled grounded}} {
        if {![ground_fill $block [list $variant]]} {
            error "fill_bound: no fill on $variant"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FILL_BOUND_RCX_RULES)
    write_spef $::env(FILL_BOUND_SPEF)
}

# one corner and one mode a session: every endpoint's worst slack, and the worst paths through the
# matcher's nets that are routed on Metal5
if {$step eq "time"} {
    foreach lib $::env(FILL_BOUND_LIBS) {
        read_liberty $lib
    }
    read_layout $out/filled.def

    set source [open $::env(FILL_BOUND_SPEF)]
    set text [read $source]
    close $source
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "fill_bound: $::env(FILL_BOUND_SPEF) is not in units of 1 pF"
    }
    set scaled $::env(FILL_BOUND_FIGURES).spef
    set target [open $scaled w]
    puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $::env(FILL_BOUND_SCALE) PF"] $text]
    close $target
    unset text
    read_spef $scaled
    file delete $scaled

    set ::clock_tree_built 1
    read_sdc $::env(FILL_BOUND_SDC)
    set_propagated_clock [all_clocks]

    set figures [open $::env(FILL_BOUND_FIGURES) w]
    puts $figures "worst setup [format %.4f [sta::worst_slack -max]]"
    puts $figures "worst hold [format %.4f [sta::worst_slack -min]]"

    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
        foreach end $ends {
            set clock [get_property $end endpoint_clock]
            set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
            puts $figures "end $check $clock [get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]]"
        }
    }

    # nets of the matcher with wire on Metal5, from the router's lengths; clock pins are left out
    set metal5 {}
    set lengths [open $out/wire_length.txt]
    foreach line [split [read $lengths] \n] {
        if {[lindex $line 0] eq "drt:" && [lindex $line 9] > 0} {
            dict set metal5 [string map {\\ ""} [lindex $line 1]] 1
        }
    }
    close $lengths
    set pins {}
    foreach pin [get_pins -of_objects [get_cells u_csplit_matcher.*]] {
        if {![string match */CLK [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set nets {}
    foreach net [get_nets -of_objects $pins] {
        if {[dict exists $metal5 [get_full_name $net]]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "fill_bound: no net of the matcher is routed on Metal5"
    }
    puts $figures "matcher_nets [llength $nets] [join [lmap net $nets { get_full_name $net }] " "]"
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -through $nets -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack]
        foreach path $paths {
            puts $figures "matcher $check [format %.4f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        }
    }
    close $figures
}
