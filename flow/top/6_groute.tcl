source flow/top/back.tcl

read_db $build/5_cts.odb
read_top_corners
set_top_dont_use
read_top_timing 1

# TEST-MODE DRIVER
# The port buffer of test_mode drives that pin on all eight lanes, whose
# pins lie on the lanes' edges at the spine. On the clean build of commit
# c78fb82 the placer left it beside its port above the spine (1.5, 237.1
# um), the first pass ran its net along the top row's edge through 1,368
# gcells that the lanes' obstructions leave without a horizontal track, 29
# congestion iterations did not clear the overflow, and the router crashed
# in its second round (GRT-0183, heap underflow in its 3D maze routing, on
# another net). With the buffer moved into the spine to
# TOP_TEST_MODE_DRIVER_Y um and legalized, the same route converged with no
# overflow. The crash is the router's own; the move takes its trigger away
# on this top, it does not explain it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster frag_lane]
set lane_bottoms {}
set test_nets {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  lappend lane_bottoms [[$inst getBBox] yMin]
  dict set lane_tops [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  dict set test_nets [[[$inst findITerm test_mode] getNet] getName] 1
}
set lane_bottoms [lsort -integer -unique $lane_bottoms]
if {[llength $lane_bottoms] != 2 || [dict size $test_nets] != 1} {
  error "6_groute: expected two lane rows and one test_mode net, found [llength $lane_bottoms] and [dict size $test_nets]"
}
set spine_bottom [dict get $lane_tops [lindex $lane_bottoms 0]]
set spine_top [lindex $lane_bottoms 1]
set driver [[[$block findNet [lindex [dict keys $test_nets] 0]] getFirstOutput] getInst]
set height [[$driver getMaster] getHeight]
lassign [$driver getLocation] x y
if {$y < $spine_bottom || $y + $height > $spine_top} {
  set target [expr {round($::env(TOP_TEST_MODE_DRIVER_Y) * $dbu)}]
  if {$target < $spine_bottom || $target + $height > $spine_top} {
    error "6_groute: TOP_TEST_MODE_DRIVER_Y lies outside the spine"
  }
  $driver setLocation $x $target
  detailed_placement
  lassign [$driver getLocation] new_x new_y
  puts "6_groute: test_mode driver [$driver getName] moved from ([expr {$x / double($dbu)}],\
    [expr {$y / double($dbu)}]) to ([expr {$new_x / double($dbu)}], [expr {$new_y / double($dbu)}]) um"
}

# GLOBAL ROUTES WITHOUT THE NON-DEFAULT RULE
# The router takes a net's non-default rule off when its congestion
# iterations cannot clear the overflow, and starts a second round. On the
# clean build of commit 0c9f981 the rule of a trunk net (three times the
# width, twice the spacing on M6 and M7) held the last overflow until the
# 29th iteration of the stage's first route; the router crashed in the
# second round before the test_mode buffer's move, and in the stage's second
# route after it (GRT-0183). The global route therefore plans every net at
# the default rule, and the rules are put back before anything else reads
# the routes: the same first route then converged after 10 iterations in 6
# minutes, with no second round. The detailed router routes the trunk at its
# rule within the guides.
proc global_route_without_ndr {args} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "6_groute: [expr {[llength $rules] / 2}] nets routed globally at the default rule"
  global_route {*}$args
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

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
global_route_without_ndr -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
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
  global_route_without_ndr -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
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
