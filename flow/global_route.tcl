# one global route of a placed level, for its congestion
foreach library $::env(ROUTE_LIBS) {
  read_liberty $library
}
read_db $::env(ROUTE_DB)
read_sdc $::env(ROUTE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -guide_file $::env(ROUTE_OUT)/route.guide \
  -congestion_report_file $::env(ROUTE_OUT)/congestion.rpt \
  -allow_congestion -verbose
