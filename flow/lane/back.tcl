# CORNERS
# Repair sees the slow and the fast corner together. Sign-off times one
# corner a session, so the flow keeps a hold margin on top.
set lane_corners {SS FF}

proc read_lane_corners {} {
  global platform_dir lane_corners
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$lane_corners
  foreach corner $lane_corners {
    foreach lib [lane_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS
# After the tree the SDC counts port budgets from the mean register
# arrival, so it is read once more with ::clock_tree_built set.
proc read_lane_timing {built} {
  set ::clock_tree_built $built
  read_lane_sdc func
  set_lane_rc
  set_wire_rc -clock -layer M5
  free_scan_enable
}

# The scan enable stays free in the flow, so that repair sees the shift
# paths and buffers the enable net. Its setup matters only at the 10 ns
# test clock, which the shift mode times.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# HOLD REPAIR
# The delay cells (HB1xp67 to HB4xp67), which the platform bars with every
# other *xp* cell, are freed for hold repair alone: each gives several
# times a BUFx2's delay, so fewer buffers crowd the input pins.
proc repair_lane_hold {margin} {
  unset_dont_use [get_lib_cells $::env(LANE_HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $margin -max_utilization $::env(LANE_MAX_UTILIZATION) \
    -max_buffer_percent $::env(LANE_HOLD_BUFFER_PERCENT)
  set_lane_dont_use
}

# Reports are written in the func mode's constraints as they stand.
proc hold_scan_enable {} {
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# TIMING BY CORNER
proc report_corner_timing {stage} {
  global lane_corners
  foreach corner $lane_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "$stage $corner: worst setup slack [format %.1f $setup] ps, TNS [format %.1f $tns] ps,\
      worst hold slack [format %.1f $hold] ps"
  }
}

# CLOCK INSERTION AND SKEW
# Late arrival of the active edge at every register and macro clock pin,
# from the clock pin of the lane.
proc report_lane_clock {stage} {
  global lane_corners reports
  set handle [open $reports/${stage}_clock.rpt w]
  foreach corner $lane_corners {
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} continue
      dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        lassign $key clock scene
        if {$clock ne "clk" || $scene ne $corner} continue
        lappend times [list [sta::time_sta_ui $time] [sta::get_full_name $pin]]
      }
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] early early_pin
    lassign [lindex $times end] late late_pin
    set line "$stage $corner: clock insertion [format %.1f $late] ps, skew [format %.1f [expr {$late - $early}]] ps\
      over [llength $times] clock pins"
    puts $line
    puts $handle $line
    puts $handle "  earliest [format %.1f $early] ps at $early_pin"
    puts $handle "  latest [format %.1f $late] ps at $late_pin"
  }

  # worst slew over the tree's pins and the registers' clock pins
  set pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set worst 0
  set worst_pin ""
  set over 0
  dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(LANE_CLOCK_SLEW_LIMIT)} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  set line "$stage: clock slew [format %.1f $worst] ps at $worst_pin, $over of [dict size $pins] pins over $::env(LANE_CLOCK_SLEW_LIMIT) ps (worst corner)"
  puts $line
  puts $handle $line
  close $handle
}
