source flow/common/platform.tcl
source flow/utilization.tcl

read_db $::env(LANE_CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# UTILIZATION
# The starting utilization is judged on the floorplan (lane_utilization.tcl);
# the placed figure is reported.
lassign [lane_utilization $::env(LANE_MACRO_HALO)] cell_area free_area utilization
puts "placed utilization [format %.2f $utilization]%"

# MACROS
set halo [expr {round($::env(LANE_MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, expected 8"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is [$inst getOrient], expected R0 or MY"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set standing [expr {[$box yMin] - [$core yMin] <= $halo}]
  foreach other $macros {
    set below [$other getBBox]
    if {$other ne $inst && abs([$below yMax] - [$box yMin]) <= $halo
        && [$below xMin] < [$box xMax] && [$box xMin] < [$below xMax]} {
      set standing 1
    }
  }
  if {!$standing} {
    fail "$name stands neither on the south edge nor on another macro"
  }
  foreach other $macros {
    if {$other ne $inst && [$box xMin] < [[$other getBBox] xMax] && [[$other getBBox] xMin] < [$box xMax]
        && [$box yMin] < [[$other getBBox] yMax] && [[$other getBBox] yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
# No row, and so no standard cell, may enter a macro or its halo.
foreach row [$block getRows] {
  set rect [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rect xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rect xMax]
        && [$rect yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rect yMax]} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# PINS
# Signal pins on the north edge on M3 or M5: the ingress link on the west
# half, the readout link on the east half, the clock at the middle.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M3 M5}} {
        fail "$name is on $layer"
      }
      if {[$box yMax] != [$die yMax]} {
        fail "$name is not on the north edge"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[string match in_* $name] && $x >= $middle} {
        fail "$name lies on the east half"
      }
      if {[string match out_* $name] && $x <= $middle} {
        fail "$name lies on the west half"
      }
      if {$name eq "clk" && abs($x - $middle) > $dbu} {
        fail "clk lies [um [expr {$x - $middle}]] um from the middle of the pin edge"
      }
    }
  }
}

# ROUTING LAYERS
# Signals and supplies stay on M1 to M6, the lane's layers.
set top_layer [[$tech findLayer $::env(LANE_MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(LANE_MAX_ROUTING_LAYER) ne "M6"} {
  fail "the flow routes up to $::env(LANE_MAX_ROUTING_LAYER), expected M6"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SI and QN to scan_out[i].
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set unswapped 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
if {$unswapped} {
  fail "$unswapped DFFHQN flops were not replaced by scan flops"
}
# The placement's repairs may have buffered the chain nets, so the trace
# passes through buffers and inverters.
proc chain_successor {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

if {$::env(LANE_SCAN_STITCH)} {
  set chains $::env(LANE_SCAN_CHAINS)
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= $flops} {
      lassign [chain_successor $net] kind object
      if {$kind eq "flop"} {
        set last $object
        set net [[$last findITerm QN] getNet]
        incr length
      } else {
        if {$kind eq "port"} {
          set end [$object getName]
        }
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $::env(LANE_SYNC_FIRST_STAGE) [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  puts "scan chains: $chains, lengths $lengths, $total of $flops scan flops"
  if {$total != $flops} {
    fail "the chains hold $total of $flops scan flops"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "the chains are not balanced: $lengths"
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
