set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output
read_views $hardened_modules $corner
read_db $build_dir/3_place.odb

# The driving cell stays out, or it would be counted into every arc
set ::env(TIMING_MODEL) 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set_wire_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
