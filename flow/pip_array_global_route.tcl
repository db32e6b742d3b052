# The top's global route: the global route stage (flow/global_route.tcl), with the top's legalizing
# and repair (flow/pip_array_repair.tcl).
source flow/pip_array_repair.tcl
source flow/global_route.tcl
