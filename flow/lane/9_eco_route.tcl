source flow/common/openroad.tcl

read_db $build/9_eco_groute.odb

# DETAILED ROUTE
# The wires of the touched nets were removed, so the router routes them
# from their guides and repairs whatever violations are left.
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER) \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)
# A pin left without an access point stops the router (DRT-1231). The
# nets of that pin's cell and its neighbours lose their wires, and the
# router starts again, once.
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $::env(LANE_ROUTE_ITERATIONS) \
      -output_drc $reports/9_eco_drc.rpt -verbose 1} message]} break
  set handle [open $build/logs/9_eco_route.log]
  set log [read $handle]
  close $handle
  if {$attempt > 1 || ![regexp {.*DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> name]} {
    error $message
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set reach [expr {round($::env(LANE_ECO_NEIGHBOUR) * [$block getDbUnitsPerMicron])}]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "9_eco_route: no access point on $name, $cleared nets around it routed again"
}
check_antennas -report_file $reports/9_eco_antennas.rpt

write_db $build/9_eco.odb
