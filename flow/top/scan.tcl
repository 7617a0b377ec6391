# Chains are stitched in clock-group order. Each clock domain has its own
# chains (ports are the pairs scan_in/scan_out at the given indices), no chain
# ends on a synchronizer's first stage, and the port's old tie-off is replaced
# by a buffer from the chain's last flop.
proc stitch_scan_chains {clock first_chain chain_count} {
  set block [ord::get_db_block]

  # CLOCK GROUPS
  # The tree gives each clock gate a subtree of its own and each lane column
  # one for its ungated registers, so a shift between two flops of one group
  # sees little skew. Ungated flops are grouped by the column whose centre
  # they lie closest to, as the tree builder splits them.
  set columns [lsort -real [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [lindex [inst_center $inst] 0] : [continue]}
  }]]
  set columns [lsort -unique -real $columns]
  set groups {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [inst_center $inst] x y
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set key [[$driver getInst] getName]
    } else {
      set key column[nearest_column $columns $x]
    }
    dict lappend groups $key [list $x $y $inst]
  }

  # Groups run west to east by their mean x. Inside a group the chain snakes
  # north and south through strips 10 um wide.
  set ordered {}
  dict for {key flops} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
    lappend ordered [list $mean $key]
  }
  set flops {}
  foreach pair [lsort -real -index 0 $ordered] {
    set strips {}
    foreach flop [dict get $groups [lindex $pair 1]] {
      dict lappend strips [expr {int([lindex $flop 0] / 10.0)}] $flop
    }
    set north 1
    foreach strip [lsort -integer [dict keys $strips]] {
      set run [lsort -real -index 1 [dict get $strips $strip]]
      if {!$north} {
        set run [lreverse $run]
      }
      lappend flops {*}$run
      set north [expr {!$north}]
    }
  }
  if {[llength $flops] < $chain_count} {
    error "scan: $clock has [llength $flops] scan flops for $chain_count chains"
  }
  puts "scan: $clock has [llength $flops] scan flops in [dict size $groups] clock groups"

  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lmap flop [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
      lindex $flop 2
    }]
    if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set port_index [expr {$first_chain + $chain}]
    set in_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered$port_index"]
    port_buffer scan_in_buffer$port_index $in_net $previous
    foreach inst $order {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    set out_net [[$block findBTerm "scan_out\[$port_index\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match BUF* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    port_buffer scan_out_buffer$port_index $previous $out_net
    puts "scan: chain $port_index on $clock holds [llength $order] flops"
  }

  # The swap's tie cell is left without loads once every domain is stitched
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    odb::dbInst_destroy [$block findInst scan_tie_low]
    odb::dbNet_destroy $tie_net
  }
  global_connect
}

# A buffer beside the port's pin, from net_in to net_out
proc port_buffer {name net_in net_out} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
  foreach net [list $net_in $net_out] {
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      $buffer setLocation [$pin xMin] [$pin yMin]
    }
  }
  $buffer setPlacementStatus PLACED
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of the column centre nearest to x
proc nearest_column {columns x} {
  set best 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    if {abs([lindex $columns $index] - $x) < abs([lindex $columns $best] - $x)} {
      set best $index
    }
  }
  return $best
}
