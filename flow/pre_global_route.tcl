source $::env(FASTROUTE_TCL)

# level's own protection of pins before the route
if {[info exists ::env(PRE_ROUTE_LEVEL_TCL)]} {
  source $::env(PRE_ROUTE_LEVEL_TCL)
}

# The port budgets were set against the mean clock arrival on the
# placement's wires. They are set again on a first global route, before this
# stage's repairs.
global_route -allow_congestion
estimate_parasitics -global_routing

set ::clock_tree_built 1
source $::env(FLOW_SDC)
