set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_OUT)/takahe_mtt_$corner.spef

# the mode's plain constraints without their driving cells: the model would count a driver's delay
# into every arc, and the chip adds its own drivers again
set source [open $::env(HANDOFF_OUT)/takahe_mtt_$mode.sdc]
set lines [split [read $source] \n]
close $source
set undriven [open $work/${mode}_undriven.sdc w]
puts $undriven [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $undriven
read_sdc $work/${mode}_undriven.sdc

write_timing_model -library_name takahe_mtt_${mode}_$corner -cell_name takahe_mtt $work/${mode}_$corner.lib

# leakage of the whole block at this corner, for the model's cell_leakage_power
report_power -digits 9 > $work/${mode}_${corner}_power.txt
