source flow/top/back.tcl

read_db $build/7_route.odb
read_top_corners
set_top_dont_use
read_top_timing 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
foreach corner $top_corners {
  read_spef -corner $corner $build/7_route.spef
}
report_corner_timing 7_eco_routed
report_top_clock 7_eco_routed
report_slew_pins 7_eco_routed
report_clock_leaves 7_eco_routed $::env(TOP_ECO_CLOCK_SLEW)
report_lane_inputs 7_eco_routed $::env(TOP_ECO_LANE_SLEW)
report_port_registers 7_eco_routed

# Everything below is judged against the ECO's own slew limit. The
# specification's is the Liberty's max_transition.
set spec_slew 320
set_max_transition $::env(TOP_ECO_SLEW_LIMIT) [current_design]
report_slew_pins 7_eco_limit $spec_slew
set escape [list "\[" "\\\[" "\]" "\\\]"]

# The lists of this round are taken from the extracted wires, before any
# change.
set long_leaves {}
dict for {name leaf} [clock_leaves] {
  if {[lindex $leaf 1] > $::env(TOP_ECO_CLOCK_SLEW)} {
    lappend long_leaves [lindex $leaf 0]
  }
}
set slow_lane_pins [dict create]
dict for {name pin} [lane_inputs] {
  if {[lindex $pin 1] > $::env(TOP_ECO_LANE_SLEW)} {
    dict set slow_lane_pins $name [lindex $pin 0]
  }
}

set slew_drivers [dict create]
set slew_loads [dict create]
set handle [open $reports/7_eco_limit_slew.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map $escape $name]]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[dict exists $slow_lane_pins [$iterm getName]]} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[get_property $pin direction] eq "output"} {
    dict set slew_drivers $net $pin
  } elseif {[get_property $pin direction] eq "input"} {
    dict lappend slew_loads $net $pin
  }
}
close $handle

# ROUTING LAYERS
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routed cells are locked while new and resized ones are legalized, so that
# no routed cell moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# CLOCK LEAVES
# A leaf whose sinks spread too wide is split: its buffer gets a copy on
# the same parent net, so no stage is added, and the half of the sinks
# farther from the buffer moves to the copy. The sinks are halved across
# the longer side of their box, and each buffer goes to its half's centre.
proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1] / double([llength $sinks])}]
    set y [expr {$y + [lindex $sink 2] / double([llength $sinks])}]
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
}

set split_nets [dict create]
foreach net $long_leaves {
  set buffer ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  set box [$buffer getBBox]
  set buffer_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set buffer_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [centre $near] near_x near_y
  lassign [centre $far] far_x far_y
  if {hypot($near_x - $buffer_x, $near_y - $buffer_y) > hypot($far_x - $buffer_x, $far_y - $buffer_y)} {
    lassign [list $far $near $far_x $far_y $near_x $near_y] near far near_x near_y far_x far_y
  }

  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  place_at $copy $far_x $far_y
  place_at $buffer $near_x $near_y
  dict set split_nets [$net getName] [$copy_net getName]
}
puts "7_eco: [llength $long_leaves] clock leaves split"

# LANE INPUTS
# A lane input whose transition is over TOP_ECO_LANE_SLEW gets a buffer of
# its own just outside the lane, in front of the pin.
set lane_buffers 0
dict for {name iterm} $slow_lane_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set offset [expr {round(1.0 * $dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 2 * $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  insert_buffer -buffer_cell $::env(TOP_ECO_LANE_BUFFER) -load_pins [get_pins $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name lane_buffer_$lane_buffers
  incr lane_buffers
}
puts "7_eco: $lane_buffers lane inputs buffered"

# SLEW ON ROUTED WIRES
# repair_design judges a net by its estimate, so the extracted wires'
# misses are mended first: a driver over the limit gets a buffer at the
# driver, and loads over the limit a buffer of their own at their centre.
proc pin_location {pin} {
  global block dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set slew_buffers 0
dict for {net pin} $slew_drivers {
  insert_buffer -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -net [get_nets -of_objects $pin] \
    -location [pin_location $pin] -buffer_name slew_buffer_$slew_buffers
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
  set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $nets] != 1} continue
  insert_buffer -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name slew_buffer_$slew_buffers
  incr slew_buffers
}
puts "7_eco: $slew_buffers buffers for slew on routed wires"

# REPAIR
# Setup first, then hold with the delay cells and the scan enable free, as
# on the global routes.
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -max_utilization $::env(TOP_MAX_UTILIZATION)
repair_top_hold $::env(TOP_ECO_HOLD_MARGIN)
report_corner_timing 7_eco_repaired
puts "7_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"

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

# GLOBAL ROUTE
# Routed incrementally, the 7,454 nets on new, resized or moved cells were
# still in their first maze passes after 25 minutes, since every other net
# kept its route. Every signal wire is therefore cleared and the top is
# routed globally afresh, as on the placed top. The detailed route clears
# them all as well.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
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
}
puts "7_eco: $changed cells new, resized or moved, $swapped swapped in place"

# GLOBAL ROUTES AT THE DEFAULT RULE
# The round routes the whole top globally twice (here, with every wire
# cleared, and again after the repair in repair_on_global_routes). As in
# the global route stage (6_groute.tcl, which holds the same procedure and
# its reasons), the router would keep the trunk's non-default rule until it
# gives it up and starts a second round, where it crashed (GRT-0183) on a
# clean build. Within this session every whole global route therefore plans
# every net at the default rule, and the rules are put back after each
# route, before anything reads the routes; the detailed route routes the
# trunk at its rule within the guides.
rename global_route global_route_at_net_rules
proc global_route {args} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "7_eco: [expr {[llength $rules] / 2}] nets routed globally at the default rule"
  if {[llength $rules] == 0} {
    error "7_eco: no net has a non-default rule; the trunk's rules are missing"
  }
  catch {global_route_at_net_rules {*}$args} message options
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  return -options $options $message
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/7_eco_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The round's own buffers were placed without wires. On the first global
# route the lane buffers' inputs reached 387 ps of slew on the long
# configuration nets, setup read -131.4 ps at SS and hold -51.1 ps at FF,
# so the round is repaired once more on its global routes.
repair_on_global_routes 7_eco_groute $::env(TOP_ECO_HOLD_MARGIN)
write_db $build/7_eco_groute.odb

# GLOBAL ROUTE ESTIMATE
# The top is routed again from these guides, so the round is judged on
# them before the detailed route.
estimate_parasitics -global_routing
report_corner_timing 7_eco_groute
report_top_clock 7_eco_groute
report_slew_pins 7_eco_groute $spec_slew
set_max_transition $spec_slew [current_design]
report_clock_leaves 7_eco_groute $::env(TOP_ECO_CLOCK_SLEW)
report_lane_inputs 7_eco_groute $::env(TOP_ECO_LANE_SLEW)
report_port_registers 7_eco_groute

# Guide layers of the split leaves against those of the tree's other leaves
set split_layers [dict create]
set leaf_layers [dict create]
set split_names [concat [dict keys $split_nets] [dict values $split_nets]]
dict for {name leaf} [clock_leaves] {
  foreach guide [[lindex $leaf 0] getGuides] {
    if {$name in $split_names} {
      dict incr split_layers [[$guide getLayer] getName]
    } else {
      dict incr leaf_layers [[$guide getLayer] getName]
    }
  }
}
puts "7_eco_groute: guides of the split leaves by layer: [lsort -stride 2 $split_layers]"
puts "7_eco_groute: guides of the other leaves by layer: [lsort -stride 2 $leaf_layers]"
hold_scan_enable
report_top_timing 7_eco_groute
report_top_area 7_eco_groute
