source flow/common/openroad.tcl
source flow/lane/back.tcl
source flow/lane/ingress.tcl

read_db $build/9_eco.odb
set block [ord::get_db_block]

read_lane_corners
set_lane_dont_use
read_lane_timing 1
foreach corner $lane_corners {
  read_spef -corner $corner $build/9_eco_vt_routed.spef
}
report_corner_timing 9_eco_vt_routed

# Only the threshold voltage of a cell changes in this round. The cells of
# one size share their layout across threshold voltages, so every wire
# stays as routed and no cell moves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight] {*}[$inst getLocation]]
}
set net_count [llength [$block getNets]]
set wired [lmap net [$block getNets] {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]

# A swapped master marks its nets for the global router, which must be
# set up for it, or the swap crashes in the router's callback. Its
# incremental round is never ended, so no wire changes.
set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER) \
  -clock $::env(LANE_MIN_CLOCK_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LANE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
adjust_ingress_routing
global_route -start_incremental

# SETUP
# Each gate on a failing setup path takes the next faster flavour, round by
# round, as in the top's round. Hold buffers and the RVT port buffers keep
# theirs: the port buffers carry the RVT implant that the abstract lists.
# A hold delay cell on a failing setup path takes a faster flavour only
# where its worst hold slack is at least LANE_ECO_VT_DELAY_HOLD_KEEP (ps):
# lane sign-off 08 missed setup by 0.7 ps behind the HB4xp67 on scan_in[0],
# whose path had 83.1 ps of hold slack at FF.
proc faster_master {name} {
  foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

for {set round 1} {$round <= $::env(LANE_ECO_VT_ROUNDS)} {incr round} {
  set picks [dict create]
  foreach corner $lane_corners {
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $::env(LANE_ECO_SETUP_MARGIN) \
        -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[faster_master $master] eq "" || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $master]
            || [string match port_buffer_* [get_full_name $inst]]} continue
        dict set picks [get_full_name $inst] [list $inst $pin]
      }
    }
  }
  # Hold slacks are read only once every path has been read, since reading
  # them invalidates the paths found.
  foreach {name pick} $picks {
    lassign $pick inst pin
    if {[string match HB* [get_property $inst ref_name]] &&
        [get_property $pin slack_min] < $::env(LANE_ECO_VT_DELAY_HOLD_KEEP)} {
      dict unset picks $name
    } else {
      dict set picks $name $inst
    }
  }
  foreach inst [dict values $picks] {
    replace_cell $inst [faster_master [get_property $inst ref_name]]
  }
  puts "9_eco_vt: setup round $round, [dict size $picks] cells faster"
  if {![dict size $picks]} break
}
report_corner_timing 9_eco_vt_setup

# CLOCK GATES
# The paths left after the setup round run from one register, pay_pair,
# into the enables of the gate copies in u_aligner, which the leaf balance
# clocks about 70 ps ahead of it (lane run 17). The delay buffers that lead
# to such a copy alone take a slower flavour, round by round, while the
# worst setup slack at SS improves and no hold path fails, with the hold
# rounds' help. Otherwise the round is undone with its hold swaps.
# The lane reads RVT Liberty only for buffers, inverters and registers, so
# other gates stop at LVT: an RVT gate without a timing view read as
# hundreds of ps of setup loss.
proc slower_master {name} {
  if {[string match *_75t_SL $name]} {
    return [string range $name 0 end-2]L
  }
  if {[string match *_75t_L $name] && [regexp {^(BUF|INV|HB)} $name]} {
    return [string range $name 0 end-1]R
  }
  return ""
}

proc worst_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  return [list $setup $hold]
}

# Delay buffers with one load each, from a gate's clock pin up its tree
proc gate_delay_chain {gate} {
  set chain {}
  set pin [get_pins [get_full_name $gate]/CLK]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    if {![string match clkdelay* [get_full_name $inst]] ||
        [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]] != 1} break
    lappend chain $inst
    set pin [get_pins [get_full_name $inst]/A]
  }
  return $chain
}

# HOLD BY FLAVOUR
# Each failing hold path takes a slower flavour of the one gate on it with
# the most setup slack, round by round, as long as that gate keeps
# LANE_ECO_VT_SETUP_KEEP ps of setup slack. Registers keep theirs, since a
# slower flop also needs more hold time at its own inputs. Returns each
# changed cell with its master before the change.
proc repair_hold_by_flavour {} {
  global lane_corners
  set keep $::env(LANE_ECO_VT_SETUP_KEEP)
  set changed {}
  for {set round 1} {$round <= $::env(LANE_ECO_VT_ROUNDS)} {incr round} {
    # The paths' pins are read first, their setup slacks next and the cells
    # changed last, since each step invalidates the paths that the one
    # before it found.
    set candidates {}
    foreach corner $lane_corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(LANE_ECO_HOLD_MARGIN) \
          -group_path_count 20000 -endpoint_path_count 1] {
        set pins {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
            lappend pins $pin
          }
        }
        lappend candidates $pins
      }
    }
    set picks [dict create]
    foreach pins $candidates {
      set best ""
      set best_slack $keep
      foreach pin $pins {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[slower_master $master] eq "" || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $master]
            || [string match port_buffer_* [get_full_name $inst]]} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set picks [get_full_name $best] $best
      }
    }
    foreach inst [dict values $picks] {
      set master [get_property $inst ref_name]
      lappend changed $inst $master
      replace_cell $inst [slower_master $master]
    }
    puts "9_eco_vt: hold round $round, [dict size $picks] cells slower"
    if {![dict size $picks]} break
  }
  return $changed
}

proc undo_changes {changed} {
  for {set index [expr {[llength $changed] - 2}]} {$index >= 0} {incr index -2} {
    replace_cell [lindex $changed $index] [lindex $changed [expr {$index + 1}]]
  }
}

set gate_swaps 0
for {set round 1} {$round <= $::env(LANE_ECO_VT_ROUNDS)} {incr round} {
  lassign [worst_slacks] setup_before hold_before
  set picks [dict create]
  foreach path [find_timing_paths -path_delay max -corner SS -slack_max $::env(LANE_ECO_SETUP_MARGIN) \
      -group_path_count 5000 -endpoint_path_count 1] {
    set gate [get_cells -of_objects [get_property $path endpoint]]
    if {![string match ICG* [get_property $gate ref_name]]} continue
    foreach inst [gate_delay_chain $gate] {
      if {[slower_master [get_property $inst ref_name]] ne ""} {
        dict set picks [get_full_name $inst] $inst
      }
    }
  }
  if {![dict size $picks]} break
  set undo {}
  foreach inst [dict values $picks] {
    set master [get_property $inst ref_name]
    lappend undo $inst $master
    replace_cell $inst [slower_master $master]
  }
  lassign [worst_slacks] setup_after hold_after
  if {$setup_after > $setup_before && $hold_after < 0} {
    lappend undo {*}[repair_hold_by_flavour]
    lassign [worst_slacks] setup_after hold_after
  }
  if {$setup_after <= $setup_before || $hold_after < 0} {
    undo_changes $undo
    puts "9_eco_vt: gate round $round undone, setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
    break
  }
  incr gate_swaps [dict size $picks]
  puts "9_eco_vt: gate round $round, [dict size $picks] delay buffers slower, setup [format %.1f $setup_after] ps,\
    hold [format %.1f $hold_after] ps"
}
report_corner_timing 9_eco_vt_gates

# HOLD
set swaps [llength [repair_hold_by_flavour]]
puts "9_eco_vt: [expr {$swaps / 2}] cells slower for hold"
report_corner_timing 9_eco_vt_hold

# CHECK
# Anything beyond a change of threshold voltage would need a route.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight] {*}[$inst getLocation]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $before] || [llength [$block getNets]] != $net_count} {
  error "9_eco_vt: $moved cells added, moved or resized, the round is not threshold voltage only"
}
set unwired [llength [lmap net $wired {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
if {$unwired} {
  error "9_eco_vt: $unwired nets lost their wires"
}

# REPORTS
report_corner_timing 9_eco_vt
report_lane_clock 9_eco_vt
hold_scan_enable
report_lane_timing 9_eco_vt
report_lane_area 9_eco_vt

write_db $build/9_eco_vt.odb
