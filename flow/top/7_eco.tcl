source flow/top/back.tcl

read_db $build/7_route.odb
read_top_corners
set_top_dont_use
read_top_timing 1
set block [ord::get_db_block]

# PARASITICS
foreach corner $top_corners {
  read_spef -corner $corner $build/7_eco_routed.spef
}
report_corner_timing 7_eco_routed
report_top_clock 7_eco_routed

# ROUTING LAYERS
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Routed cells are locked while new and resized ones are legalized, so that
# no routed cell moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
# Setup first, then hold with the scan enable free, as after the tree.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -max_utilization $::env(TOP_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_utilization $::env(TOP_MAX_UTILIZATION) \
  -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
report_corner_timing 7_eco_repaired

# LEGALIZATION
# A resized cell may have grown into its neighbour, so it is free to move.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "LOCKED"} continue
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/7_eco_legality.rpt
global_connect
check_supply_pins

# TOUCHED NETS
# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "7_eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
write_db $build/7_eco_groute.odb
