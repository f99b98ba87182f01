# rltc_top routing settings

# Global routing
# The stock arguments without -allow_congestion, so that any overflow
# stops the stage before detailed routing. Signals use M2 to M7, as the
# floorplan settings say, and M8 and M9 carry only the supply mesh.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/rltc_top/global_route_repair.tcl

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64
