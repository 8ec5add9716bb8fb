# unit regions: each port's serial engine at the south edge under its pins, and the sideband at the
# west edge; the netlist is flat, so only the units' named registers and clock gates are bound, and
# their logic follows them. The upstream units stay free: bound beside the UTMI+ pins, their traffic
# overflowed the notch corner and the strip above the east row (runs flow_r16 to flow_r18)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_x [ord::dbu_to_microns [$core xMin]]

proc pin_centre {pattern} {
    set xs {}
    set ys {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    if {![llength $xs]} {
        error "regions: no pin matches $pattern"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    return [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
}

proc bind_region {name box prefixes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            continue
        }
        set plain [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "regions: nothing to bind in $name ($prefixes)"
    }
    utl::info FLW 950 "regions: $name holds $count instances in [format {%.1f %.1f %.1f %.1f} {*}$box]"
}

# serial engines: 300 um wide and 150 um deep, centred on each port's seven pins
set engine_half_width 150.0
set engine_depth 150.0
for {set port 0} {$port < 4} {incr port} {
    set x [lindex [pin_centre "ds_*\\\[$port\\\]"] 0]
    set prefixes [list "g_port\[$port\].u_tt_port.u_engine."]
    bind_region engine$port [list [expr {$x - $engine_half_width}] $core_y [expr {$x + $engine_half_width}] $engine_depth] $prefixes
}

# sideband: the west edge, around the hub controller's pins
set sideband_y [lindex [pin_centre "hc_*"] 1]
bind_region sideband [list $core_x [expr {$sideband_y - 150.0}] [expr {$core_x + 250.0}] [expr {$sideband_y + 150.0}]] \
    {u_hub_sideband.}
