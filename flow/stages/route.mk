# Global and detailed routing, M2 to M7

export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export DETAILED_ROUTE_END_ITERATION = 64
