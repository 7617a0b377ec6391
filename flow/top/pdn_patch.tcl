# EDGE RAIL JUMPERS
# The lanes' grid halo equals the row cut, so the spine's outermost VSS rails
# (y 130.14 and 233.82) lie on the line where pdngen stops the M5 straps and
# get no via stack. Each such rail is joined to the next rail of its net by
# short M3 jumpers with a V2 at either end, on free tracks about one strap
# pitch apart. The jumpers stay inside the rows, so they can be added to a
# routed database too: a track within spacing of another net's M3 or V2 is
# skipped.
proc add_rail_jumpers {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set cut [$tech findVia VIA23]
  set pitch [ord::microns_to_dbu 5.4]          ;# M5 strap pitch
  set rail_pitch [ord::microns_to_dbu 0.54]    ;# rails of one net
  set search 37                                ;# tracks either side of a target
  set half_width [expr {[$m3 getWidth] / 2}]
  set end 14                                   ;# VIA23's M3 past the cut
  set bin 1000

  lassign [[$block findTrackGrid $m3] getGridPatternX 0] track_origin track_count track_step

  # RAILS AND THEIR VIAS
  set targets {}
  set bands {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    array unset vias
    array unset rail_has_vias
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {[$via getBottomLayer] ne $m2} continue
          set via_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set via_y [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend vias($via_y,[expr {$via_x / $pitch}]) $via_x
          set rail_has_vias($via_y) 1
        } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }

    # A rail point farther than a strap pitch from its rail's vias gets a
    # jumper to a neighbouring rail of the net that has a via near it.
    foreach rail $rails {
      lassign $rail y x_min x_max
      for {set x [expr {$x_min + $pitch / 2}]} {$x < $x_max} {incr x $pitch} {
        if {[nearest vias $y $x $pitch] <= $pitch} continue
        foreach other [list [expr {$y + $rail_pitch}] [expr {$y - $rail_pitch}]] {
          if {![info exists rail_has_vias($other)]} continue
          if {[nearest vias $other $x $pitch] > $pitch} continue
          lappend targets [list $net $x $y $other]
          lappend bands [expr {min($y, $other)}] [expr {max($y, $other)}]
          break
        }
      }
    }
  }
  if {![llength $targets]} {
    puts "rail jumpers: every rail has its vias"
    return 0
  }

  # OBSTACLES
  # Every other M3 and V2 shape in the rows that the jumpers cross, supply
  # stacks included, binned by x.
  set bands [lsort -integer -unique $bands]
  set band_low [expr {[lindex $bands 0] - $rail_pitch}]
  set band_high [expr {[lindex $bands end] + $rail_pitch}]
  array unset obstacles
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box yMax] < $band_low || [$box yMin] > $band_high} continue
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[$via getBottomLayer] eq $m2} {
              add_obstacle obstacles V2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
            }
            if {[$via getBottomLayer] eq $m3 || [$via getTopLayer] eq $m3} {
              add_obstacle obstacles M3 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
            }
          } elseif {[$box getTechLayer] eq $m3} {
            add_obstacle obstacles M3 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape yMax] < $band_low || [$shape yMin] > $band_high} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M3 V2}} continue
            add_obstacle obstacles $layer [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
              [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}] $bin
          }
        } elseif {[$shape getTechLayer] eq $m3} {
          add_obstacle obstacles M3 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $bin
        }
      }
    }
  }

  # CELLS
  # A jumper crosses fill only: the placement check's blocked-layers test
  # flagged 47 registers under jumpers (DPL-0010).
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $band_low || [$box yMin] > $band_high} continue
    add_obstacle obstacles M3 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
  }

  # JUMPERS
  # M3 needs 0.018 um at its sides and 0.031 um past a line end, V2 0.018.
  array unset swires
  set added 0
  set skipped 0
  foreach target $targets {
    lassign $target net x y other
    set low [expr {min($y, $other)}]
    set high [expr {max($y, $other)}]
    set nearest_track [expr {round(double($x - $track_origin) / $track_step)}]
    set placed 0
    for {set step 0} {$step <= 2 * $search && !$placed} {incr step} {
      set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
      set track_x [expr {$track_origin + ($nearest_track + $offset) * $track_step}]
      set jumper [list [expr {$track_x - $half_width}] [expr {$low - $end}] \
        [expr {$track_x + $half_width}] [expr {$high + $end}]]
      if {[blocked obstacles M3 $jumper 18 36 $bin]} continue
      set clear 1
      foreach rail_y [list $low $high] {
        set cut_box [list [expr {$track_x - 9}] [expr {$rail_y - 9}] [expr {$track_x + 9}] [expr {$rail_y + 9}]]
        if {[blocked obstacles V2 $cut_box 18 18 $bin]} { set clear 0 }
      }
      if {!$clear} continue

      if {![info exists swires($net)]} { set swires($net) [odb::dbSWire_create $net ROUTED] }
      odb::dbSBox_create $swires($net) $m3 {*}$jumper STRIPE
      odb::dbSBox_create $swires($net) $cut $track_x $low STRIPE
      odb::dbSBox_create $swires($net) $cut $track_x $high STRIPE
      add_obstacle obstacles M3 {*}$jumper $bin
      set placed 1
      incr added
    }
    if {!$placed} { incr skipped }
  }
  puts "rail jumpers: [llength $targets] wanted, $added added, $skipped without a free track"
  return $added
}

# LANE CENTRE STRAPS
# Sign-off's IR analysis feeds a hardened lane's supply current into the
# middle of each of its M6 supply pins, and the current then runs along the
# pin (0.288 um of M6) to the nearest top M7 strap of its net. Where that
# strap lies far from the lane's centre line, this stretch of pin carries the
# largest part of the drop (lane 3's VSS: 2.9 um to the strap at x 888.68,
# about half of its 14.0 mV in top sign-off 08). A strap of the net goes in
# over the centre line of each such lane, as wide as the grid's M7 straps,
# with a V6 array on every crossed M6 pin of its net and a V7 array under
# every M8 strap of its net, the grid's own vias. It takes the free M7
# column nearest the centre line that keeps the grid's strap spacing to
# every other M7 shape over the lane.
proc add_lane_centre_straps {{far 1.5}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set far [ord::microns_to_dbu $far]
  set step [ord::microns_to_dbu 0.004]
  set reach [ord::microns_to_dbu 4.0]
  set bin 1000

  # THE GRID'S M7 STRAPS AND VIAS
  array unset straps
  array unset via_for
  array unset m8_straps
  set strap_width 0
  set gap 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps($net_name) {}
    set m8_straps($net_name) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} continue
          set key [[$via getBottomLayer] getName]/[expr {[$box xMax] - [$box xMin]}]x[expr {[$box yMax] - [$box yMin]}]
          set via_for($net_name,$key) $via
        } elseif {[$box getTechLayer] eq $m7} {
          lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set strap_width [expr {[$box xMax] - [$box xMin]}]
        } elseif {[$box getTechLayer] eq $m8} {
          lappend m8_straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # The spacing between a VDD and a VSS strap of one pair
  set pair {}
  foreach box $straps(VDD) { lappend pair [lindex $box 0] }
  set pair [lsort -integer -unique $pair]
  foreach box $straps(VSS) {
    foreach x $pair {
      set d [expr {abs([lindex $box 0] - $x) - $strap_width}]
      if {$d > 0 && ($gap == 0 || $d < $gap)} { set gap $d }
    }
  }
  if {$strap_width == 0 || $gap == 0} { error "lane centre straps: no M7 strap pair in the grid" }
  puts "lane centre straps: M7 straps [ord::dbu_to_microns $strap_width] um wide, [ord::dbu_to_microns $gap] um apart in a pair"

  # EVERY M7 SHAPE, binned by x
  array unset obstacles
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
          } elseif {[$box getTechLayer] ne $m7} continue
          add_obstacle obstacles M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $m7} continue
            add_obstacle obstacles M7 [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
              [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}] $bin
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          add_obstacle obstacles M7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $bin
        }
      }
    }
  }

  # STRAPS
  set added 0
  set missed 0
  array unset swires
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "frag_lane"} continue
    set bbox [$inst getBBox]
    set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    foreach net_name {VSS VDD} {
      # The lane's M6 pins of the net, in top coordinates
      set pins {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m6} continue
            if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} continue
            lappend pins [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {![llength $pins]} { error "lane centre straps: [$inst getName] has no M6 pin of $net_name" }
      set low [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
      set high [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]

      # Distance from the centre line to the net's nearest strap over the lane
      set nearest [expr {2 * $reach}]
      foreach box $straps($net_name) {
        lassign $box x_min y_min x_max y_max
        if {$y_max < $high || $y_min > $low} continue
        set nearest [expr {min($nearest, abs(($x_min + $x_max) / 2 - $centre))}]
      }
      if {$nearest <= $far} continue

      # The free column nearest the centre line
      set half [expr {$strap_width / 2}]
      set placed 0
      for {set offset 0} {$offset <= $reach && !$placed} {incr offset $step} {
        foreach x [list [expr {$centre + $offset}] [expr {$centre - $offset}]] {
          set box [list [expr {$x - $half}] $low [expr {$x + $half}] $high]
          if {[blocked obstacles M7 $box $gap $gap $bin]} continue
          set placed 1
          break
        }
      }
      if {!$placed} {
        puts "lane centre straps: [$inst getName] $net_name: no free column within [ord::dbu_to_microns $reach] um of x [ord::dbu_to_microns $centre]"
        incr missed
        continue
      }

      set net [$block findNet $net_name]
      if {![info exists swires($net_name)]} { set swires($net_name) [odb::dbSWire_create $net ROUTED] }
      set swire $swires($net_name)
      odb::dbSBox_create $swire $m7 {*}$box STRIPE
      add_obstacle obstacles M7 {*}$box $bin
      set v6 0
      foreach pin $pins {
        lassign $pin pin_x_min pin_y_min pin_x_max pin_y_max
        set key M6/${strap_width}x[expr {$pin_y_max - $pin_y_min}]
        if {![info exists via_for($net_name,$key)]} { error "lane centre straps: the grid has no $key via on $net_name" }
        odb::dbSBox_create $swire $via_for($net_name,$key) $x [expr {($pin_y_min + $pin_y_max) / 2}] STRIPE
        incr v6
      }
      set v7 0
      foreach m8 $m8_straps($net_name) {
        lassign $m8 m8_x_min m8_y_min m8_x_max m8_y_max
        if {$m8_y_min < $low || $m8_y_max > $high || $m8_x_min > $x - $half || $m8_x_max < $x + $half} continue
        set key M7/${strap_width}x[expr {$m8_y_max - $m8_y_min}]
        if {![info exists via_for($net_name,$key)]} { error "lane centre straps: the grid has no $key via on $net_name" }
        odb::dbSBox_create $swire $via_for($net_name,$key) $x [expr {($m8_y_min + $m8_y_max) / 2}] STRIPE
        incr v7
      }
      if {!$v7} { error "lane centre straps: the $net_name strap over [$inst getName] meets no M8 strap" }
      puts [format "lane centre straps: %s %s at x %.3f (nearest strap %.3f um away), %d V6 and %d V7 arrays" \
        [$inst getName] $net_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $nearest] $v6 $v7]
      incr added
    }
  }
  puts "lane centre straps: $added added, $missed without a free column"
  if {$missed} { error "lane centre straps: $missed lanes found no free M7 column" }
  return $added
}

# A box of an instance's master in the top's coordinates, for the
# orientations that rows and macros take here
proc placed_box {inst x_min y_min x_max y_max} {
  set bbox [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set xs [list [expr {[$bbox xMin] + $x_min}] [expr {[$bbox xMin] + $x_max}]]
         set ys [list [expr {[$bbox yMin] + $y_min}] [expr {[$bbox yMin] + $y_max}]] }
    MX { set xs [list [expr {[$bbox xMin] + $x_min}] [expr {[$bbox xMin] + $x_max}]]
         set ys [list [expr {[$bbox yMax] - $y_max}] [expr {[$bbox yMax] - $y_min}]] }
    MY { set xs [list [expr {[$bbox xMax] - $x_max}] [expr {[$bbox xMax] - $x_min}]]
         set ys [list [expr {[$bbox yMin] + $y_min}] [expr {[$bbox yMin] + $y_max}]] }
    R180 { set xs [list [expr {[$bbox xMax] - $x_max}] [expr {[$bbox xMax] - $x_min}]]
           set ys [list [expr {[$bbox yMax] - $y_max}] [expr {[$bbox yMax] - $y_min}]] }
    default { error "placed_box: [$inst getName] has orientation [$inst getOrient]" }
  }
  lassign [lsort -integer $xs] x0 x1
  lassign [lsort -integer $ys] y0 y1
  return [list $x0 $y0 $x1 $y1]
}

# Distance from x to the closest via of the rail at y, looked up in bins of
# one pitch
proc nearest {name y x pitch} {
  upvar $name vias
  set best [expr {2 * $pitch}]
  set index [expr {$x / $pitch}]
  foreach bin [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {![info exists vias($y,$bin)]} continue
    foreach via_x $vias($y,$bin) { set best [expr {min($best, abs($via_x - $x))}] }
  }
  return $best
}

proc add_obstacle {name layer x_min y_min x_max y_max bin} {
  upvar $name obstacles
  for {set index [expr {$x_min / $bin}]} {$index <= $x_max / $bin} {incr index} {
    lappend obstacles($layer,$index) [list $x_min $y_min $x_max $y_max]
  }
}

# True when a shape of the layer is closer than side_gap beside the box, or
# closer than end_gap both ways beyond its ends
proc blocked {name layer box side_gap end_gap bin} {
  upvar $name obstacles
  lassign $box x_min y_min x_max y_max
  for {set index [expr {($x_min - $end_gap) / $bin}]} {$index <= ($x_max + $end_gap) / $bin} {incr index} {
    if {![info exists obstacles($layer,$index)]} continue
    foreach other $obstacles($layer,$index) {
      lassign $other other_x_min other_y_min other_x_max other_y_max
      set dx [expr {max($other_x_min - $x_max, $x_min - $other_x_max)}]
      set dy [expr {max($other_y_min - $y_max, $y_min - $other_y_max)}]
      if {$dy < 0 ? $dx < $side_gap : $dy < $end_gap && $dx < $end_gap} { return 1 }
    }
  }
  return 0
}

# ROUTED DATABASE
# openroad -exit flow/top/pdn_patch.tcl with PATCH_ODB_IN and PATCH_ODB_OUT
# (and PATCH_DEF_OUT for a DEF) patches a database that is already routed.
if {[info exists ::env(PATCH_ODB_IN)]} {
  read_db $::env(PATCH_ODB_IN)
  add_rail_jumpers
  add_lane_centre_straps
  write_db $::env(PATCH_ODB_OUT)
  if {[info exists ::env(PATCH_DEF_OUT)]} {
    write_def $::env(PATCH_DEF_OUT)
  }
}
