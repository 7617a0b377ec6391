# Both levels in one OpenSTA session, one mode and one corner: the top's
# netlist linked with the lane's as a module, each level's SPEF, and the
# top's constraints for the mode. Sourced by flat_timing.tcl and
# clock_tree.tcl, which judge the figures.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "$what is missing: '$path'"
  }
}

set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set placed $::env(CHECKS_PLACED)
set lane_netlist $::env(CHECKS_LANE_NETLIST)
set top_netlist $::env(CHECKS_TOP_NETLIST)
set sdc constraints/frag_resolver_$mode.sdc
if {$corner ni {SS TT FF}} {
  fail "unknown corner '$corner'"
}
need_file $lane_netlist "lane netlist"
need_file $top_netlist "top netlist"
need_file $sdc "constraints of mode $mode"

# A placed run has neither parasitics nor a clock tree, so its figures
# only rank the paths and never stand for sign-off.
if {$placed} {
  set label "PLACED ESTIMATE, no parasitics, ideal clocks, not a sign-off figure"
} else {
  set lane_spef [string map [list CORNER $corner] $::env(CHECKS_LANE_SPEF)]
  set top_spef [string map [list CORNER $corner] $::env(CHECKS_TOP_SPEF)]
  need_file $lane_spef "lane SPEF at $corner"
  need_file $top_spef "top SPEF at $corner"
  set label "SIGN-OFF, extracted parasitics, propagated clocks"
}
puts "flat session: mode $mode, corner $corner, $label"

# LIBERTY
# The kit's libraries of every threshold voltage that either netlist uses,
# and the macros' typical views. The lane's own timing view is not read, so
# that the lane links as its netlist.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavors {L LVT R RVT SL SLVT SRAM SRAM}
set used {}
foreach netlist [list $lane_netlist $top_netlist] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SRAM|SL|L|R)\M} $text] {
    dict set used $suffix 1
  }
}
if {![dict size $used]} {
  fail "no ASAP7 cell in the netlists"
}
# The SDC drives every port with an RVT buffer, which neither netlist needs
# to contain.
dict set used R 1
foreach suffix [dict keys $used] {
  set vt [dict get $flavors $suffix]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                 SEQ_%s_%s_nldm_220123.lib} {
    set lib $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    need_file $lib "Liberty"
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  need_file $lib_dir/$macro.lib "Liberty of $macro"
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# Only the kit's physical cells, which have no Liberty, may stay black boxes.
set physical {^(TAPCELL|FILLER|FILLERxp5|DECAP)}
sta::redirect_string_begin
set failed [catch {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design frag_resolver
} message]
set log [sta::redirect_string_end]
if {$failed} {
  puts $log
  fail "link: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp $physical $module]} {
    fail "link: $line"
  }
  if {[regexp {^(Error|Warning)} $line] && ![regexp {module \S+ not found} $line]} {
    fail "link: $line"
  }
}

set lanes [get_cells -filter "ref_name == frag_lane" *]
if {[llength $lanes] != 8} {
  fail "[llength $lanes] frag_lane instances at the top, expected 8"
}
set macros [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]
foreach lane $lanes {
  set name [get_full_name $lane]
  set count 0
  foreach macro $macros {
    if {[string first $name/ $macro] == 0} {
      incr count
    }
  }
  if {$count != 8} {
    fail "$name holds $count macros, expected 8: the lane did not link as its netlist"
  }
}
puts "linked: [sta::network_leaf_instance_count] leaf cells, lanes [lmap lane $lanes {get_full_name $lane}]"

# PARASITICS
# Every driver of a net with a load must be annotated. Drivers of nets
# without loads (unused macro outputs and ports, spare tie cells) may be
# missing from an extraction and are only counted.
proc has_loads {pin} {
  set pins [$pin connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set loads 1
      break
    }
  }
  $pins finish
  return $loads
}

if {!$placed} {
  if {[catch {
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $lane_spef
    }
  } message]} {
    fail "SPEF: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
    puts [join [lrange $annotation 0 5] "\n"]
    fail "parasitic annotation report not understood"
  }
  set missing {}
  set dangling 0
  foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ partially} $name]} break
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]
    }
    if {[llength $pins] != 1} {
      fail "unannotated driver '$name' not found"
    }
    if {[has_loads [lindex $pins 0]]} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  if {$dangling + [llength $missing] != $unannotated} {
    fail "read [expr {$dangling + [llength $missing]}] of $unannotated unannotated drivers"
  }
  puts "NOTE $dangling drivers of nets without loads have no parasitics"
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] "\n"]
    fail "[llength $missing] drivers of loaded nets have no parasitics"
  }
}

# CONSTRAINTS
# The clock-path limit is taken as the SDC sets it, for clock_tree.tcl.
set ::clock_path_max_transition {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-data_path" ni $args} {
    lappend ::clock_path_max_transition [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}

if {!$placed} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  fail "$sdc: $message"
}
if {[regexp -line {^Warning.*not found.*$} $log line]} {
  fail "$sdc: $line"
}

# The lane's constraints give the macros' typical-only views 10% of
# derate. They are not read here, so the derate is set again.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the registers behind every gate unclocked in
# shift mode (about four fifths of the chains' hops). The case analysis on
# scan_en is lifted, so that the gates pass the clock and both the scan
# and the functional inputs of every flop are timed at the shift clock.
# The port stays constant in this mode, so no path starts from it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  puts "NOTE shift mode: the case analysis on scan_en is lifted, paths from scan_en are false"
}
