source flow/common/openroad.tcl

read_db $build/9_eco_groute.odb
set block [ord::get_db_block]

# FULL ROUTE FROM THE GUIDES
# Routed around the kept wires, the ECO's nets stalled at 919 markers
# (shorts and end-of-line spacing against wires that the router would not
# rip up), each pass taking 13 minutes over the whole lane, and a pin
# without an access point (DRT-1231) stopped the first attempt. Every
# signal wire is therefore cleared, and the lane is routed again from the
# guides of the ECO's global route, which keep the repaired timing.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "9_eco_route: wires of $cleared nets cleared"

set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER) \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(LANE_ECO_ROUTE_ITERATIONS) \
  -output_drc $reports/9_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/9_eco_antennas.rpt

write_db $build/9_eco.odb
