set work $::env(HANDOFF_WORK)
set out $::env(HANDOFF_OUT)

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# abstract, reshaped into the L afterwards
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# netlists; fill cells carry neither function nor timing, so only the supply netlist keeps them
if {[llength $::env(HANDOFF_FILL_CELLS)] == 0} {
    error "views: no fill cells named"
}
write_verilog -remove_cells $::env(HANDOFF_FILL_CELLS) $out/takahe_mtt.v
write_verilog -include_pwr_gnd $out/takahe_mtt_pg.v
