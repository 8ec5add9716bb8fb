set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set row_height 3.78
set site_width 0.48

# the notch, the north-east quarter, belongs to the PHY and its PLL
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set notch [list $notch_x $notch_y $width $height]
set notch_dbu [lmap value $notch {ord::microns_to_dbu $value}]

# rows that reach the notch stop one site short of its west edge, since the cells' wells and implants
# reach 0.24 um past their outline; that includes the top row of the south half, whose upper rail lies
# on the notch's south edge, where the grid puts no via east of the corner
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $notch_dbu 1] || [$box xMax] <= [lindex $notch_dbu 0]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set sites [expr {([lindex $notch_dbu 0] - $x) / [$site getWidth] - 1}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

create_blockage -region $notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch_dbu
}

# sram rows
set sram_master RM_IHPSG13_2P_512x16_c2_bm_bist
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^(.*)u_(ss|res)_ram} $name -> prefix kind] || ![regexp {(\d+)\D*$} $prefix -> port]} {
        error "floorplan: cannot tell the port and kind of $name"
    }
    dict set macros $kind$port $name
}
if {[lsort [dict keys $macros]] ne [lsort {ss0 ss1 ss2 ss3 res0 res1 res2 res3}]} {
    error "floorplan: expected one ss and one res SRAM for each of ports 0 to 3, found [dict keys $macros]"
}

set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set margin 10.0
set abut 5.0
set step [expr {$sram_width + $abut}]

proc snap {value grid direction} {
    set cells [expr {$value / $grid}]
    set cells [expr {$direction eq "up" ? ceil($cells - 1e-6) : floor($cells + 1e-6)}]
    return [format %.3f [expr {$cells * $grid}]]
}

# east row: under the notch from its corner outward, pins south; the notch's edges are the
# outline too, so the row keeps the margin below its south edge
set east_y [snap [expr {$notch_y - $margin - $sram_height}] $row_height down]
set x [snap [expr {$notch_x + $margin}] $site_width up]
foreach kind {res2 res3 ss3} {
    place_macro -macro_name [dict get $macros $kind] -location [list $x $east_y] -orientation R0 -exact
    set x [expr {$x + $step}]
}

# north top row: against the north edge from the notch outward, pins south
set top_y [snap [expr {$height - $margin - $sram_height}] $row_height down]
set x [snap [expr {$notch_x - $margin - $sram_width}] $site_width down]
foreach kind {res0 ss0 ss2} {
    place_macro -macro_name [dict get $macros $kind] -location [list $x $top_y] -orientation R0 -exact
    set x [expr {$x - $step}]
}

# north lower row: west part, on the corner quadrant, pins north into the channel
set lower_y [snap $notch_y $row_height up]
set x [snap $margin $site_width up]
foreach kind {ss1 res1} {
    place_macro -macro_name [dict get $macros $kind] -location [list $x $lower_y] -orientation MX -exact
    set x [expr {$x + $step}]
}

set channel [expr {$top_y - ($lower_y + $sram_height)}]
if {$channel < 160.0} {
    error "floorplan: the north channel is $channel um, under 160 um"
}
foreach kind [dict keys $macros] {
    set box [[$block findInst [dict get $macros $kind]] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
    set clear [expr {min($x1, $y1, $width - $x2, $height - $y2)}]
    if {$x2 > $notch_x} {
        set clear [expr {min($clear, $notch_y - $y2)}]
    }
    if {$y2 > $notch_y} {
        set clear [expr {min($clear, $notch_x - $x2)}]
    }
    if {$clear < $margin - 1e-3} {
        error "floorplan: $kind leaves [format %.2f $clear] um to the outline, under $margin um"
    }
}

# halos: 20 um on the pin edge, the abutment gap on the others
set halo 20.0
foreach kind [dict keys $macros] {
    set inst [$block findInst [dict get $macros $kind]]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {$x1 - $abut}] [expr {$y1 - $halo}] [expr {$x2 + $abut}] [expr {$y2 + $abut}]]
    } else {
        set region [list [expr {$x1 - $abut}] [expr {$y1 - $abut}] [expr {$x2 + $abut}] [expr {$y2 + $halo}]]
    }
    set region [list [expr {max([lindex $region 0], 0)}] [expr {max([lindex $region 1], 0)}] \
        [expr {min([lindex $region 2], $width)}] [expr {min([lindex $region 3], $height)}]]
    create_blockage -region $region
}

# soft blockage at the channel mouth keeps room for the wires that leave the channel
set res1 [[$block findInst [dict get $macros res1]] getBBox]
set mouth_x [expr {[ord::dbu_to_microns [$res1 xMax]] + $abut}]
create_blockage -soft -region [list $mouth_x [expr {$lower_y + $sram_height + $halo}] \
    [expr {$mouth_x + 80.0}] [expr {$top_y - $halo}]]
