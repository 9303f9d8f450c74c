set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/3_1_global.odb
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set_wire_parasitics
set_dont_use $dont_use

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Repair works on the worst fifth of the failing endpoints. The rest fail
# for the same deep paths, and taking them all costs most of the run.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_utilization $repair_utilization_limit
detailed_placement
global_connect
check_placement

write_db $build_dir/3_place.odb
write_verilog $build_dir/3_place.v
