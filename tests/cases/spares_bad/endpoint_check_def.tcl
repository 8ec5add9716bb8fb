# the flow's endpoint check on a placed DEF, outside the flow
foreach lef $::env(SPARES_CHECK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SPARES_CHECK_LIBS) {
    read_liberty $liberty
}
read_def $::env(SPARES_CHECK_DEF)
read_sdc $::env(SPARES_CHECK_SDC)
source $::env(SPARES_CHECK_FLOW)/endpoint_check.tcl
check_endpoints $::env(SPARES_CHECK_PLAN)
