source flow/top/libs.tcl
set build $::env(TOP_BUILD)

# TECHNOLOGY, CELLS AND LANE ABSTRACT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(TOP_LANE_LEF)

read_verilog $build/synth/frag_resolver.v
link_design frag_resolver
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster frag_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Lanes are ordered by the number in their instance name: 0 to 3 form the
# bottom row from west to east, 4 to 7 the top row.
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    regexp {(\d+)} [$inst getName] -> number
    lappend lanes [list $number $inst]
  }
}
set lanes [lmap pair [lsort -integer -index 0 $lanes] {lindex $pair 1}]
if {[llength $lanes] != 8} {
  error "floorplan: found [llength $lanes] frag_lane instances, expected 8"
}

# DIE AND CORE
# The spine carries the ingress slots, the egress bus, trie broadcast,
# configuration and events between the rows on M2, M4 and M6. Its height is
# set by the route across lane column 1, where about 3,000 nets cross: the
# ingress bus to the spine's centre and back west to columns 0 and 1, and
# the egress bus. An 81 um spine overflowed there in global routing.
set margin 1.08                             ;# core inset, four rows
set west_column 64.8                        ;# ingress, dispatcher, APB, clock root
set channel 10.8                            ;# plain channel between lanes of a row
set spine 108.0                             ;# between the rows' pin edges
set east_margin 5.4

set lane_pitch [expr {$lane_width + $channel}]
set die_width [expr {2 * $margin + $west_column + 4 * $lane_width + 3 * $channel + $east_margin}]
set die_height [expr {2 * $margin + 2 * $lane_height + $spine}]
set site_width 0.054
set row_height 0.27
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# LANES
# Bottom lanes are R0 and top lanes MX, so every pin edge faces the spine.
# place_macro puts the mirrored copies on the track grid.
set lanes_west [expr {$margin + $west_column}]
set top_row_y [expr {$die_height - $margin - $lane_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$lanes_west + $column * $lane_pitch}]
  place_macro -macro_name [[lindex $lanes $column] getName] -location [list $x $margin] -orientation R0
  place_macro -macro_name [[lindex $lanes [expr {$column + 4}]] getName] -location [list $x $top_row_y] -orientation MX
}
foreach lane $lanes {
  $lane setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows narrower than 14 um (the channels and the east margin) cannot hold a
# tap within reach of every cell, so they are cut away and stay empty.
set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0
tapcell -distance 25 \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# ROUTING OVER THE LANES
# The top routes signals on M2 to M7. Over a lane it has M7 alone.
set_routing_layers -signal M2-M7 -clock M2-M7
set tech [ord::get_db_tech]
foreach lane $lanes {
  set box [$lane getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# SPINE STAGES
# The spine's pipeline registers are fenced at fixed columns so that every
# lane sees the same latency: each lane's own ingress stage beside its pin
# edge, and each egress stage between the two lanes of its column. The registers are found from the lanes' link pins. The
# placer keeps every other cell out of a fence, so the fences are small. The
# west column and the spine's east end get their logic from the pins and
# lanes around them.
proc is_register {inst} {
  return [string match {DFF*} [[$inst getMaster] getName]]
}

# Registers that drive the given input pins, through buffers and inverters
proc registers_behind {iterms} {
  set found {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [lindex [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}] 0]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend found $inst
        break
      }
      set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $found]
}

proc lane_inputs {lane pattern} {
  return [lmap iterm [$lane getITerms] {
    expr {[$iterm isInputSignal] && [string match $pattern [[$iterm getMTerm] getName]] ? $iterm : [continue]}
  }]
}

proc is_clock_gate {inst} {
  return [string match {ICG*} [[$inst getMaster] getName]]
}

# Registers that the given nets reach through logic alone
proc registers_reached {nets} {
  set found {}
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $visited $inst] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
      dict set visited $inst 1
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Registers that the lane's output pins matching the patterns reach through
# logic alone
proc registers_after {lane patterns} {
  set nets {}
  foreach iterm [$lane getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        lappend nets [$iterm getNet]
        break
      }
    }
  }
  return [registers_reached $nets]
}

# The fan-in of the given input pins back to registers: the registers that are
# not fenced yet, and with logic set to 1 the gates between them as well. Tie
# cells and gates that drive more than 64 pins (the clk_rst_n inverter) serve
# the whole design, so the search stops there.
proc cone_before {iterms {logic 0}} {
  set found {}
  set visited {}
  set nets [lmap iterm $iterms {$iterm getNet}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $visited $inst] || [[$inst getMaster] isBlock]} continue
      dict set visited $inst 1
      if {[is_register $inst]} {
        if {[$inst getGroup] eq "NULL"} {
          lappend found $inst
        }
        continue
      }
      if {[string match {TIE*} [[$inst getMaster] getName]] || [llength [$net getITerms]] > 65} continue
      if {$logic && [$inst getGroup] eq "NULL"} {
        lappend found $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

proc fence {name box members} {
  set block [ord::get_db_block]
  if {![llength $members]} {
    error "floorplan: fence $name holds no cell"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: fence $name holds [llength $members] cells"
}

set spine_bottom [expr {$margin + $lane_height}]
set spine_top $top_row_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set fence_width 40.0
set fence_height 24.0
set readout_pins {out_valid out_data* out_count* out_last out_user*}
for {set column 0} {$column < 4} {incr column} {
  set center [expr {$lanes_west + $column * $lane_pitch + $lane_width / 2}]
  set west [expr {$center - $fence_width / 2}]
  set east [expr {$center + $fence_width / 2}]
  set bottom_lane [lindex $lanes $column]
  set top_lane [lindex $lanes [expr {$column + 4}]]
  fence lane_stage$column [list $west $spine_bottom $east [expr {$spine_bottom + $fence_height}]] \
    [registers_behind [lane_inputs $bottom_lane in_*]]
  fence lane_stage[expr {$column + 4}] [list $west [expr {$spine_top - $fence_height}] $east $spine_top] \
    [registers_behind [lane_inputs $top_lane in_*]]
  if {$column < 3} {
    fence egress_stage$column \
      [list $west [expr {$spine_middle - $fence_height / 2}] $east [expr {$spine_middle + $fence_height / 2}]] \
      [lsort -unique [concat [registers_after $bottom_lane $readout_pins] [registers_after $top_lane $readout_pins]]]
  }
}

# Registers that serve every lane sit at the centre of the spine, within
# half the die of every lane: the ingress middle stage, the credit return,
# the trie and configuration broadcast, and the clk reset synchronizer.
# Synthesis names the low slot's lane tags after the descriptor gates'
# enables that they drive, so those are found from the gates.
set middle {}
set descriptor_enables {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match {u_ingress_spine.middle_*} [$inst getName]]} {
    lappend middle $inst
  }
  if {[string match {u_ingress_spine.g_lane*.u_descriptor_gate.*} [$inst getName]]
      && [$inst findITerm ENA] ne "NULL"} {
    lappend descriptor_enables [$inst findITerm ENA]
  }
}
lappend middle {*}[registers_behind $descriptor_enables]
set centre $middle
foreach lane $lanes {
  lappend centre {*}[registers_after $lane in_credit] {*}[registers_behind [lane_inputs $lane trie_*]] \
    {*}[registers_behind [lane_inputs $lane cfg_*]]
}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[is_register [$iterm getInst]]} {
    lappend centre [$iterm getInst]
  }
}

# The synchronizer's flop has only an inverted output, and the inverter that
# drives clk_rst_n stays beside it, so that the reset's tree starts there.
set clk_reset_net [[[$block findInst clk_rst_n_reg] findITerm QN] getNet]
foreach iterm [$clk_reset_net getITerms] {
  if {[$iterm isInputSignal] && [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
    lappend centre [$iterm getInst]
    puts "floorplan: clk_rst_n inverter [[$iterm getInst] getName] joins the centre"
  }
}
set center [expr {$lanes_west + 2 * $lane_pitch - $channel / 2}]
fence spine_centre \
  [list [expr {$center - $fence_width / 2}] [expr {$spine_middle - $fence_height / 2}] \
    [expr {$center + $fence_width / 2}] [expr {$spine_middle + $fence_height / 2}]] \
  [lsort -unique $centre]

# The dispatcher's output registers, which feed the middle stage, stay at
# the west column's spine edge, beside the dispatch queue that selects them.
fence dispatch_out [list [expr {$lanes_west - $fence_width / 2}] $spine_bottom $lanes_west $spine_top] \
  [lsort -unique [cone_before [lmap inst $middle {$inst findITerm D}]]]

# DISPATCH CONTROL
# The choice of the next issue reads the queue's state, the credits and the port
# beat's lane, and ends at the data select's copies and the ingress ready flop.
# The placer draws this cluster toward the spine's centre, 300 um from the data
# that the copies select, and gates left outside a fence stay there. Its
# registers and the gates between them are therefore fenced together in the
# middle of the west column, at 40% of the fence's area.
set control_ends [list [$block findInst u_ingress_slice.ready_reg]]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [string match {u_dispatcher.g_source*} [$inst getName]]} {
    lappend control_ends $inst
  }
}
if {[llength $control_ends] != 41 || "NULL" in $control_ends} {
  error "floorplan: expected the ready flop and 40 select copies, found [llength $control_ends] registers"
}
set control [lsort -unique [concat $control_ends [cone_before [lmap inst $control_ends {$inst findITerm D}] 1]]]

# The ingress enable and the handshake behind it change only by software, so
# they stay with the clk control unit at the spine's centre.
set control [lmap inst $control {
  expr {[string match {u_clk_control.*} [$inst getName]] || [string match {u_*_handshake.*} [$inst getName]] ? [continue] : $inst}
}]
set control_area 0.0
foreach inst $control {
  set master [$inst getMaster]
  set control_area [expr {$control_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set control_x [expr {$margin + $west_column / 2}]
set control_width 27.0
set control_height [expr {ceil($control_area / 0.40 / $control_width / (2 * $row_height)) * 2 * $row_height}]
puts "floorplan: dispatch control of [llength $control] cells, [format %.1f $control_area] um2"
fence dispatch_control \
  [list [expr {$control_x - $control_width / 2}] [expr {$spine_middle - $control_height / 2}] \
    [expr {$control_x + $control_width / 2}] [expr {$spine_middle + $control_height / 2}]] \
  $control

# PINS
# Ingress on the west edge and egress on the east edge, both facing the
# spine; clocks, resets and APB at the southwest corner; test on the west edge
# above the spine.
set core_top [expr {$die_height - $margin}]
set spine_pins "[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]"
set_io_pin_constraint -region left:$spine_pins -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:$spine_pins -pin_names [get_ports {m_axis_*}]
set_io_pin_constraint -region bottom:2-10 -pin_names [get_ports {clk pclk rst_n presetn}]
set_io_pin_constraint -region bottom:10-[expr {$lanes_west - 2}] -pin_names [get_ports {apb_*}]
set_io_pin_constraint -region left:[expr {$spine_top + 2}]-[expr {$core_top - 2}] \
  -pin_names [get_ports {scan_in* scan_out* scan_en test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# PORT REGISTERS AT THE PINS
# The registers that m_axis_tready reaches in its own cycle after its 400 ps
# input budget (read slot, pop, valid and the sent flags) are fenced at the
# core's edge beside its pin, with the synchronizer that gates m_axis_tvalid in
# reset. The synchronizer that gates s_axis_tready is fenced beside that pin.
# On the 1,098.8 um die the placer diverged (GPL-0305) inside the egress fence
# of 8.1 x 2.7 um, so both fences are 20 rows tall.
set pin_fence_width 8.1
set pin_fence_height 5.4
set egress_port [registers_reached [list [[$block findBTerm m_axis_tready] getNet]]]
lappend egress_port [$block findInst u_egress_merge.u_port_sync.stage1_reg] \
  [$block findInst u_egress_merge.port_rst_n_reg]
set ingress_reset [list [$block findInst u_ingress_slice.u_port_sync.stage1_reg] \
  [$block findInst u_ingress_slice.port_rst_n_reg]]
foreach {name port members} [list \
  ingress_reset s_axis_tready $ingress_reset \
  egress_port m_axis_tready $egress_port] {
  if {"NULL" in $members} {
    error "floorplan: a register of fence $name is missing"
  }
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set bottom [expr {$margin + floor(($pin_y - $margin) / $row_height) * $row_height - $pin_fence_height / 2}]
  if {[ord::dbu_to_microns [$pin xMin]] < $die_width / 2} {
    set west $margin
  } else {
    set west [expr {$die_width - $margin - $pin_fence_width}]
  }
  fence $name [list $west $bottom [expr {$west + $pin_fence_width}] [expr {$bottom + $pin_fence_height}]] $members
}

# CHECKPOINT
report_design_area
write_db $build/2_floorplan.odb
