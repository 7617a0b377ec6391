source flow/top/back.tcl

# Extraction drops the router's patches from the database in memory, so the
# routed top is extracted in a session that writes nothing else.
read_db $build/7_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_eco_routed.spef
