set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/4_cts.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $dont_use
file mkdir $build_dir/reports

# GLOBAL ROUTE
# Partitions route on M1 to M6, the top also on M7. M1 carries only pin
# access, so the router starts on M2.
# Clock nets from M4 unless the level names another bottom layer
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
# A level may bound the overflow iterations and keep what overflow is left
# for the detailed router to resolve
if {![info exists groute_iterations]} {
  set groute_iterations 50
}
set groute_options {}
if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
  lappend groute_options -allow_congestion
}
global_route -congestion_iterations $groute_iterations {*}$groute_options -verbose \
  -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# A level may leave all repair to the ECO stage on extracted wires. At the
# top, repair_design on the global-route estimates had not finished its
# first pass over 32,374 nets after 25 minutes.
if {![info exists groute_repair]} {
  set groute_repair 1
}
if {$groute_repair} {
  global_route -start_incremental
  # A fifth of margin on slew and load, since a buffer of the placement repair
  # with 155 loads reached 0.40 ns against 0.32 ns on the aligner's
  # extracted wires
  repair_design -slew_margin 20 -cap_margin 20
  # A level may leave hold to the ECO stage, which repairs it on extracted
  # wires. In the lane the routed clock nets detour round the payload
  # memories, and hold repair on these estimates ran for 50 minutes
  # without finishing its first pass (commit 043b64c).
  set repair_kind {}
  if {[info exists groute_repair_hold] && !$groute_repair_hold} {
    set repair_kind -setup
  }
  repair_timing {*}$repair_kind -setup_margin 5 -hold_margin 5 -repair_tns 20 -max_buffer_percent 40 \
    -max_utilization $repair_utilization_limit
  # As in the tree stage, a level may repair hold once more on its own
  if {$repair_kind eq "" && [info exists hold_repair_alone] && $hold_repair_alone} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40 \
      -max_utilization $repair_utilization_limit
  }
  detailed_placement
  global_route -end_incremental {*}$groute_options -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
}
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build_dir/5_1_global.odb

