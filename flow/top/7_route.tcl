source flow/top/back.tcl

read_db $build/6_groute.odb
set_thread_count $::env(TOP_ROUTE_THREADS)

# DETAILED ROUTE
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -output_drc $reports/7_route_drc.rpt -verbose 1
check_antennas -report_file $reports/7_route_antennas.rpt

write_db $build/7_route.odb
