source flow/common/platform.tcl

set build $::env(TOP_BACK_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(TOP_BACK_THREADS)

# CORNERS
# Repair sees the slow and the fast corner together, as in the lane's back
# end. The lane instances take the lane's view of each corner.
set top_corners {SS FF}

proc read_top_corners {} {
  global platform_dir top_corners lib_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$top_corners
  foreach corner $top_corners {
    foreach lib [concat [cell_libs $corner {LVT SLVT RVT}] [lane_view $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc lane_view {corner} {
  set lib $::env(TOP_BACK_LANE_VIEWS)/frag_lane_$corner.lib
  if {![file readable $lib]} {
    error "lane view $lib is missing"
  }
  return $lib
}

# RVT serves the SDC's port driver, the RTL's clock gates and the ECO's
# slower cells for hold.
proc set_top_dont_use {} {
  global dont_use_cells
  set_dont_use [concat $dont_use_cells {*_ASAP7_75t_R}]
}

# HOLD REPAIR
# The delay cells (HB1xp67 to HB4xp67), which the platform bars with every
# other *xp* cell, are freed for hold repair alone, as in the lane. Each
# gives two to three times a BUFx2's delay in about the same area.
proc repair_top_hold {margin} {
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $margin -max_utilization $::env(TOP_MAX_UTILIZATION) \
    -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
  set_top_dont_use
}

# Hold buffers behind the ingress pins, within TOP_HOLD_PADDING_WIDTH um of
# the west edge, get TOP_HOLD_BUFFER_PADDING sites a side before each
# legalization, so that their chains spread out: there they packed the
# cells to 88% (top back 06).
proc pad_hold_buffers {} {
  set block [ord::get_db_block]
  set edge [expr {[[$block getDieArea] xMin] + round($::env(TOP_HOLD_PADDING_WIDTH) * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [lindex [$inst getLocation] 0] < $edge} {
      lappend names [$inst getName]
    }
  }
  set sites $::env(TOP_HOLD_BUFFER_PADDING)
  if {[llength $names] && $sites > 0} {
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  }
  puts "[llength $names] hold buffers at the west edge padded by $sites sites"
}

# CONSTRAINTS
# A name that matches nothing is only a warning in OpenSTA, so it is
# turned into an error here. After the tree the SDC counts port budgets
# from the mean register arrival, so it is read again with
# ::clock_tree_built set.
proc read_top_timing {built} {
  global platform_dir
  set ::clock_tree_built $built
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(TOP_SDC)} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$::env(TOP_SDC): $message"
  }
  if {[regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]} {
    error "$::env(TOP_SDC): some names match nothing"
  }
  source $platform_dir/setRC.tcl
  clock_wire_rc
  free_scan_enable
}

# Clock nets above the leaves run on M6 and M7. Their wires are drawn at
# double width, but extraction gives them M6's single-width resistance
# (12 ohm per um on the trunk of top back 05), so the estimate takes M6's
# own values.
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M6
}

# The scan enable stays free in the flow, so that repair sees the shift
# paths and buffers the enable net. Its setup matters only at the 10 ns
# test clock, which the shift mode times.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# Reports are written in the func mode's constraints as they stand.
proc hold_scan_enable {} {
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# LANE CLOCK INSERTION
# The lane's own insertion, earliest and latest, from the clock tree paths
# of its view at each corner.
proc lane_insertion {corner} {
  set handle [open [lane_view $corner]]
  set text [read $handle]
  close $handle
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "the lane view at $corner has no ${side}_clock_tree_path"
    }
    lappend found $value
  }
  return $found
}

# Late arrival of the active edge of clk at a register's clock pin, in ps,
# at one corner; empty where clk does not clock the pin. Arrivals are
# brought up to date first by update_clock_arrivals.
proc update_clock_arrivals {} {
  sta::worst_slack_cmd max
}

proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set latest ""
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock scene
    if {$clock ne "clk" || $scene ne $corner} continue
    set value [sta::time_sta_ui $time]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# TIMING BY CORNER
proc report_corner_timing {stage} {
  global top_corners
  foreach corner $top_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "$stage $corner: worst setup slack [format %.1f $setup] ps, TNS [format %.1f $tns] ps,\
      worst hold slack [format %.1f $hold] ps"
  }
}

# CLOCK INSERTION AND SKEW
# From the clk pin at the corner to every register clock pin of the top
# and, through each lane's clock pin, to the lane's earliest and latest
# register and macro clock pins as its view gives them.
proc report_top_clock {stage} {
  global top_corners reports
  set handle [open $reports/${stage}_clock.rpt w]
  update_clock_arrivals
  foreach corner $top_corners {
    lassign [lane_insertion $corner] lane_early lane_late
    set top {}
    set lanes {}
    foreach pin [sta::all_registers -clock_pins] {
      set time [clock_arrival $pin $corner]
      if {$time eq ""} continue
      set name [sta::get_full_name $pin]
      if {[[sta::sta_to_db_inst [$pin instance]] getMaster] eq [[ord::get_db] findMaster frag_lane]} {
        lappend lanes [list $time $name]
      } else {
        lappend top [list $time $name]
      }
    }
    set top [lsort -real -index 0 $top]
    set lanes [lsort -real -index 0 $lanes]
    lassign [lindex $lanes 0] lane_pin_early lane_pin_early_name
    lassign [lindex $lanes end] lane_pin_late lane_pin_late_name
    lassign [lindex $top 0] top_early top_early_name
    lassign [lindex $top end] top_late top_late_name
    set top_mean [expr {[tcl::mathop::+ {*}[lmap item $top {lindex $item 0}]] / [llength $top]}]
    set latest [expr {max($top_late, $lane_pin_late + $lane_late)}]
    set earliest [expr {min($top_early, $lane_pin_early + $lane_early)}]
    set line "$stage $corner: clock insertion [format %.1f $latest] ps, skew [format %.1f [expr {$latest - $earliest}]] ps\
      over both levels"
    puts $line
    puts $handle $line
    puts $handle "  lane clock pins [format %.1f $lane_pin_early] to [format %.1f $lane_pin_late] ps\
      ([format %.1f [expr {$lane_pin_late - $lane_pin_early}]] ps apart), lane view adds\
      [format %.1f $lane_early] to [format %.1f $lane_late] ps"
    puts $handle "  top registers [format %.1f $top_early] ps at $top_early_name"
    puts $handle "  top registers [format %.1f $top_late] ps at $top_late_name"
    puts $handle "  top registers mean [format %.1f $top_mean] ps over [llength $top] pins,\
      lane registers mean [format %.1f [expr {($lane_pin_early + $lane_pin_late) / 2 + ($lane_early + $lane_late) / 2}]] ps"
    foreach item $lanes {
      puts $handle "  lane pin [format %.1f [lindex $item 0]] ps at [lindex $item 1]"
    }
  }
  close $handle
}

# REPORTS
proc report_top_timing {stage} {
  global reports
  sta::redirect_file_begin $reports/${stage}_timing.rpt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

proc report_top_area {stage} {
  global reports
  sta::redirect_file_begin $reports/${stage}_area.rpt
  report_design_area
  report_cell_usage -verbose
  sta::redirect_file_end
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts "$stage: $cells cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
}

# SUPPLIES
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# ECO FIGURES
# Pins over the slew limit as it stands, with the count over each of the
# extra limits given (ps), at the worst corner.
proc report_slew_pins {stage args} {
  global reports
  report_check_types -max_slew -violators > $reports/${stage}_slew.rpt
  set counts [dict create]
  set handle [open $reports/${stage}_slew.rpt]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> limit slew]} continue
    dict incr counts limit
    foreach extra $args {
      if {$slew > $extra} {
        dict incr counts $extra
      }
    }
  }
  close $handle
  set line "$stage: [expr {[dict exists $counts limit] ? [dict get $counts limit] : 0}] pins over the slew limit"
  foreach extra $args {
    append line ", [expr {[dict exists $counts $extra] ? [dict get $counts $extra] : 0}] over $extra ps"
  }
  puts $line
}

# A clock leaf is a net of the tree whose every load is a register. Its
# worst load slew is taken at the slow corner, the largest of all.
proc clock_leaves {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $loads]} continue
    set worst 0.0
    foreach iterm $loads {
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set worst ""
        break
      }
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst ne ""} {
      dict set leaves [$net getName] [list $net $worst [llength $loads]]
    }
  }
  return $leaves
}

proc report_clock_leaves {stage limit} {
  global reports
  set handle [open $reports/${stage}_clock_leaves.rpt w]
  set over 0
  set worst_pin 0.0
  dict for {name leaf} [clock_leaves] {
    lassign $leaf net worst sinks
    puts $handle "$name [format %.1f $worst] ps, $sinks sinks"
    if {$worst > $limit} {
      incr over
    }
    set worst_pin [expr {max($worst_pin, $worst)}]
  }
  close $handle
  puts "$stage: $over clock leaves over $limit ps at a register, worst [format %.1f $worst_pin] ps"
}

# Lane inputs and their transition, worst corner
proc lane_inputs {} {
  set pins [dict create]
  set lane [[ord::get_db] findMaster frag_lane]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $lane} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      dict set pins [$iterm getName] [list $iterm [get_property [get_pins [$iterm getName]] slew_max]]
    }
  }
  return $pins
}

proc report_lane_inputs {stage limit} {
  global reports
  set handle [open $reports/${stage}_lane_inputs.rpt w]
  set over 0
  set worst 0.0
  set worst_name ""
  dict for {name pin} [lane_inputs] {
    set slew [lindex $pin 1]
    puts $handle "$name [format %.1f $slew]"
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
  }
  close $handle
  puts "$stage: $over lane inputs over $limit ps, worst [format %.1f $worst] ps at $worst_name"
}

# Registers on port paths against the mean arrival of the top's clk
# registers at the slow corner, in the window of 5% of the period. A port
# register is found from its pin through buffers, inverters and delay
# cells. The resets and the test controls have none.
proc report_port_registers {stage} {
  global reports
  update_clock_arrivals
  set lane [[ord::get_db] findMaster frag_lane]
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] eq $lane} continue
    set time [clock_arrival $pin SS]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set window [expr {0.05 * [get_property [get_clocks clk] period]}]
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk pclk rst_n presetn scan_en test_mode} || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock]} continue
          if {[[$inst getMaster] isSequential]} {
            dict set registers [$inst getName] $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set handle [open $reports/${stage}_port_registers.rpt w]
  set over 0
  set worst 0.0
  set worst_name ""
  dict for {name inst} $registers {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin [get_pins [$iterm getName]]
      }
    }
    if {$clock_pin eq ""} continue
    set time [clock_arrival $clock_pin SS]
    if {$time eq ""} continue
    set offset [expr {$time - $mean}]
    puts $handle "$name [format %+.1f $offset]"
    if {abs($offset) > $window} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  close $handle
  puts "$stage SS: [dict size $registers] port registers, [format %+.1f $worst] ps from the mean of\
    [format %.1f $mean] ps at $worst_name, $over outside [format %.2f $window] ps"
}

# REPAIR ON GLOBAL ROUTES
# The global routes' parasitics are written out and read back as fixed
# SPEF, since repair on live global-route parasitics reroutes each net
# that it changes. Placed cells are locked while the new and resized ones
# are legalized, and the top is then routed globally again.
proc repair_on_global_routes {stage hold_margin} {
  global build top_corners reports
  set block [ord::get_db_block]
  estimate_parasitics -global_routing -spef_file $build/${stage}_estimate.spef
  foreach corner $top_corners {
    read_spef -corner $corner $build/${stage}_estimate_$corner.spef
  }
  report_corner_timing ${stage}_estimate

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_design
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -max_utilization $::env(TOP_MAX_UTILIZATION)
  repair_top_hold $hold_margin
  report_corner_timing ${stage}_repaired

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose -report_file_name $reports/${stage}_legality.rpt
  global_connect
  check_supply_pins
  global_route -congestion_iterations $::env(TOP_GROUTE_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $reports/${stage}_congestion.rpt
}
