source flow/top/back.tcl

# The router runs in a session of its own, without the timing data.
set stage 7_patch$::env(TOP_PATCH_ROUND)
read_db $build/${stage}_groute.odb
set block [ord::get_db_block]
set_thread_count $::env(TOP_ROUTE_THREADS)

# DETAILED ROUTE AROUND THE KEPT WIRES
# Only the patch's nets are without wires. The router reads every kept
# wire, with the guides of the ECO's global route, and routes the rest.
# A kept net can stop the router on a pin without an access point
# (DRT-1231): top back 09's first attempt stopped on the scan enable of
# u_egress_merge.entry[3513]_reg, whose net the patch had not touched.
# Such pins are listed in 7_patchN_route_access.txt by the stage's recipe,
# one attempt at a time, and their nets lose their wires here too.
set access_file $build/${stage}_route_access.txt
if {[file exists $access_file]} {
  set handle [open $access_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  set cleared 0
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "${stage}_route: pin $name of $access_file is not in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "${stage}_route: [llength $pins] pins without an access point, $cleared more wires cleared"
}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "${stage}_route: $unwired nets to route"

# Nets with a non-default rule (the clock trunk, three tracks wide) lose
# their wires too, from round TOP_PATCH_ROUTE_NDR on: kept, they stayed
# drawn at their width, but the router held its new wires beside them to
# the spacing of minimum-width wires, and top sign-off 06 found 85 spacing
# violations on M6 and M7 against the trunk after the first round.
set round $::env(TOP_PATCH_ROUND)
set clear_ndr [lindex $::env(TOP_PATCH_ROUTE_NDR) [expr {$round - 1}]]
if {$clear_ndr ni {0 1}} {
  error "${stage}_route: round $round has no word 0 or 1 in TOP_PATCH_ROUTE_NDR"
}
set cleared 0
foreach net [$block getNets] {
  if {$clear_ndr && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "${stage}_route: $cleared nets with a non-default rule cleared"

set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) \
  -output_drc $reports/${stage}_route_drc.rpt -verbose 1
check_antennas -report_file $reports/${stage}_route_antennas.rpt

set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "${stage}_route: $unwired nets without wires after the route"
if {$unwired} {
  error "${stage}_route: $unwired nets are not routed"
}

write_db $build/$stage.odb
