source flow/top/back.tcl

# STRONGER LAUNCH REGISTERS FOR THE LANES' INPUTS
# The configuration paths from the trie and timeout registers run about
# 380 um along the spine to the end lanes. With the lanes' clocks 100 ps
# after the registers' they missed setup by about 5 ps (top back 19), so
# the lanes' clocks were held late and the skew over both levels stayed at
# 116.6 ps (top back 20). The registers are the weakest cells of these
# paths: SDFHx1 takes 94 ps from its clock to a 6 fF load at SS. Every
# SDFHx1 that launches a path into a lane input with less than
# TOP_LAUNCH_SLACK ps of setup slack at SS takes TOP_LAUNCH_REGISTER of the
# same threshold voltage (on top back 20, SDFHx4 gave trie_data[33] 46.8 ps
# more into lane 0). Routing the same nets again from M4 up made them
# longer instead (top back 21), since the spine's upper layers are full.
#
# The stage also takes surplus hold buffers off the paths from the data
# inputs (below), so it reads both corners.
set source $::env(TOP_LAUNCH_SOURCE)
set stage 7_launch
read_top_corners
read_db $build/$source.odb
set block [ord::get_db_block]
set_top_dont_use
foreach corner $top_corners {
  read_spef -corner $corner $build/$source.spef
}
read_top_timing 1
report_corner_timing ${stage}_before

proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
  return $base
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set net_before [$net getName] [net_pins $net]
}

# LAUNCH REGISTERS
set lane_inputs {}
foreach lane [get_cells -filter "ref_name == frag_lane" *] {
  foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
    lappend lane_inputs $pin
  }
}
set registers [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -corner SS -to $lane_inputs -slack_max $::env(TOP_LAUNCH_SLACK) \
    -group_path_count 100000 -endpoint_path_count 1] {
  incr endpoints
  set inst [get_cells -of_objects [get_property $path startpoint]]
  if {$inst eq "" || ![string match SDFHx1_* [get_property $inst ref_name]]} continue
  dict set registers [get_full_name $inst] $inst
}
dict for {name inst} $registers {
  regsub {^SDFHx1_} [get_property $inst ref_name] "$::env(TOP_LAUNCH_REGISTER)_" master
  replace_cell $inst $master
  [sta::sta_to_db_inst $inst] setPlacementStatus PLACED
}
puts "$stage: $endpoints lane inputs under $::env(TOP_LAUNCH_SLACK) ps at SS,\
  [dict size $registers] launch registers to $::env(TOP_LAUNCH_REGISTER)"

# SURPLUS HOLD BUFFERS ON THE DATA INPUTS
# Placement estimates first, after the registers' swap, so that a net that
# a removed buffer joins has one; the extraction then replaces them on
# every other net, as in the patch rounds. Made before the swap, they
# stopped the removal on an inconsistent parasitics state (EST-0104).
estimate_parasitics -placement
foreach corner $top_corners {
  read_spef -corner $corner $build/$source.spef
}
# The patch rounds repair hold on placement estimates and never take a hold
# buffer off again. On the clean build's line the third round added 801
# hold buffers behind the ingress pins, and the routed top then read
# s_axis_tkeep[21] into u_ingress_slice.keep[21]_reg at -125.3 ps of setup
# at SS with +103.7 ps of hold at FF: three HB4 delay cells and three other
# buffers, 422 ps at SS, where the path needs about 71 ps at FF. On every
# path from a data input with less than TOP_ECO_VT_INPUT_SETUP_MARGIN ps of
# setup slack at SS, the hold buffer (a buffer or delay cell named hold*)
# with the largest delay whose removal leaves every path through it
# TOP_HOLD_MARGIN plus TOP_LAUNCH_TRIM_GUARD ps of hold slack at both
# corners is removed, at most one for each input in a pass, since the
# paths of one input share their buffers. The slack after removal is
# judged as the slack through the buffer's output less its own delay at
# each corner. At most TOP_LAUNCH_TRIM_PASSES passes.
proc hold_buffer_on {pin} {
  set inst [get_cells -of_objects $pin]
  if {![string match hold* [get_full_name $inst]]} { return "" }
  if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name]]} { return "" }
  # A buffer that drives a port stays: its net keeps the port's name.
  set db_net [[sta::sta_to_db_inst $inst] findITerm Y]
  if {[[$db_net getNet] getBTerms] ne ""} { return "" }
  return $inst
}
# The buffer's loads move to its input net, and the buffer and its output
# net go. The resizer's remove_buffers refused these buffers (RSZ-0097,
# "constrained") once the stage's timing searches had run.
proc remove_hold_buffer {name} {
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  disconnect_pin $out_net [get_pins $name/Y]
  disconnect_pin $in_net [get_pins $name/A]
  foreach load $loads {
    disconnect_pin $out_net $load
    connect_pin $in_net $load
  }
  delete_instance [get_cells $name]
  delete_net $out_net
}
# Hold slack through the buffer's output less the buffer's delay, at one
# corner: the worst hold path through the output, its arrival at the
# output less its arrival at the buffer's input.
proc hold_after_removal {inst corner} {
  set out [get_pins [get_full_name $inst]/Y]
  set in [get_pins [get_full_name $inst]/A]
  set path [lindex [find_timing_paths -path_delay min -corner $corner -through $out \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return "" }
  set at_in ""
  set at_out ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq $in} { set at_in [get_property $point arrival] }
    if {$pin eq $out} { set at_out [get_property $point arrival] }
  }
  if {$at_in eq "" || $at_out eq ""} { return "" }
  return [expr {[get_property $path slack] - ($at_out - $at_in)}]
}
set data_inputs [all_inputs -no_clocks]
set hold_floor [expr {$::env(TOP_HOLD_MARGIN) + $::env(TOP_LAUNCH_TRIM_GUARD)}]
set trimmed 0
for {set pass 1} {$pass <= $::env(TOP_LAUNCH_TRIM_PASSES)} {incr pass} {
  # The paths are read into names first: each search frees the paths of
  # the one before, and the hold searches below would free these.
  set records {}
  foreach path [find_timing_paths -path_delay max -corner SS -from $data_inputs \
      -slack_max $::env(TOP_ECO_VT_INPUT_SETUP_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    set candidates {}
    set last_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set inst [hold_buffer_on $pin]
        if {$inst ne "" && $last_arrival ne ""} {
          lappend candidates [list [expr {$arrival - $last_arrival}] [get_full_name $inst]]
        }
      }
      set last_arrival $arrival
    }
    lappend records [list [get_full_name [get_property $path startpoint]] $candidates]
  }
  set picks [dict create]
  foreach record $records {
    lassign $record input candidates
    if {[dict exists $picks $input]} continue
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      set inst [get_cells [lindex $candidate 1]]
      set keeps 1
      foreach corner $top_corners {
        set after [hold_after_removal $inst $corner]
        if {$after eq "" || $after < $hold_floor} {
          set keeps 0
          break
        }
      }
      if {$keeps} {
        dict set picks $input [get_full_name $inst]
        break
      }
    }
  }
  set paths [llength $records]
  puts "$stage: pass $pass, $paths input paths under $::env(TOP_ECO_VT_INPUT_SETUP_MARGIN) ps at SS,\
    [dict size $picks] hold buffers removed"
  if {![dict size $picks]} break
  foreach name [dict values $picks] {
    remove_hold_buffer $name
    if {[$block findInst $name] ne "NULL"} {
      error "$stage: hold buffer $name was not removed"
    }
  }
  incr trimmed [dict size $picks]
  report_corner_timing ${stage}_trim$pass
}
puts "$stage: $trimmed hold buffers removed from the data inputs' paths"
report_corner_timing ${stage}_estimated

# LEGALIZATION
# Only the wider registers move; every other cell stays locked.
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/${stage}_legality.rpt

# NETS TO ROUTE AGAIN
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed hold buffer joins its two nets: the net that stays has new
# pins and loses its wires; no net is new.
set joined 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {![dict exists $net_before [$net getName]]} {
    error "$stage: net [$net getName] is new"
  }
  if {[dict get $net_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
    incr joined
  }
}
# Each removal changes the pins of one net, or of none where two removed
# buffers were on the same net.
if {$joined > $trimmed || ($trimmed > 0 && $joined == 0)} {
  error "$stage: $joined nets changed their pins for $trimmed removed hold buffers"
}
puts "$stage: $joined nets joined for $trimmed removed hold buffers"

set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "$stage: $moved cells resized or moved, [dict size $touched] nets touched, $cleared wires cleared"

# GLOBAL ROUTE
# The global router routes only the nets without wires; every other net
# keeps its wires.
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/${stage}_congestion.rpt

# The router runs in a session of its own, without the timing data.
write_db $build/${stage}_groute.odb
