# spare groups for metal-only changes, added after the chains are stitched so that no chain or
# tree takes them; detailed placement legalises them around their planned points
set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file dirname [info script]]
set plan $::env(RESULTS_DIR)/spares.txt

# plan on the globally placed block
set layout $::env(OBJECTS_DIR)/spares_global_place.def
write_def $layout
set anchors {}
foreach {name prefix} $::env(SPARE_ANCHORS) {
    lappend anchors --anchor $name=$prefix
}
set summary [exec python3 $flow_dir/spare_plan.py --def $layout --lef $::env(SC_LEF) \
    --reach $::env(SPARE_REACH) --margin $::env(SPARE_REACH_MARGIN) \
    --base-cells {*}$::env(SPARE_BASE_CELLS) --dense-cells {*}$::env(SPARE_DENSE_CELLS) \
    --dense-logic $::env(SPARE_DENSE_LOGIC) --tie-cell $::env(SPARE_TIE_CELL) \
    --tie-fanout $::env(SPARE_TIE_FANOUT) {*}$anchors --output $plan]
utl::info FLW 960 $summary
file delete $layout

# row orientation by height
set orient_at [dict create]
foreach row [$block getRows] {
    dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient]
}

set region_of [dict create]
set cells {}
set file [open $plan]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        group {
            dict set region_of [lindex $line 1] [lindex $line 4]
        }
        cell {
            lappend cells [lrange $line 1 end]
        }
    }
}
close $file
if {![llength $cells]} {
    error "spares: the plan $plan holds no cells"
}

# instances at their planned points, each group in its region where it has one
set created [dict create]
foreach cell $cells {
    lassign $cell name master_name group x y tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "spares: cannot create $name, the name is taken"
    }
    set y_dbu [ord::microns_to_dbu $y]
    if {![dict exists $orient_at $y_dbu]} {
        error "spares: $name at y = $y um stands on no row"
    }
    $inst setOrient [dict get $orient_at $y_dbu]
    $inst setLocation [ord::microns_to_dbu $x] $y_dbu
    $inst setPlacementStatus PLACED
    set region [dict get $region_of $group]
    if {$region ne "-"} {
        [$block findRegion $region] addInst $inst
    }
    dict set created $name $inst
}

# every input on its group's tie, the outputs open; the gates and ties keep their place in the
# netlist, while the flops stay free because the tree builder stops on a flop it may not touch
foreach cell $cells {
    lassign $cell name master_name group x y tie
    set inst [dict get $created $name]
    set net_name [expr {$tie eq "-" ? "${name}_lo" : "${tie}_lo"}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    foreach iterm [$inst getITerms] {
        if {$tie eq "-" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    if {[[$inst getMaster] isSequential]} {
        continue
    }
    $inst setDoNotTouch 1
}
global_connect

set ties [llength [lsearch -all -index 5 $cells -]]
utl::info FLW 961 "spares: [expr {[llength $cells] - $ties}] cells and $ties ties placed in [dict size $region_of] groups"
