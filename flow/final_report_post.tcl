set flow_dir [file dirname [info script]]
source $flow_dir/stage_timing.tcl
set results $::env(RESULTS_DIR)

# the stock extraction counts the metal fill, which is on no net, and sign-off's extraction does not
# see it; that reading is kept as 6_final_filled, and the records are taken from the block without fill
file rename -force $results/6_final.spef $results/6_final_filled.spef
read_corner_extraction $results/6_final_filled.spef
report_stage_timing 6_final_filled

set fills [[ord::get_db_block] getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
utl::info FLW 945 "final report: [llength $fills] fill shapes left out of the extraction below"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_corner_extraction $results/6_final.spef
report_stage_timing 6_final

report_wire_length -net [get_nets *] -detailed_route -verbose -file $results/6_final_wire_length.txt
source $flow_dir/clock_cells.tcl
