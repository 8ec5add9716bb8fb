set results $::env(HOLD_RESULTS)
set database $results/6_final.odb
set constraints $results/6_final.sdc
set parasitics $results/6_final_fast.spef
foreach file [list $database $constraints $parasitics] {
    if {![file readable $file]} {
        error "hold report: cannot read $file"
    }
}
if {[llength $::env(HOLD_CELLS)] == 0} {
    error "hold report: HOLD_CELLS names no cell"
}

# both corners, because the constraints take their driving cells from the slow library
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $database
read_sdc $constraints

# the final report has already scaled this copy of the extraction to the fast corner, so it is read
# as it stands and nothing is written into the input folder. The warning of nets without parasitics
# that follows is the slow corner's, which is not timed here.
read_spef -corner fast $parasitics

# worst hold path
set paths [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
    error "hold report: no hold path is timed at the fast corner"
}
set worst [lindex $paths 0]
puts [format "worst hold, fast corner: %+.3f ns" [expr {[$worst slack] * 1e9}]]
puts "  from [get_full_name [$worst startpoint]]"
puts "  to   [get_full_name [$worst endpoint]]"

# flop inputs by clock, SRAM masters
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    foreach pin [all_registers -clock $name -data_pins] {
        dict set register_clock [get_full_name $pin] $name
    }
}
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

# what a net drives, looking through buffers, inverters and further delay cells
proc net_loads {net} {
    set loads {}
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loads {output ports}
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set name [get_full_name $pin]
        if {[lsearch -exact $::macros [get_property $cell ref_name]] >= 0} {
            lappend loads {SRAM inputs}
        } elseif {[dict exists $::register_clock $name]} {
            lappend loads "[dict get $::register_clock $name] flop inputs"
        } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
            lappend loads {*}[net_loads [get_nets -of_objects $outputs]]
        } else {
            lappend loads other
        }
    }
    return $loads
}

# a delay cell counts once, under the first kind of load in this list that it drives
set kinds [concat {{SRAM inputs}} [lmap name $clocks {format "%s flop inputs" $name}] {{output ports} other}]
foreach kind $kinds {
    dict set count $kind 0
}
set total 0
foreach master $::env(HOLD_CELLS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [net_loads [get_nets -of_objects $output]]
        foreach kind $kinds {
            if {$kind in $loads || $kind eq "other"} {
                dict incr count $kind
                break
            }
        }
        incr total
    }
}

puts "delay cells of hold repair ($::env(HOLD_CELLS)): $total"
foreach kind $kinds {
    puts [format "  %-26s %5d" $kind [dict get $count $kind]]
}
