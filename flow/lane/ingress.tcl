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
