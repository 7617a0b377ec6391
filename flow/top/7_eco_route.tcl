source flow/top/back.tcl

# The router runs in a session of its own, without the timing data.
read_db $build/7_eco_groute.odb
set_thread_count $::env(TOP_ROUTE_THREADS)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# A pin left without an access point stops the router (DRT-1231). The nets
# of the cells around that pin lose their wires and the router starts again,
# at most TOP_ECO_ROUTE_ATTEMPTS times.
set block [ord::get_db_block]
set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set log_path $build/logs/7_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $log_path]
  if {![catch {detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
      -output_drc $reports/7_eco_route_drc.rpt -verbose 1} message]} break
  set handle [open $log_path]
  seek $handle $log_start
  set log [read $handle]
  close $handle
  if {$attempt >= $::env(TOP_ECO_ROUTE_ATTEMPTS) ||
      ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} "$message\n$log" -> name]} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  set box [$inst getBBox]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "7_eco_route: attempt $attempt, no access point on $name, $cleared nets around it routed again"
}
check_antennas -report_file $reports/7_eco_route_antennas.rpt
write_db $build/7_eco.odb
