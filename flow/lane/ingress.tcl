# INGRESS FAN-OUT
# The pin placer packed the 380 ingress pins into about 20 um of the north
# edge, nearly one on every other M3 and M5 track. Their nets fan out to
# the input registers through the cells below and west of the pins, which
# placement holds to a lower density and global routing keeps partly free.
# The region is LANE_INGRESS_DEPTH um deep, and reaches as far west of the
# pins and a quarter as far east. Returns the box in database units.
proc ingress_region {} {
  set block [ord::get_db_block]
  set left ""
  set right ""
  foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {$left eq "" || [$box xMin] < $left} {
        set left [$box xMin]
      }
      if {$right eq "" || [$box xMax] > $right} {
        set right [$box xMax]
      }
    }
  }
  set core [$block getCoreArea]
  set depth [expr {round($::env(LANE_INGRESS_DEPTH) * [$block getDbUnitsPerMicron])}]
  return [list [expr {max([$core xMin], $left - $depth)}] [expr {[$core yMax] - $depth}] \
    [expr {min([$core xMax], $right + $depth / 4)}] [$core yMax]]
}

proc adjust_ingress_routing {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [lmap value [ingress_region] {expr {$value / double($dbu)}}]
  foreach {layer adjustment} $::env(LANE_INGRESS_ROUTE_ADJUSTMENT) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "ingress region [lmap value $region {format %.2f $value}] um: $::env(LANE_INGRESS_ROUTE_ADJUSTMENT)"
}

# HOLD BUFFERS BELOW THE PINS
# Hold repair puts its buffers at the input pins, and 195 of them packed
# the cells below the ingress pins to 94%, where the route left its
# markers (lane run 16). Those in the ingress region get padding of
# LANE_INGRESS_HOLD_PADDING sites a side, so that legalization spreads them.
proc pad_ingress_hold_buffers {} {
  set block [ord::get_db_block]
  lassign [ingress_region] left bottom right top
  set padded {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $left || $x > $right || $y < $bottom} continue
    lappend padded [$inst getName]
  }
  set sites $::env(LANE_INGRESS_HOLD_PADDING)
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  }
  puts "ingress region: [llength $padded] hold buffers padded by $sites sites"
}
