source flow/common/openroad.tcl

read_db $build/9_eco_groute.odb

# DETAILED ROUTE
# The wires of the touched nets were removed, so the router routes them
# from their guides and repairs whatever violations are left.
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER) \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(LANE_ROUTE_ITERATIONS) \
  -output_drc $reports/9_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/9_eco_antennas.rpt

write_db $build/9_eco.odb
