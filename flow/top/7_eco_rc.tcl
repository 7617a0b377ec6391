source flow/top/back.tcl

# Extraction drops the router's patches from the database in memory, so a
# routed top is extracted in a session that writes nothing else.
set source $::env(TOP_RC_SOURCE)
read_db $build/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$source.spef
