source flow/top/back.tcl

# The router runs in a session of its own, without the timing data.
read_db $build/7_eco_groute.odb
set block [ord::get_db_block]
set_thread_count $::env(TOP_ROUTE_THREADS)

# FULL ROUTE FROM THE GUIDES
# Routed around the kept wires, the ECO's nets stopped on pins without an
# access point (DRT-1231, top back 05), as the lane's did. The top is
# therefore routed again whole from the guides of the ECO's global route,
# with no signal wire kept.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "7_eco_route: wires of $cleared nets cleared"

set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -output_drc $reports/7_eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/7_eco_route_antennas.rpt

write_db $build/7_eco.odb
