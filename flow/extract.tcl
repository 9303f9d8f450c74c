# Extraction of a routed database in a session of its own, so that the
# session that writes the database never runs extract_parasitics, which
# drops the router's patches. STAGE names the database, SPEF the output.
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_views $hardened_modules
read_db $build_dir/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
