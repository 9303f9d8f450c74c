# Router markers in a box of a routed database, read afresh. In the ECO's
# own session the checker still sees the held nets as special wires.
set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_views $hardened_modules {}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Saved guides above the level's routing layers stop the checker (DRT-0155)
foreach net [$block getNets] {
  $net clearGuides
}
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name eco_check
