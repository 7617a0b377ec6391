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
# The global routes' parasitics are written out and read back as fixed
# SPEF, since repair on live global-route parasitics reroutes each net
# that it changes: hold repair had not ended after 12 minutes that way.
# The top is then routed again from scratch, since the router's incremental
# mode crashed on the new nets (GRT callback in detailed_placement).
# repair_design takes 15 minutes here (TOP_GROUTE_REPAIR_DESIGN).
if {$::env(TOP_GROUTE_REPAIR)} {
  estimate_parasitics -global_routing -spef_file $build/6_groute_estimate.spef
  foreach corner $top_corners {
    read_spef -corner $corner $build/6_groute_estimate_$corner.spef
  }
  report_corner_timing 6_groute_estimate

  if {$::env(TOP_GROUTE_REPAIR_DESIGN)} {
    repair_design
  }
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns $::env(TOP_GROUTE_TNS_PERCENT) \
    -max_utilization $::env(TOP_MAX_UTILIZATION)
  repair_top_hold $::env(TOP_GROUTE_HOLD_MARGIN)
  report_corner_timing 6_groute_repaired
  pad_hold_buffers
  detailed_placement
  global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $reports/6_groute_congestion_repair.rpt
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
