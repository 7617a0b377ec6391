source flow/common/openroad.tcl
source flow/lane/back.tcl
source flow/lane/ingress.tcl

read_db $build/7_route.odb
read_lane_corners
set_lane_dont_use
read_lane_timing 1
set block [ord::get_db_block]

# PARASITICS
# The extraction holds no wire for a net that the ECO adds or changes, and
# the repair of lane run 17 saw those nets without wires: the route from
# the guides then lost up to 40 ps on the gate enables. Placement
# estimates are made first, so that every new or changed net gets one, and
# the extraction then replaces them on every net that it covers.
estimate_parasitics -placement
foreach corner $lane_corners {
  read_spef -corner $corner $build/9_eco_routed.spef
}
report_corner_timing 9_eco_routed

# The whole route from the guides took a scan-enable net of 69 loads 10 ps
# over the limit that the ECO had met on the extracted wires (lane run
# 17), so the ECO judges slew against a tighter limit.
set_max_transition $::env(LANE_ECO_MAX_SLEW) [current_design]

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

# Cells of the routed lane are locked while the new and resized ones are
# legalized, so that no routed cell moves.
proc lock_cells {} {
  global block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $before
}

# A resized cell may have grown into its neighbour, so it is free to move.
proc legalize_changes {before stage} {
  global block reports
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
  check_placement -verbose -report_file_name $reports/${stage}_legality.rpt
  global_connect
  check_supply_pins
}

# Every net on a new, resized or moved cell is routed again, except on a
# cell that only changed its threshold voltage in place, whose layout is
# the same. Routed again, the scan enable net of a swapped buffer left a
# register's SE pin without an access point (DRT-1231).
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}

proc clear_touched_nets {before stage} {
  global block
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
  puts "$stage: $changed cells new, resized or moved, $swapped swapped in place, [dict size $touched] nets routed again"
}

set before [lock_cells]

# LOCATIONS
proc pin_location {pin} {
  global block
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# PORT BUFFERS
# Every port except the clock meets a buffer or an inverter of its own.
# Placement buffers only ports whose nets need it for timing, so the rest
# get one here. A hold delay cell does not count as a port buffer: behind
# the top's 640 ps edge an HB4xp67 took 272 ps at SS against 138.6 ps in
# the lane's own timing, which the lane's view could not show. The buffer
# stands at its loads' centre, beside the delay cell, since the 545 inputs
# share 34 um of the pin edge, where routing is already the densest.
set buffer_master [lindex $::env(LANE_ECO_PORT_BUFFER) 0]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net getSigType] in {POWER GROUND}} continue
  set plain 1
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set plain 0
    }
  }
  if {$plain} continue
  insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
    -location [centre $loads] -buffer_name port_buffer_eco_$buffered
  incr buffered
}
puts "9_eco: $buffered ports buffered"

# ENABLE NETS
# A net that mostly feeds clock-gate enables (ENA, SE) is split into
# drivers of at most LANE_ECO_ENABLE_FANOUT loads, each at its loads'
# centre. The loads are halved across the longer side of their box until
# each part is small enough.
proc split_loads {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set points [lmap pin $pins {list $pin {*}[pin_location $pin]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_loads $low $limit] [split_loads $high $limit]]
}

set enable_limit $::env(LANE_ECO_ENABLE_FANOUT)
set enable_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set loads {}
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {ENA SE}} {
      incr gates
    }
  }
  if {[llength $loads] > $enable_limit && 2 * $gates > [llength $loads]} {
    lappend enable_nets [list [$net getName] $loads]
  }
}
set enable_buffers 0
foreach entry $enable_nets {
  lassign $entry name loads
  set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  foreach part [split_loads $pins $enable_limit] {
    insert_buffer -buffer_cell $::env(LANE_ECO_SLEW_BUFFER) -load_pins $part -location [centre $part] \
      -buffer_name enable_buffer_$enable_buffers
    incr enable_buffers
  }
  dict unset slew_drivers $name
  dict unset slew_loads $name
}
puts "9_eco: [llength $enable_nets] enable nets over $enable_limit loads, split by $enable_buffers buffers"

# SLEW ON ROUTED WIRES
# repair_design judges a net by its estimate and missed the scan enable
# nets of the input buffer's gate copies, whose extracted wires alone take
# the far loads to 408 ps. A net whose driver is over the limit gets a
# buffer at the driver. Otherwise the loads over the limit get a buffer of
# their own, halfway between the driver and their centre: at their centre,
# one such buffer on a scan-enable net kept 127 um of wire on its input,
# which read 346 ps at FF after the whole route.
set slew_master $::env(LANE_ECO_SLEW_BUFFER)
set slew_buffers 0
dict for {net pin} $slew_drivers {
  insert_buffer -buffer_cell $slew_master -net [get_nets -of_objects $pin] -location [pin_location $pin] \
    -buffer_name slew_buffer_$slew_buffers
  incr slew_buffers
}
dict for {net pins} $slew_loads {
  if {[dict exists $slew_drivers $net]} continue
  lassign [centre $pins] x y
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  if {$driver ne ""} {
    lassign [pin_location $driver] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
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

# Hold repair can put a delay cell on a port's own net, ahead of the port
# buffer (in_hash[7] on lane run 24). Such a port gets a port buffer of its
# own, which then drives the delay cell; the check under INPUTS below fails
# on any port that is still left so.
set rebuffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set loads {}
  set delayed 0
  foreach iterm [$net getITerms] {
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[string match HB* [[[$iterm getInst] getMaster] getName]]} {
      set delayed 1
    }
  }
  if {!$delayed} continue
  insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
    -location [centre $loads] -buffer_name port_buffer_hold_$rebuffered
  incr rebuffered
}
puts "9_eco: $rebuffered ports buffered again ahead of hold delay cells"
report_corner_timing 9_eco_repaired
puts "9_eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"

# LEGALIZATION
legalize_changes $before 9_eco
clear_touched_nets $before 9_eco

# TIMING BEFORE THE ROUTE
# Judged on the extraction, with placement estimates on the new and changed
# nets, before the whole route starts.
report_corner_timing 9_eco_estimated
puts "9_eco_estimated: [sta::max_slew_violation_count] pins over $::env(LANE_ECO_MAX_SLEW) ps of slew"
sta::redirect_file_begin $reports/9_eco_estimated_timing.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -violators
sta::redirect_file_end
set_max_transition $::env(LANE_ECO_SIGNOFF_SLEW) [current_design]
puts "9_eco_estimated: [sta::max_slew_violation_count] pins over $::env(LANE_ECO_SIGNOFF_SLEW) ps of slew"

# INPUTS
# Hold repair puts its delay cells behind the port buffers, never on a
# port's own net.
set delayed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match HB* [[[$iterm getInst] getMaster] getName]]} {
      lappend delayed [$bterm getName]
    }
  }
}
if {[llength $delayed]} {
  error "9_eco: [llength $delayed] input ports meet a hold delay cell first: [lrange $delayed 0 9]"
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set path [lindex [find_timing_paths -path_delay min -corner FF -from $inputs] 0]
puts "9_eco: worst input hold slack at FF [format %.1f [get_property $path slack]] ps\
  from [get_full_name [get_property $path startpoint]]"

# GLOBAL ROUTE
# Nets that keep their wires keep the guides of the lane's own global
# route, and the global router routes only the nets without wires. Run
# incrementally against every kept route, the 1,236 nets of the port
# buffers had not ended after 25 minutes.
set top_layer $::env(LANE_MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$top_layer \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$top_layer
foreach {layer adjustment} $::env(LANE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
adjust_ingress_routing
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/9_eco_congestion.rpt

# The router runs in a session of its own, without the timing data.
write_db $build/9_eco_groute.odb
