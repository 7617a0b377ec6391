source flow/common/openroad.tcl
source flow/lane/back.tcl
source flow/lane/ingress.tcl

read_db $build/5_cts.odb
read_lane_corners
set_lane_dont_use
read_lane_timing 1

# ROUTING LAYERS
# The lane routes M1 to M6 only, so that the top keeps M7 over it.
set top_layer $::env(LANE_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$top_layer \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$top_layer
foreach {layer adjustment} $::env(LANE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# INGRESS FAN-OUT
adjust_ingress_routing

# SOUTH MARGIN
# The top routes against the abstract of the placed lane, whose
# obstructions end at the lowest supply rail. The routers used the margin
# below it to pass under the macros, which moved the obstructions of the
# routed abstract down to the die edge, so the margin is blocked on every
# routing layer until the final database is written.
set block [ord::get_db_block]
set rail_bottom [[$block getDieArea] yMax]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rail_bottom [expr {min($rail_bottom, [$box yMin])}]
    }
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 0 [[$block getDieArea] xMax] $rail_bottom
}
puts "south margin blocked below [expr {$rail_bottom / double([$block getDbUnitsPerMicron])}] um"

# GLOBAL ROUTE
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 6_groute_first

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
pad_ingress_hold_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_design.rpt

estimate_parasitics -global_routing
# Setup repair on the global routes made the lane's worst slack and TNS worse on lane runs
# 21 and 22 (-114.3 to -143.4 ps and -130.2 to -165.1 ps at SS, after the routes that follow
# it) and gained 2.9 ps on lane run 20, so it runs only where LANE_GROUTE_SETUP_REPAIR is 1;
# the routed lane's ECO repairs setup on its extraction.
if {$::env(LANE_GROUTE_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns $::env(LANE_GROUTE_TNS_PERCENT) \
    -max_utilization $::env(LANE_MAX_UTILIZATION)
}
repair_lane_hold $::env(LANE_GROUTE_HOLD_MARGIN)
global_route -start_incremental
pad_ingress_hold_buffers
detailed_placement
# The incremental route after the timing repair reported overflow on lane run 20 (GRT-0116)
# where a whole route of the same netlist had none, so it may end congested and a whole
# route follows, which fails on real overflow.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/6_groute_congestion_timing.rpt
check_placement -verbose -report_file_name $reports/6_groute_legality.rpt
global_connect
check_supply_pins

# ANTENNAS
# The platform's technology LEF carries no antenna rules, so this finds
# nothing on the lane's own wires.
check_antennas -report_file $reports/6_groute_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_corner_timing 6_groute
report_lane_clock 6_groute
hold_scan_enable
report_lane_timing 6_groute
report_lane_area 6_groute

write_db $build/6_groute.odb
