source flow/common/openroad.tcl

# One corner per session: with several corners loaded, every view would
# get the slow corner's clock-to-output.
set corner $::env(LANE_VIEW_CORNER)
set final $::env(LANE_FINAL)
read_lane_libs $corner
read_db $final/$::env(LANE_TOP).odb
set_lane_dont_use

# The view's SDC has no driving cell, which write_timing_model would count
# into every arc, and no derates, which the top applies to the view.
set ::lane_abstract_view 1
set ::clock_tree_built 1
read_lane_sdc func
read_spef $final/$::env(LANE_TOP).spef

# INPUT TRANSITION
# The slow view is timed at the transition that the top must deliver at
# every input pin but the clock, so that its setup constraints hold behind
# the top's real edges. The typical and fast views stay at an ideal
# transition, which makes their hold constraints pessimistic.
if {$corner eq "SS"} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_transition $::env(LANE_VIEW_INPUT_TRANSITION) $inputs
}

write_timing_model -library_name $::env(LANE_TOP)_$corner -cell_name $::env(LANE_TOP) \
  $final/$::env(LANE_TOP)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final/$::env(LANE_TOP).lef
  write_sdc $final/$::env(LANE_TOP).sdc
}
