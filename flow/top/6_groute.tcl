source flow/top/back.tcl

read_db $build/5_cts.odb
read_top_corners
set_top_dont_use
read_top_timing 1

# ROUTING LAYERS
# Signals route M2 to M7, the clock's inner nets M6 and M7 only. The
# lanes' obstructions leave M7 alone over them.
set top_layer $::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$top_layer -clock $::env(TOP_MIN_CLOCK_LAYER)-$top_layer
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The stage goes on with what overflow is left after the set number of
# iterations, so that the route can be judged; the log's overflow lines
# say whether it is clean.
global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing 6_groute_first
report_top_clock 6_groute_first

# REPAIR ON GLOBAL ROUTES
# Placed cells are locked while timing repair works, and only new and
# resized cells are legalized: with every cell free, hold repair legalized
# the whole top after each of its passes and had not ended after 25
# minutes. Repair runs outside the router's incremental mode, which slowed
# repair_design to a standstill.
if {$::env(TOP_GROUTE_REPAIR)} {
  set block [ord::get_db_block]
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_design.rpt
  estimate_parasitics -global_routing
  report_corner_timing 6_groute_design

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TOP_GROUTE_TNS_PERCENT) \
    -max_utilization $::env(TOP_MAX_UTILIZATION)
  repair_timing -hold -hold_margin $::env(TOP_GROUTE_HOLD_MARGIN) \
    -max_utilization $::env(TOP_MAX_UTILIZATION) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
  report_corner_timing 6_groute_repaired

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental -congestion_report_file $reports/6_groute_congestion_timing.rpt
}
check_placement -verbose -report_file_name $reports/6_groute_legality.rpt
global_connect
check_supply_pins

# ANTENNAS
# The platform's technology LEF carries no antenna rules.
check_antennas -report_file $reports/6_groute_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_corner_timing 6_groute
report_top_clock 6_groute
hold_scan_enable
report_top_timing 6_groute
report_top_area 6_groute

write_db $build/6_groute.odb
