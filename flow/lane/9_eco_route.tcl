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
# The lane's own route stopped with markers in one spot below the ingress
# pins, where the M5 supply pair at x 77 um drops a via stack onto every
# rail beside the pins' fan-out. Every net named in a marker, and the nets
# of the cells around each marker, are routed again from their guides.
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

# HELD NETS
# Read whole, the routed lane took the router past 14 GB within a tenth of
# its first pass (and to 22.6 GB in the lane's own route). Every net that
# keeps its wires is made special for the route, so that the router
# neither routes nor writes it back, and is made a regular net again
# afterwards. Its guides go, since the router would take them for a net to
# route (DRT-0218). The router does not check its new wires against the
# held wires, held as special signal or as supply nets alike: sign-off
# found 100 shorts and 182 deck markers on the result, so this stage is not
# the final stage's source.
# A copy of each held wire is kept as the net's global wire, which the
# router does not read, and the held wires are put back from it.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  [odb::dbWire_create $net 1] append [$net getWire]
  $net setSpecial
  $net clearGuides
  dict set held [$net getName] $net
}
puts "9_eco_route: [dict size $held] routed nets held"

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

# HELD NETS BACK
set changed 0
dict for {name net} $held {
  set copy [$net getGlobalWire]
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire count] != [$copy count] || [llength [$net getSWires]]} {
    incr changed
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  [odb::dbWire_create $net] append $copy
  odb::dbWire_destroy $copy
  $net clearSpecial
}
puts "9_eco_route: [dict size $held] held nets put back, $changed of them changed by the router"
check_antennas -report_file $reports/9_eco_antennas.rpt

write_db $build/9_eco.odb
