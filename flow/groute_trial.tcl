set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/4_cts.odb
file mkdir $build_dir/reports

# TRIAL GLOBAL ROUTE
# Two overflow iterations with the overflow kept, to judge where the level
# congests within minutes. Nothing later reads this database.
# Clock nets from M4 unless the level names another bottom layer
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/5_1_trial_congestion.rpt
write_db $build_dir/5_1_trial.odb
