source flow/common/openroad.tcl
source flow/lane/back.tcl

read_db $build/$::env(LANE_ROUTED_SOURCE).odb
set final $::env(LANE_FINAL)
file mkdir $final

# FILL
# Every gap in every row is filled; the taps stay where the floorplan put
# them.
filler_placement $::env(LANE_FILL_CELLS)
check_placement -verbose -report_file_name $reports/8_final_legality.rpt
global_connect
check_supply_pins

# SOUTH MARGIN
# The routing obstructions of the south margin are taken off, since the
# abstract would count them as occupied.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == 0 && [$box xMin] == 0 && [$box xMax] == [[$block getDieArea] xMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $final/$::env(LANE_TOP).odb
write_def $final/$::env(LANE_TOP).def
write_verilog $final/$::env(LANE_TOP).v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$::env(LANE_TOP).spef

# TIMING WITH PARASITICS
read_lane_corners
set_lane_dont_use
read_lane_timing 1
foreach corner $lane_corners {
  read_spef -corner $corner $final/$::env(LANE_TOP).spef
}
report_corner_timing 8_final
report_lane_clock 8_final
hold_scan_enable
report_lane_timing 8_final
report_lane_area 8_final
