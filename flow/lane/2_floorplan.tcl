source flow/common/openroad.tcl
source flow/utilization.tcl

read_lane_lefs
read_lane_libs SS
read_verilog $build/1_synth.v
link_design $::env(LANE_TOP)
set_lane_dont_use
read_lane_sdc func
check_lane_constraints func

# OUTLINE
set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
set margin $::env(LANE_CORE_MARGIN)
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACROS
# Seven columns against the south edge: the trie pair, the ownership
# stack and the two payload pairs, west to east in the order that
# LANE_COLUMNS gives. Macro pins are on the west edge in R0, so a pair is
# MY then R0 around its channel, the stack is MY with its channel to the
# east, and columns without pins meet back to back.
set groups [dict create trie {} ownership {} payload01 {} payload23 {}]
set payload {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    dict lappend groups ownership [$inst getName]
  } elseif {$master eq "fakeram_256x128"} {
    if {[string match $::env(LANE_TRIE_MACROS) [$inst getName]]} {
      dict lappend groups trie [$inst getName]
    } else {
      lappend payload [$inst getName]
    }
  }
}
set payload [lsort -dictionary $payload]
dict set groups payload01 [lrange $payload 0 1]
dict set groups payload23 [lrange $payload 2 end]
dict for {group names} $groups {
  dict set groups $group [lsort -dictionary $names]
  if {[llength $names] != 2} {
    error "expected two $group macros, found [llength $names]"
  }
}

set macro_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set short_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Macros that meet back to back keep a small gap, because place_macro
# snaps each one to the routing tracks.
set back_gap 0.5
set stack_gap $::env(LANE_STACK_GAP)
set order $::env(LANE_COLUMNS)
set gaps 0
foreach group [lrange $order 0 end-1] {
  if {$group ne "ownership"} {
    incr gaps
  }
}
set channel [expr {($core_width - 7 * $macro_width - $gaps * $back_gap) / 4.0}]
puts "macro channel width [format %.2f $channel] um"

set x $core_left
set channels {}
foreach group $order {
  lassign [dict get $groups $group] first second
  if {$group eq "ownership"} {
    place_macro -macro_name $first -location [list $x $core_bottom] -orientation MY
    place_macro -macro_name $second -location [list $x [expr {$core_bottom + $short_height + $stack_gap}]] \
      -orientation MY
    set x [expr {$x + $macro_width}]
    lappend channels $x [expr {$x + $channel}]
    set x [expr {$x + $channel}]
  } else {
    place_macro -macro_name $first -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + $macro_width}]
    lappend channels $x [expr {$x + $channel}]
    set x [expr {$x + $channel}]
    place_macro -macro_name $second -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + $macro_width + $back_gap}]
  }
}

# ROWS AND TAPS
# Short rows beside a macro would get no tap, so rows under 14 um are cut.
set halo $::env(LANE_MACRO_HALO)
tapcell -distance $::env(LANE_TAP_DISTANCE) \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# CHANNEL MOUTHS
# Soft blockages where the channels open into the pin-edge band keep the
# placer from packing the mouths that every channel net crosses.
set macro_top [expr {$core_bottom + 2 * $short_height + $stack_gap}]
set mouth $::env(LANE_MOUTH_DEPTH)
foreach {left right} $channels {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round(($macro_top - $mouth) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($macro_top + $halo) * $dbu)}]]
  $blockage setSoft
}

# PINS
# Every pin is on the north edge, which faces the spine: the ingress link
# on the west half, the readout link on the east half, the rest between
# them and the clock at the middle.
set middle [expr {$width / 2.0}]
proc north {from to} {
  return "top:[format %.3f $from]-[format %.3f $to]"
}
set_io_pin_constraint -region [north $margin [expr {$middle - 18}]] \
  -pin_names [get_ports {in_*}]
set_io_pin_constraint -region [north [expr {$middle - 18}] [expr {$middle - 1}]] \
  -pin_names [get_ports {trie_* cfg_* rst_n scan_en test_mode scan_in*}]
set_io_pin_constraint -region [north [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
  -pin_names [get_ports clk]
set_io_pin_constraint -region [north [expr {$middle + 1}] [expr {$middle + 12}]] \
  -pin_names [get_ports {evt_* scan_out*}]
set_io_pin_constraint -region [north [expr {$middle + 12}] [expr {$width - $margin}]] \
  -pin_names [get_ports {out_*}]
place_pins -hor_layers M4 -ver_layers {M3 M5}

# REPORTS
lassign [lane_utilization $halo 1] cell_area free_area utilization
set target $::env(LANE_UTILIZATION)
set height_at_target [expr {$height + ($cell_area / ($target / 100.0) - $free_area) / $core_width}]

# outline at the plan's aspect ratio that gives the target
set aspect [expr {195.0 / 110.0}]
set blocked [expr {$core_width * [$core dy] / double($dbu) - $free_area}]
set core_needed [expr {$cell_area / ($target / 100.0) + $blocked}]
set edge [expr {2 * $margin}]
set quadratic_b [expr {-$edge * (1 + $aspect)}]
set quadratic_c [expr {$edge * $edge - $core_needed}]
set scaled_height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $aspect * $quadratic_c)) / (2 * $aspect)}]
set scaled_width [expr {$aspect * $scaled_height}]
set report [open $reports/2_floorplan_utilization.rpt w]
puts $report "outline_um [format %.3f $width] x [format %.3f $height]"
puts $report "channel_um [format %.3f $channel]"
puts $report "cell_area_with_scan_um2 [format %.1f $cell_area]"
puts $report "free_area_um2 [format %.1f $free_area]"
puts $report "utilization_pct [format %.2f $utilization]"
puts $report "height_for_${target}_pct_um [format %.3f $height_at_target]"
puts $report "outline_for_${target}_pct_at_plan_aspect_um [format %.2f $scaled_width] x [format %.2f $scaled_height]"
close $report
puts "starting utilization [format %.2f $utilization]% (cells [format %.0f $cell_area] um2\
  over [format %.0f $free_area] um2 free); [format %.2f $height_at_target] um high gives $target%"

write_db $build/2_floorplan.odb
