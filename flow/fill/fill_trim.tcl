set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set edge [ord::microns_to_dbu $::env(FILL_EDGE_DISTANCE)]
set keepout [ord::microns_to_dbu $::env(FILL_MACRO_KEEPOUT)]

# zones, by reason; the notch is the north-east quarter, and the edge band runs along every edge of
# the L, the notch's two edges included
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
set zones [list notch $notch]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend zones macro [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
foreach band [list \
    [list 0 0 $edge $height] \
    [list 0 0 $width $edge] \
    [list [expr {$width - $edge}] 0 $width $height] \
    [list 0 [expr {$height - $edge}] $width $height] \
    [list [expr {$width / 2 - $edge}] [expr {$height / 2 - $edge}] $width $height]] {
    lappend zones edge $band
}

# a fill that overlaps a zone goes, under the first reason that holds
set removed {}
set counts [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set x1 [$rect xMin]
    set y1 [$rect yMin]
    set x2 [$rect xMax]
    set y2 [$rect yMax]
    set reason kept
    foreach {kind zone} $zones {
        if {$kind eq "macro" && $layer in $::env(FILL_MACRO_OPEN_LAYERS)} {
            continue
        }
        lassign $zone a1 b1 a2 b2
        if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
            set reason $kind
            break
        }
    }
    dict incr counts "$layer $reason"
    if {$reason ne "kept"} {
        lappend removed $fill
    }
}
foreach fill $removed {
    odb::dbFill_destroy $fill
}

# record
set report [open $::env(REPORTS_DIR)/6_fill_trim.txt w]
puts $report [format "%-10s %9s %9s %9s %9s" layer kept notch macro edge]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set row [list $layer]
    foreach reason {kept notch macro edge} {
        lappend row [expr {[dict exists $counts "$layer $reason"] ? [dict get $counts "$layer $reason"] : 0}]
    }
    puts $report [format "%-10s %9d %9d %9d %9d" {*}$row]
}
close $report
puts "fill trim: [llength $removed] fill shapes removed, [llength [$block getFills]] kept\
    (edge $::env(FILL_EDGE_DISTANCE) um, macro keep-out $::env(FILL_MACRO_KEEPOUT) um)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
