source flow/common/openroad.tcl
source flow/lane/back.tcl
source flow/lane/ingress.tcl

read_db $build/4_place.odb
read_lane_corners
set_lane_dont_use
read_lane_timing 0
set block [ord::get_db_block]

# CLOCK GATES
# Each RTL gate drives one register group of 57 to 379 flops, spread over
# up to 100 um. Under one gate the tree builder puts two or three buffer
# levels, so the gate is clocked that much ahead of its registers and
# every enable path loses the time. Each gate is therefore copied so that
# a copy takes the place of a leaf buffer. A copy takes a run of registers
# that follow each other in a scan chain, which the stitch ordered by
# location within the group: the copy is placed at their centre, and
# every shift path inside the run launches and captures on one net.
# A run ends at LANE_CTS_GATE_SINKS registers, or where the next register
# would stretch it beyond LANE_CTS_GATE_SPAN um (half perimeter), since
# runs of 24 registers along the chain reached 130 ps of clock slew at TT.
set gate_master [[ord::get_db] findMaster $::env(LANE_CTS_CLOCK_GATE)]
set gate_sinks $::env(LANE_CTS_GATE_SINKS)
set gate_span [expr {round($::env(LANE_CTS_GATE_SPAN) * [$block getDbUnitsPerMicron])}]

# The next flop of a chain, through any buffers that repair put in.
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set scan_position [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set index 0
  while {[set flop [next_scan_flop $net]] ne ""} {
    dict set scan_position [$flop getName] [expr {$chain * 1000000 + $index}]
    incr index
    set net [[$flop findITerm QN] getNet]
  }
}
puts "[dict size $scan_position] flops found on the scan chains"

proc split_by_chain {sinks limit span} {
  set runs {}
  set run {}
  foreach sink [lsort -integer -index 3 $sinks] {
    lassign $sink iterm x y
    if {[llength $run]} {
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y)}]
      if {[llength $run] >= $limit || $right - $left + $top - $bottom > $span} {
        lappend runs $run
        set run {}
      }
    }
    if {![llength $run]} {
      lassign [list $x $x $y $y] left right bottom top
    }
    lappend run $sink
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set position 999999999
    if {[dict exists $scan_position [$inst getName]]} {
      set position [dict get $scan_position [$inst getName]]
    }
    lappend sinks [list $iterm $x $y $position]
  }
  set index 0
  foreach part [split_by_chain $sinks $gate_sinks $gate_span] {
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
puts "[llength $gates] clock gates, $clones copies added"
global_connect
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked
# apart from the registers, so their clock pins are taken off the net
# here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins $iterm
  $iterm disconnect
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# CLOCK TREE
# The gates' own nets get no tree, since each copy drives its registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [get_full_name [get_nets -of_objects [get_pins [$inst getName]/GCLK]]]
  }
}
set_cts_config -skip_nets $gated_nets
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $::env(LANE_CTS_ROOT_BUFFER) -buf_list $::env(LANE_CTS_BUFFERS) {*}$::env(LANE_CTS_ARGS)

# ROOT AT THE PIN
# The tree's roots stand at the centre of their sinks, which left the
# port's driver (BUFx2 in the SDC) on 17 fF of wire and cost 60 ps. They
# are moved next to the clock pin, so that the long wire hangs on them.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMin] - 2 * [$block getDbUnitsPerMicron]}]
foreach iterm [[$block findNet clk] getITerms] {
  [$iterm getInst] setLocation $root_x $root_y
}
detailed_placement

# Each SRAM gets a buffer of its own next to its clock pin, driven from
# the net above the ungated leaf buffer that stands nearest to the pin, so
# that the macro is a leaf of the register tree. Hung on the leaf net
# itself, the trie macro 40 um away slowed its leaf to 100 ps of slew.
proc ungated_leaf_drivers {block} {
  set root [$block findNet clk]
  set drivers {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set has_register 0
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set has_register 1
        break
      }
    }
    if {!$has_register} continue
    # walk up through buffers only: a clock gate on the way means a gated leaf
    set upstream [[$inst findITerm A] getNet]
    while {$upstream ne "NULL" && $upstream ne $root} {
      set up_driver [$upstream getFirstOutput]
      if {$up_driver eq "NULL" || ![string match BUF* [[[$up_driver getInst] getMaster] getName]]} {
        set upstream NULL
        break
      }
      set upstream [[[$up_driver getInst] findITerm A] getNet]
    }
    if {$upstream eq $root} {
      lappend drivers $inst
    }
  }
  return $drivers
}

set leaf_drivers [ungated_leaf_drivers $block]
puts "[llength $leaf_drivers] ungated leaf buffers"
set index 0
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $leaf_drivers {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/clk on [$buffer getName] below [$parent getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um from the leaf buffer"
  incr index
}
global_connect
detailed_placement

# LONG CLOCK WIRES
# The tree builder hangs leaf buffers up to 100 um from their parent (up
# to 270 ps of slew at SS), and neither its characterization slew nor its
# buffer distance changed that. Every clock wire longer than
# LANE_CTS_MAX_WIRE um gets buffers, the root's wire too.
repair_clock_nets -max_wire_length $::env(LANE_CTS_MAX_WIRE)
detailed_placement

# LEAF BALANCE
# Register groups reach their leaves between 220 and 370 ps at SS, since
# the gates' branches carry the gate's delay and the buffers of long
# wires. A leaf driver (gate copy or leaf buffer) whose registers are
# clocked earlier than the LANE_CTS_BALANCE_PERCENTILE of all register
# arrivals gets delay buffers ahead of its clock input, one for each
# LANE_CTS_BALANCE_STEP ps that it lies ahead. Two rounds, since a buffer's
# delay depends on its load.
# A driver that also feeds other clock buffers gets its delay buffers
# between it and its own registers instead. Delayed at its input, it
# delayed its leaves a second time, and one such branch reached 437 ps
# against 373 ps elsewhere (lane run 17's first tree).
# The ownership macros keep the arrival of their own buffer, ahead of the
# registers, since their read data starts the lane's longest path (the
# policy decision into the merge's write data, -29.9 ps at placement with
# ideal clocks).
proc leaf_arrivals {} {
  set groups [dict create]
  set sinks [dict create]
  set mixed [dict create]
  set all {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock scene
      if {$clock ne "clk" || $scene ne "SS"} continue
      set time [sta::time_sta_ui $time]
      lappend all $time
      set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
      dict lappend groups $name $time
      dict lappend sinks $name $pin
      if {![dict exists $mixed $name]} {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
        dict set mixed $name [llength $loads]
      }
    }
  }
  dict for {name count} $mixed {
    dict set mixed $name [expr {$count > [llength [dict get $sinks $name]]}]
  }
  return [list [lsort -real $all] $groups $sinks $mixed]
}

set delay_master $::env(LANE_CTS_BALANCE_BUFFER)
set step $::env(LANE_CTS_BALANCE_STEP)
set delays 0
read_lane_timing 1
estimate_parasitics -placement
for {set round 1} {$round <= 2} {incr round} {
  report_corner_timing 5_cts_balance_$round
  lassign [leaf_arrivals] all groups sinks mixed
  set target [lindex $all [expr {int([llength $all] * $::env(LANE_CTS_BALANCE_PERCENTILE) / 100.0)}]]
  set added 0
  set split 0
  dict for {name times} $groups {
    if {[string match clkbuf_sram_* $name]
        && [string match *u_own_unit* [get_full_name [lindex [dict get $sinks $name] 0]]]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {min(4, int(($target - $mean) / $step + 0.5))}]
    if {$count < 1} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {[dict get $mixed $name]} {
      set buffer [insert_buffer -buffer_cell $delay_master -load_pins [dict get $sinks $name] \
        -location $location -buffer_name clkdelay -net_name clknet_delay]
      set inst [sta::sta_to_db_inst $buffer]
      set name [$inst getName]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr count -1
      incr added
      incr split
    }
    set clock_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_master -load_pins [sta::find_pin $name/$clock_pin] \
        -location $location -buffer_name clkdelay -net_name clknet_delay
      [[$inst findITerm $clock_pin] getNet] setSigType CLOCK
      incr added
    }
  }
  puts "leaf balance round $round: target [format %.1f $target] ps, [llength $all] registers from\
    [format %.1f [lindex $all 0]] to [format %.1f [lindex $all end]] ps, $added delay buffers,\
    $split of them between a branching driver and its registers"
  incr delays $added
  detailed_placement
  estimate_parasitics -placement
}
puts "$delays delay buffers ahead of leaf drivers"

# TIMING AFTER THE TREE
read_lane_timing 1
estimate_parasitics -placement
report_corner_timing 5_cts_tree
report_lane_clock 5_cts_tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(LANE_MAX_UTILIZATION)
repair_lane_hold $::env(LANE_HOLD_MARGIN)

# DETAILED PLACEMENT
pad_ingress_hold_buffers
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/5_cts_legality.rpt
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_corner_timing 5_cts
report_lane_clock 5_cts
hold_scan_enable
report_lane_timing 5_cts
report_lane_area 5_cts

write_db $build/5_cts.odb
