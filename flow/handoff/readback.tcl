set views $::env(HANDOFF_VIEWS)
set check $::env(HANDOFF_CHECK)
set figures [open $::env(HANDOFF_FIGURES) w]

proc figure {args} {
    puts $::figures [join $args " "]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# every port's worst setup and hold slack, in ns; none where nothing constrains the port
proc port_slacks {} {
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} continue
        set name [get_full_name $port]
        if {$name in {clk_core clk_utmi}} continue
        foreach {side property} {setup slack_max hold slack_min} {
            set slack [get_property $port $property]
            if {$slack ne "" && abs($slack) < 1e6} {
                figure port $name $side [format %.4f $slack]
            }
        }
    }
}

proc load_models {reader} {
    foreach model $::env(HANDOFF_MODELS) {
        read_liberty $::views/takahe_mtt_$model.lib
        set cell [get_lib_cells takahe_mtt_$model/takahe_mtt]
        # bit pins only: one reader lists each bus as a pin of its own too
        set names [lmap pin [get_lib_pins takahe_mtt_$model/takahe_mtt/*] { get_name $pin }]
        set buses [lsort -unique [lmap bit [lsearch -all -inline -regexp $names {\[\d+\]$}] { regsub {\[\d+\]$} $bit {} }]]
        set bits 0
        foreach name $names {
            if {$name ni $buses} {
                incr bits
            }
        }
        figure model $reader $model $bits [get_property $cell area]
    }
}

# every model in the timer
if {$check eq "models"} {
    load_models timer
}

# abstract and models in the layout's reader, with the block placed in a scratch floorplan
if {$check eq "abstract"} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_lef $views/takahe_mtt.lef
    set master [[ord::get_db] findMaster takahe_mtt]
    figure master_class [$master getType]
    figure master_size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
    set pins 0
    foreach term [$master getMTerms] {
        incr pins
        set layers {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        figure pin [$term getName] [$term getSigType] [lsort -unique $layers]
    }
    figure master_pins $pins

    load_models layout

    # a scratch chip: the block at (100, 100), and an SRAM standing in for the PHY in the notch
    set file [open $::env(HANDOFF_FIGURES).v w]
    puts $file "module chip ();\n  takahe_mtt u_block ();\n  $::env(HANDOFF_NEIGHBOUR) u_phy ();\nendmodule"
    close $file
    read_verilog $::env(HANDOFF_FIGURES).v
    link_design chip
    initialize_floorplan -die_area {0 0 3000 1600} -core_area {0 0 3000 1600} -site CoreSite
    set origin {100 100}
    place_inst -name u_block -location $origin -orientation R0 -status FIXED
    set phy [list [expr {100 + [ord::dbu_to_microns [$master getWidth]] / 2 + 10}] \
        [expr {100 + [ord::dbu_to_microns [$master getHeight]] / 2 + 10}]]
    place_inst -name u_phy -location $phy -orientation R0 -status FIXED
    figure placed {*}$origin
    figure neighbour {*}$phy

    set inst [[ord::get_db_block] findInst u_block]
    foreach obstruction [$master getObstructions] {
        set box [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        [$inst getTransform] apply $box
        figure obstruction [[$obstruction getTechLayer] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
    # the placement check fails (DPL-0033) where the neighbour overlaps the block
    set failed [catch { check_placement -verbose } message]
    figure check_placement $failed [regsub -all {\s+} [string trim $message] " "]
}

# antenna figures of each port's net in the routed block: gate and diffusion area from the cells, and
# the largest cumulative ratios of the checker's own report over the net's gates and layers
if {$check eq "antenna"} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
    set report $::env(HANDOFF_FIGURES).rpt
    set tech [ord::get_db_tech]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]

        # the abstract leaves the pin's own shape to the chip, which counts it with its own wire, while
        # the checker counts it with the block's: its area and side area, for the comparison
        set pin_area 0
        set pin_side 0
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set width [ord::dbu_to_microns [$box getDX]]
                set height [ord::dbu_to_microns [$box getDY]]
                lassign [[$box getTechLayer] getThickness] known thickness
                if {!$known} {
                    error "readback: no thickness of layer [[$box getTechLayer] getName]"
                }
                set thickness [ord::dbu_to_microns $thickness]
                set pin_area [expr {$pin_area + $width * $height}]
                set pin_side [expr {$pin_side + 2 * ($width + $height) * $thickness}]
            }
        }

        set gate 0
        set diff 0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            foreach entry [$mterm getDiffArea] {
                set diff [expr {$diff + [lindex $entry 0]}]
            }
            if {[$mterm hasDefaultAntennaModel]} {
                foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
                    set gate [expr {$gate + [lindex $entry 0]}]
                }
            }
        }

        file delete $report
        check_antennas -verbose -net [$net getName] -report_file $report
        set ratios {area - side - cut -}
        set layer ""
        set value ""
        foreach line [split [read_text $report] \n] {
            if {[regexp {^\s*Layer: (\S+)} $line -> layer] || [regexp {^\s*Cumulative area ratio:\s*(\S+)} $line -> value]} {
                continue
            }
            if {![regexp {\((Cumulative area|Cumulative side area)\)} $line -> kind]} {
                continue
            }
            if {$kind eq "Cumulative side area"} {
                set key side
            } elseif {[[$tech findLayer $layer] getType] eq "CUT"} {
                set key cut
            } else {
                set key area
            }
            if {[dict get $ratios $key] eq "-" || $value > [dict get $ratios $key]} {
                dict set ratios $key $value
            }
        }
        figure antenna [$bterm getName] [$bterm getIoType] gate [format %.6f $gate] diff [format %.6f $diff] \
            pin_area [format %.6f $pin_area] pin_side [format %.6f $pin_side] {*}$ratios
    }
}

# the block flat: netlist, parasitics and constraints of one corner
if {$check eq "flat"} {
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty $lib
    }
    read_verilog $views/takahe_mtt.v
    link_design takahe_mtt
    read_spef $views/takahe_mtt_$corner.spef
    read_sdc $views/takahe_mtt_$::env(HANDOFF_MODE).sdc

    figure worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
    figure worst hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
    # a driver without parasitics counts only where its net has a load
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "readback: no annotation count in '$annotation'"
    }
    set loaded 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (\w+)} $line -> section] || $section ne "unannotated" || ![string match " *" $line]} {
            continue
        }
        # an input port drives its net too, which carries the port's name
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "readback: no pin or port $name"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr loaded
        }
    }
    figure unannotated_drivers $unannotated loaded $loaded

    # where the port budgets count from: the reference register's clock arrival, late and early
    set sdc [read_text $views/takahe_mtt_$::env(HANDOFF_MODE).sdc]
    foreach reference [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $sdc]] {
        regexp {\{([^\}]+)\}} $reference -> name
        set pin [get_pins $name]
        figure reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
    port_slacks
}

# the model in a wrapper, against the same port budgets
if {$check eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    read_liberty [lindex $::env(HANDOFF_LIBS_$corner) 0]
    read_liberty $views/takahe_mtt_${mode}_$corner.lib

    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;} [read_text $views/takahe_mtt.v]]
    set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
    set file [open $::env(HANDOFF_FIGURES).v w]
    puts $file "module wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  takahe_mtt u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $::env(HANDOFF_FIGURES).v
    link_design wrapper

    # the budgets against the reference register become budgets against the clock pin, moved by that
    # register's arrival in the flat timing: late for setup, early for hold
    set arrivals {}
    foreach line [split [read_text $::env(HANDOFF_FLAT_FIGURES)] \n] {
        if {[lindex $line 0] eq "reference"} {
            dict set arrivals [lindex $line 1] [lrange $line 2 3]
        }
    }
    set lines {}
    foreach line [split [read_text $views/takahe_mtt_$mode.sdc] \n] {
        if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> kind delay middle pin rest]} {
            if {![dict exists $arrivals $pin]} {
                error "readback: no flat arrival at the reference pin $pin"
            }
            lassign [dict get $arrivals $pin] late early
            set shift [expr {[string match *-max* $middle] ? $late : $early}]
            set delay [expr {$kind eq "input" ? $delay + $shift : $delay - $shift}]
            set line "set_${kind}_delay [format %.4f $delay] $middle $rest"
        }
        lappend lines $line
    }
    set file [open $::env(HANDOFF_FIGURES).sdc w]
    puts $file [join $lines \n]
    close $file
    read_sdc $::env(HANDOFF_FIGURES).sdc

    figure worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
    figure worst hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
    port_slacks
}

close $figures
