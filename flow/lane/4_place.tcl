source flow/common/openroad.tcl
source flow/utilization.tcl
source flow/lane/ingress.tcl

read_lane_libs SS
read_db $build/3_pdn.odb
set_lane_dont_use

# SCAN FLOPS
source flow/lane/scan_swap.tcl
global_connect
check_supply_pins

read_lane_sdc func
set_lane_rc

# The flow leaves the scan enable and test mode free, so that repair
# buffers the scan enable net and sees the shift paths. Under case
# analysis the net is constant and its 15,000 loads go unbuffered. Its
# setup matters only at the 10 ns test clock, which the shift mode times.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]

# INGRESS FAN-OUT
# A partial blockage over the ingress region holds global placement to
# LANE_INGRESS_DENSITY percent there. It is removed before legalization,
# since the detailed placer counts its sites as outside the rows.
set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[ingress_region]]
$blockage setMaxDensity $::env(LANE_INGRESS_DENSITY)

# GLOBAL PLACEMENT
set place_args {}
if {$::env(LANE_PLACE_ROUTABILITY)} {
  foreach {layer adjustment} $::env(LANE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $::env(LANE_MIN_ROUTING_LAYER)-$::env(LANE_MAX_ROUTING_LAYER)
  lappend place_args -routability_driven
}
global_placement -timing_driven {*}$place_args -density $::env(LANE_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $blockage
write_db $build/4_1_global_place.odb

# SCAN CHAINS
if {$::env(LANE_SCAN_STITCH)} {
  source flow/lane/scan_stitch.tcl
}

# OpenROAD 26Q2 stops with signal 11 in repair_design when it follows the
# stitch in the same session, so repair runs in a session of its own.
write_db $build/4_2_stitched.odb
