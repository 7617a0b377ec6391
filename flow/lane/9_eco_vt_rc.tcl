source flow/common/openroad.tcl

# Extracted in a session of its own, as for the ECO's repair.
read_db $build/9_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco_vt_routed.spef
