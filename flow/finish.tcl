set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
# FINAL_INPUT names the last ECO round's database, 5_2_eco by default
set final_input 5_2_eco
if {[info exists ::env(FINAL_INPUT)]} {
  set final_input $::env(FINAL_INPUT)
}
read_db $build_dir/$final_input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Plain fillers only, because decap placed after routing can break the
# spacing to wires already on M1. Each threshold voltage needs its own.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# GDS
# KLayout finds the LEFs relative to the DEF, so its technology file is
# written into the same folder. The register files have no layout and
# stay empty cells.
set lyt $build_dir/klayout.lyt
set lefs [concat [list $tech_lef] $cell_lefs]
foreach master $memory_masters {
  lappend lefs $lef_dir/$master.lef
}
# A hardened partition comes in as its abstract and its own final GDS
foreach module $hardened_modules {
  lappend lefs [file normalize build/$module/$module.lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}$lefs --reference-dir $build_dir
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach module $hardened_modules {
  set gds [file normalize build/$module/6_final.gds]
  if {![file exists $gds]} {
    error "no GDS of partition $module: $gds"
  }
  lappend cell_gds $gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build_dir/6_final_gds.log 2>@1

# PARASITICS
# The kit has one set of extraction rules, read into both corners
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# FINAL REPORTS
set prefix $build_dir/reports/6_final
report_checks -path_delay max -corner SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $prefix.paths
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $prefix.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
report_clock_skew -digits 1 > $prefix.skew

set channel [open $prefix.summary w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts $channel [format "setup_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $channel [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $channel [format "hold_wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $channel [format "hold_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Router markers from its last report
set markers 0
set report [open $build_dir/reports/${final_input}_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
puts $channel "router_drc_markers $markers"

set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr cells
}
set core [$block getCoreArea]
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "core_area_um2 %.1f" [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
puts $channel "gds_bytes [file size $build_dir/6_final.gds]"
close $channel
puts [read [open $prefix.summary]]
