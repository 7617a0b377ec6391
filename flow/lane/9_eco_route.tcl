source flow/common/openroad.tcl

read_db $build/9_eco_groute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}

# Nets of every cell that lies within reach (um) of a box given in um.
proc nets_near {x0 y0 x1 y1 reach} {
  global block dbu
  set xl [expr {round(($x0 - $reach) * $dbu)}]
  set yl [expr {round(($y0 - $reach) * $dbu)}]
  set xh [expr {round(($x1 + $reach) * $dbu)}]
  set yh [expr {round(($y1 + $reach) * $dbu)}]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} continue
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# MARKERS OF THE ROUTED LANE
# Every net named in a marker of the lane's own route, and the nets of the
# cells around each marker, are routed again from their guides. Every
# other wire stays, and the router checks the new wires against it.
set reach $::env(LANE_ECO_NEIGHBOUR)
set marked {}
set handle [open $reports/7_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend marked [$block findNet $name]
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend marked {*}[nets_near $x0 $y0 $x1 $y1 $reach]
  }
}
close $handle
puts "9_eco_route: [clear_wires [lsort -unique $marked]] nets around the routed lane's markers routed again"

# ACCESS POINTS
# The routed lane's access points stood beside cells that the ECO added or
# swapped, which have none, and the router crashed writing them back
# (dbITerm::setAccessPoint). The catalog is cleared, so that the router
# finds access for every cell again.
set patterns 0
set masters [dict create]
foreach inst [$block getInsts] {
  set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $patterns} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
puts "9_eco_route: access points of [dict size $masters] masters in $patterns patterns cleared"

# DETAILED ROUTE
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER) \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)

# A pin left without an access point stops the router (DRT-1231), also on
# nets that the ECO never touched. The rerouted nets of that pin's cell and its
# neighbours lose their wires and the router starts again.
set retries 0
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $::env(LANE_ECO_ROUTE_ITERATIONS) \
      -output_drc $reports/9_eco_drc.rpt -verbose 1} message]} break
  set handle [open $build/logs/9_eco_route.log]
  set log [read $handle]
  close $handle
  if {$retries >= $::env(LANE_ECO_ROUTE_RETRIES) ||
      ![regexp {.*DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> name]} {
    error $message
  }
  incr retries
  set box [[$block findInst $name] getBBox]
  set nets [nets_near [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $reach]
  puts "9_eco_route: no access point on $name, [clear_wires [lsort -unique $nets]] nets around it routed again"
}

check_antennas -report_file $reports/9_eco_antennas.rpt

write_db $build/9_eco.odb
