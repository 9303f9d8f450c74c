set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/5_1_global.odb
file mkdir $build_dir/reports

# DETAILED ROUTE
# Clock nets from M4 unless the level names another bottom layer
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
# A level may stop the router after fewer passes, leaving its violations
# in the report
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
set route_args [list -output_drc $build_dir/reports/5_route_drc.rpt \
  -droute_end_iter $route_end_iter -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The kit has no antenna rules and no diode cell, so repair and a second
# route only run if the check ever finds something
if {[check_antennas -report_file $build_dir/reports/5_route_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route {*}$route_args
  check_antennas -report_file $build_dir/reports/5_route_antenna.rpt
}
global_connect

write_db $build_dir/5_route.odb
