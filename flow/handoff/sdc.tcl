set corners {slow typ fast}

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_OUT)/takahe_mtt_$corner.spef
}

# the port budgets take the register nearest the mean clock arrival at all three corners at once
set ::clock_tree_built 1
set ::env(TIMING_MODE) $::env(HANDOFF_MODE)
source $::env(HANDOFF_CONSTRAINTS)

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WORK)/$::env(HANDOFF_MODE).sdc
