source flow/top/back.tcl

read_db $build/$::env(TOP_ROUTED_SOURCE).odb
set final $::env(TOP_FINAL)
file mkdir $final

# FILL
# Every gap in every row is filled; the taps stay where the floorplan put
# them.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose -report_file_name $reports/8_final_legality.rpt
global_connect
check_supply_pins

# EDGE RAILS
# pdngen leaves the spine's outermost VSS rails without vias. Their M3
# jumpers go in on free tracks of the routed top, after the placement
# check: placed before it, its blocked-layers test (DPL-0010) flagged the
# 47 port registers under them on back 05's top.
source flow/top/pdn_patch.tcl
add_rail_jumpers

# LANE CENTRE STRAPS
# Sign-off's IR analysis feeds each lane's current into the middle of its
# M6 supply pins; an M7 strap of each net goes in over the centre line of
# every lane whose nearest strap of that net lies more than 1.5 um off it
# (pdn_patch.tcl). No signal runs on M7 over the lanes' centre lines.
add_lane_centre_straps

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $final/frag_resolver.odb
write_def $final/frag_resolver.def
write_verilog $final/frag_resolver.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/frag_resolver.spef

# TIMING WITH PARASITICS
read_top_corners
set_top_dont_use
# The SDC is read after the extraction, so that its port delays count
# from the register at the mean arrival on the extraction (7_patch.tcl).
foreach corner $top_corners {
  read_spef -corner $corner $final/frag_resolver.spef
}
read_top_timing 1
report_corner_timing 8_final
report_top_clock 8_final
report_clock_leaves 8_final $::env(TOP_ECO_CLOCK_SLEW)
report_lane_inputs 8_final $::env(TOP_ECO_LANE_SLEW)
report_port_registers 8_final
hold_scan_enable
report_slew_pins 8_final
report_top_timing 8_final
report_top_area 8_final
