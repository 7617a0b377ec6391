source flow/top/libs.tcl
set build $::env(TOP_BUILD)
read_db $build/3_pdn.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

# SLVT is kept for timing repair after the clock tree, where a path needs it.
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]

# The flow leaves the test inputs free, so that the scan enable's net is
# buffered and repaired like any other. Reports put functional mode back.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# TIE CELLS
# Synthesis leaves one tie cell of each kind, which now gets one per load.
# This comes before the scan swap, whose own tie-off of SI goes at stitching.
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# SCAN FLOPS
# The lane's swap serves as it is. The new flops join their fences again.
set block [ord::get_db_block]
set fenced {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend fenced [$group getName] [$inst getName]
  }
}
source flow/lane/scan_swap.tcl
foreach {group name} $fenced {
  [$block findGroup $group] addInst [$block findInst $name]
}
source flow/top/scan.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# The scan enable reaches some 16,000 flops. The placer's own timing repair
# fails on a net of that size (RSZ-2008), so the net is held until the
# repair after placement.
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]
$scan_enable_net setDoNotTouch 1

# GLOBAL PLACEMENT
# With routability on, the placer inflates cells where its estimate of the
# route overflows, so it needs the global router's layer adjustments.
set place_args {}
if {$::env(TOP_PLACE_ROUTABILITY)} {
  foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal M2-M7
  lappend place_args -routability_driven
}
global_placement -timing_driven {*}$place_args -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $build/4_1_global_place.odb

$scan_enable_net setDoNotTouch 0

# SCAN CHAINS
# Chains 64 to 70 shift on clk, chain 71 on pclk.
stitch_scan_chains clk 64 7
stitch_scan_chains pclk 71 1

# ELECTRICAL AND TIMING REPAIR
estimate_parasitics -placement
repair_design
if {$::env(TOP_PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100
}

# DETAILED PLACEMENT
# No padding here: with fences, the legalizer crashes in its padding check
# (signal 11 in PlacementDRC::checkPadding, global or by master alike).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Functional mode, as the SDC has it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set reports $build/reports
sta::redirect_file_begin $reports/place_area.rpt
report_design_area
report_cell_usage -verbose
sta::redirect_file_end
report_worst_slack -max > $reports/place_slack.rpt
report_worst_slack -min >> $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_design_area
report_worst_slack -max

write_db $build/4_place.odb
write_def $build/4_place.def
