# Probe of the clock trunk's drawn width (record: Clock trunk width probe 01).
# Clock insertion and skew over both levels, as the top's flow reports them
# (report_top_clock), on a routed top (PROBE_ODB) with a SPEF (PROBE_SPEF)
# read at both corners. Run from the repository's root with the top back
# end's environment (TOP_BACK_BUILD, TOP_BACK_LANE_VIEWS, TOP_SDC).
source flow/top/back.tcl
read_top_corners
read_db $::env(PROBE_ODB)
foreach corner $top_corners {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
read_top_timing 1
report_top_clock probe_[file rootname [file tail $::env(PROBE_SPEF)]]
