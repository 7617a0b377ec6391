source flow/common/openroad.tcl
source flow/lane/back.tcl
source flow/lane/ingress.tcl

read_db $build/7_route.odb
read_lane_corners
set_lane_dont_use
read_lane_timing 1
set block [ord::get_db_block]

# PARASITICS
foreach corner $lane_corners {
  read_spef -corner $corner $build/9_eco_routed.spef
}
report_corner_timing 9_eco_routed

# Loads over the slew limit on the extracted wires, with their nets
set escape [list "\[" "\\\[" "\]" "\\\]"]
report_check_types -max_slew -violators > $reports/9_eco_slew.rpt
set slew_drivers [dict create]
set slew_loads [dict create]
set handle [open $reports/9_eco_slew.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map $escape $name]]
  if {$pin eq ""} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "output"} {
    dict set slew_drivers $net $pin
  } else {
    dict lappend slew_loads $net $pin
  }
}
close $handle
puts "9_eco: [sta::max_slew_violation_count] pins over the slew limit on\
  [llength [lsort -unique [concat [dict keys $slew_drivers] [dict keys $slew_loads]]]] nets"

# ROUTING LAYERS
set top_layer $::env(LANE_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$top_layer \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$top_layer
foreach {layer adjustment} $::env(LANE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
adjust_ingress_routing
global_route -start_incremental

# Cells of the routed lane are locked while the new and resized ones are
# legalized, so that no routed cell moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# PORT BUFFERS
# Every port except the clock meets a buffer or an inverter of its own.
# Placement buffers only ports whose nets need it for timing, so the rest
# (trie data straight into its registers, scan ports, the reset) get one
# here, placed at the pin.
set buffer_master [lindex $::env(LANE_ECO_PORT_BUFFER) 0]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] in {POWER GROUND}} continue
  set plain 1
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set plain 0
    }
  }
  if {$plain} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron]) - 1.5}]
  insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer_$buffered
  incr buffered
}
puts "9_eco: $buffered ports buffered"

# SLEW ON ROUTED WIRES
# repair_design judges a net by its estimate and missed the scan enable
# nets of the input buffer's gate copies, whose extracted wires alone take
# the far loads to 408 ps. A net whose driver is over the limit gets a
# buffer at the driver. Otherwise the loads over the limit get a buffer of
# their own at their centre.
set slew_master $::env(LANE_ECO_SLEW_BUFFER)
set slew_buffers 0
proc pin_location {pin} {
  global block
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {net pin} $slew_drivers {
  insert_buffer -buffer_cell $slew_master -net [get_nets -of_objects $pin] -location [pin_location $pin] \
    -buffer_name slew_buffer_$slew_buffers
  incr slew_buffers
}
dict for {net pins} $slew_loads {
  if {[dict exists $slew_drivers $net]} continue
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  insert_buffer -buffer_cell $slew_master -load_pins $pins -location [list $x $y] \
    -buffer_name slew_buffer_$slew_buffers
  incr slew_buffers
}
puts "9_eco: $slew_buffers buffers for slew on routed wires"

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(LANE_ECO_SETUP_MARGIN) -max_utilization $::env(LANE_MAX_UTILIZATION)
repair_lane_hold $::env(LANE_ECO_HOLD_MARGIN)
report_corner_timing 9_eco_repaired
puts "9_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"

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
check_placement -verbose -report_file_name $reports/9_eco_legality.rpt
global_connect
check_supply_pins

# TOUCHED NETS
# Every net on a new, resized or moved cell is routed again, except on a
# cell that only changed its threshold voltage in place, whose layout is
# the same. Routed again, the scan enable net of a swapped buffer left a
# register's SE pin without an access point (DRT-1231).
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
set touched [dict create]
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]]} {
    set old [dict get $before [$inst getName]]
    if {$old eq $now} continue
    if {[lrange $old 1 end] eq [lrange $now 1 end] && [footprint [lindex $old 0]] eq [footprint [lindex $now 0]]} {
      incr swapped
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "9_eco: $changed cells new, resized or moved, $swapped swapped in place, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# The router runs in a session of its own, without the timing data.
write_db $build/9_eco_groute.odb
