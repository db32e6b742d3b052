# The top's detailed route: the route stage (flow/route.tcl) with the router's passes capped at
# ROUTE_END_ITERATION, so that the stage always ends with a database and a report of what is left.
# Run A5's router, on a global route with 958 overflow, still had 397 violations after its sixteenth
# pass, two hours and twenty minutes in, and left no database when it was stopped.

rename detailed_route stock_detailed_route

proc detailed_route {args} {
  stock_detailed_route {*}$args -droute_end_iter $::env(ROUTE_END_ITERATION)
}

source flow/route.tcl
