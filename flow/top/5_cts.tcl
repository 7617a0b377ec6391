source flow/top/back.tcl

read_db $::env(TOP_BACK_PLACED)
read_top_corners
set_top_dont_use
read_top_timing 0
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK GATES
# The RTL's ICGx1 gates drive up to 650 registers each. A stronger gate
# takes a level off each gated subtree, as in the lane.
set gate_master [$db findMaster $::env(TOP_CTS_CLOCK_GATE)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# GATE COPIES
# The egress gates sit at the east edge while their registers spread over
# 280 um, so their trees came out 140 ps later than the rest of the top.
# A gate with more than TOP_CTS_GATE_SINKS registers is copied: its
# registers are halved along the longer side of their box until each part
# is small enough, and each part gets a copy of the gate at its centre.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]
}

set copies {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set index 0
  foreach part [split_sinks $sinks $::env(TOP_CTS_GATE_SINKS)] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      lappend copies $copy
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
set gates [concat $gates $copies]
puts "cts: [llength $gates] clock gates, [llength $copies] of them copies"
global_connect
detailed_placement

# TRUNK GEOMETRY
# The trunk runs from the clk pin north to the middle of the spine, east
# to the spine's centre between lanes 1 and 2, and from there as a binary
# tree to the four lane columns, so that every column node lies at the same
# wire length from the pin. Each column node feeds the clock pins of its
# two lanes, which sit mid pin edge on either side of the spine, and the
# root of the top's registers in that column.
proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set clock_net [$block findNet clk]
lassign [center_of [[$block findBTerm clk] getBBox]] pin_x pin_y
set lane_master [$db findMaster frag_lane]
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    regexp {(\d+)} [$inst getName] -> number
    lappend lanes [list $number $inst]
  }
}
set lanes [lmap pair [lsort -integer -index 0 $lanes] {lindex $pair 1}]
if {[llength $lanes] != 8} {
  error "cts: found [llength $lanes] lanes, expected 8"
}
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lassign [center_of [[[lindex $lanes $column] findITerm clk] getBBox]] x bottom_pin_y
  lassign [center_of [[[lindex $lanes [expr {$column + 4}]] findITerm clk] getBBox]] top_x top_pin_y
  lappend columns $x
}
set spine_y [expr {($bottom_pin_y + $top_pin_y) / 2}]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# TRUNK BUFFERS
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set trunk_spacing $::env(TOP_TRUNK_SPACING)
set trunk_nets {}

# A buffer centred on x y (um) from net input; returns the net it drives,
# which takes the buffer's name with _clk, since a Verilog netlist cannot
# give a wire and a cell one name.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round(($x - [ord::dbu_to_microns [$master getWidth]] / 2) * 1000)}]
  set y [expr {round(($y - [ord::dbu_to_microns [$master getHeight]] / 2) * 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers spread evenly from x0 y0 to x1 y1, no more than the trunk spacing
# apart, the last one at x1 y1
proc trunk_run {name input x0 y0 x1 y1} {
  global trunk_master trunk_spacing trunk_nets
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [clock_buffer ${name}_$step $trunk_master $x $y $net]
    lappend trunk_nets $net
  }
  return $net
}

# The clk net keeps the port and the root buffer alone.
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $sinks {
  $iterm disconnect
}
set root [clock_buffer clk_trunk_root $trunk_master $pin_x [expr {$pin_y + 1.0}] $clock_net]
lappend trunk_nets $root
set corner [trunk_run clk_trunk_north $root $pin_x $pin_y $pin_x $spine_y]
set centre [trunk_run clk_trunk_east $corner $pin_x $spine_y $centre_x $spine_y]
set branches [list \
  [trunk_run clk_trunk_west_branch $centre $centre_x $spine_y $west_x $spine_y] \
  [trunk_run clk_trunk_east_branch $centre $centre_x $spine_y $east_x $spine_y]]
set column_nets {}
for {set column 0} {$column < 4} {incr column} {
  set branch [lindex $branches [expr {$column / 2}]]
  set from_x [expr {$column < 2 ? $west_x : $east_x}]
  lappend column_nets [trunk_run clk_trunk_column$column $branch $from_x $spine_y [lindex $columns $column] $spine_y]
}
puts "cts: trunk of [llength $trunk_nets] nets, pin at $pin_x $pin_y, spine at $spine_y,\
  columns at $columns"

# LANE TAPS
# One buffer beside each lane's clock pin, the same for every lane.
set tap_master [$db findMaster $::env(TOP_LANE_TAP_BUFFER)]
foreach lane $lanes {
  set iterm [$lane findITerm clk]
  lassign [center_of [$iterm getBBox]] x y
  set column [expr {[lsearch $lanes $lane] % 4}]
  set offset [expr {$y < $spine_y ? 2.0 : -2.0}]
  set tap [clock_buffer clk_lane_tap[lsearch $lanes $lane] $tap_master $x [expr {$y + $offset}] \
    [lindex $column_nets $column]]
  $iterm connect $tap
}

# TOP REGISTER TAPS
# The top's sinks are split by the lane column they lie closest to. Each
# column gets a root buffer at its node, and below it one tap for its
# ungated registers and one for each clock gate. Every tap is later padded
# so that its registers meet the lane registers' arrival.
set bounds [list $west_x $centre_x $east_x]
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $lane_master} continue
  lassign [center_of [$inst getBBox]] x y
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  dict lappend groups $column $iterm
}

set taps {}
set tap_sinks {}
set tap_nets {}
foreach column [lsort -integer [dict keys $groups]] {
  set top_root [clock_buffer clk_top_root$column $trunk_master [lindex $columns $column] [expr {$spine_y + 3.0}] \
    [lindex $column_nets $column]]
  set registers {}
  foreach iterm [dict get $groups $column] {
    set inst [$iterm getInst]
    if {[lsearch -exact $gates $inst] >= 0} {
      lassign [center_of [$inst getBBox]] x y
      set name clk_top_tap${column}_gate[llength $taps]
      set tap [clock_buffer $name $tap_master $x [expr {$y + 1.0}] $top_root]
      $iterm connect $tap
      lappend taps [$block findInst $name]
      dict set tap_sinks $name [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]}}]
    } else {
      lappend registers $iterm
    }
  }
  # With TOP_REGISTER_TAP_SPLIT, the column's ungated registers are split by
  # spine side and by column half, so that each tap's tree spans a quarter
  # of the column and is padded on its own.
  set parts [dict create]
  foreach iterm $registers {
    lassign [center_of [[$iterm getInst] getBBox]] x y
    if {$::env(TOP_REGISTER_TAP_SPLIT)} {
      set part _[expr {$y < $spine_y ? "s" : "n"}][expr {$x < [lindex $columns $column] ? "w" : "e"}]
    } else {
      set part ""
    }
    dict lappend parts $part $iterm
  }
  foreach part [lsort [dict keys $parts]] {
    set members [dict get $parts $part]
    set xs [lmap iterm $members {lindex [center_of [[$iterm getInst] getBBox]] 0}]
    set ys [lmap iterm $members {lindex [center_of [[$iterm getInst] getBBox]] 1}]
    set name clk_top_tap${column}_registers$part
    set tap [clock_buffer $name $tap_master [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $top_root]
    foreach iterm $members {
      $iterm connect $tap
    }
    lappend taps [$block findInst $name]
    lappend tap_nets $tap
    dict set tap_sinks $name [lmap iterm $members {[$iterm getInst] getName}]
  }
  puts "cts: column $column has [llength $registers] ungated registers and\
    [expr {[llength [dict get $groups $column]] - [llength $registers]}] clock gates"
}

# Trunk buffers stay where the design puts them: legalizing moves them only
# off fences and other cells.
detailed_placement
foreach net $trunk_nets {
  set inst [[$net getFirstOutput] getInst]
  lassign [center_of [$inst getBBox]] x y
  puts "cts: [$inst getName] at [format {%.1f %.1f} $x $y]"
}

# NON-DEFAULT RULE
# Wide wires and double spacing on M6 and M7, where the trunk runs.
create_ndr -name clock_trunk -width "M6:M7 *$::env(TOP_TRUNK_WIDTH)" -spacing {M6:M7 *2}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# CLOCK TREES
# Trees are built below the taps and the clock gates, and for pclk from its
# port. The trunk is not buffered again, since only these nets are named.
set tree_nets $tap_nets
foreach inst $gates {
  lappend tree_nets [[$inst findITerm GCLK] getNet]
}
lappend tree_nets [$block findNet pclk]
repair_clock_inverters

# The tree builder clones the driver of a root net whose registers lie far
# apart, and leaves the clone's new net without a tree, since only these
# nets are named. It clones no fixed cell, so the drivers are held FIRM
# while it runs.
set tree_drivers [lmap net $tree_nets {expr {[$net getFirstOutput] eq "NULL" ? [continue] : [[$net getFirstOutput] getInst]}}]
foreach inst $tree_drivers {
  $inst setPlacementStatus FIRM
}

# The names go to the tree builder as one plain string, since Tcl's list
# quoting of escaped brackets would hide them from its lookup.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS) {*}$::env(TOP_CTS_ARGS)
foreach inst $tree_drivers {
  $inst setPlacementStatus PLACED
}
detailed_placement

# TAP PADDING
# The top's registers are balanced to the lane registers' arrival at the
# slow corner: the lanes' clock pins plus the middle of the lane's own
# insertion, earliest to latest, from its view. Each tap gets a chain of
# delay buffers ahead of it, sized from the mean arrival of its registers.
read_top_timing 1
estimate_parasitics -placement
lassign [lane_insertion SS] lane_early lane_late
update_clock_arrivals
set lane_pins [lmap lane $lanes {clock_arrival [sta::find_pin [$lane getName]/clk] SS}]
set target [expr {[tcl::mathop::+ {*}$lane_pins] / 8.0 + ($lane_early + $lane_late) / 2}]
puts "cts: lane clock pins at [join [lmap time $lane_pins {format %.1f $time}] { }] ps,\
  lane view adds $lane_early to $lane_late ps, top target [format %.1f $target] ps"

proc tap_mean {tap} {
  global tap_sinks
  set times {}
  foreach name [dict get $tap_sinks [$tap getName]] {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    set time [clock_arrival $pin SS]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set delay_master [$db findMaster $::env(TOP_CTS_DELAY_BUFFER)]
set stage_delay $::env(TOP_CTS_DELAY_STAGE_PS)
set chains {}
foreach tap $taps {
  dict set chains [$tap getName] 0
}

# A chain of count delay buffers between the column root and the tap
proc pad_tap {tap count} {
  global delay_master
  set block [ord::get_db_block]
  set name [$tap getName]
  set input [[$tap findITerm A] getNet]
  while {[string match ${name}_delay* [$input getName]]} {
    set buffer [[$input getFirstOutput] getInst]
    set upstream [[$buffer findITerm A] getNet]
    [$tap findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $input
    [$tap findITerm A] connect $upstream
    set input $upstream
  }
  lassign [center_of [$tap getBBox]] x y
  for {set step 1} {$step <= $count} {incr step} {
    set net [clock_buffer ${name}_delay$step $delay_master $x $y $input]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    set input $net
  }
}

for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  update_clock_arrivals
  foreach tap $taps {
    set name [$tap getName]
    set mean [tap_mean $tap]
    set count [dict get $chains $name]
    set steps [expr {int(round(($target - $mean) / $stage_delay))}]
    puts "cts: round $round, $name at [format %.1f $mean] ps with $count delay buffers"
    if {$steps != 0 && $count + $steps >= 0} {
      dict set chains $name [expr {$count + $steps}]
      pad_tap $tap [expr {$count + $steps}]
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
report_top_clock 5_cts_tree
report_corner_timing 5_cts_tree

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(TOP_MAX_UTILIZATION)
repair_top_hold $::env(TOP_HOLD_MARGIN)

# DETAILED PLACEMENT
pad_hold_buffers
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/5_cts_legality.rpt
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_corner_timing 5_cts
report_top_clock 5_cts
hold_scan_enable
report_top_timing 5_cts
report_top_area 5_cts

write_db $build/5_cts.odb
