set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/2_2_pdn.odb
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# REGIONS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name box patterns} $place_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
  puts "Region $name: [llength [$group getInsts]] cells"
}

# PLACEMENT BLOCKAGES
# A level may keep every cell out of some areas: place_blockages lists
# {x0 y0 x1 y1} boxes in um. They stay in the database, so every later
# legalization keeps out of them too. The global placer counts a
# blockage's whole area as fixed area inside every region as well (a box
# of 570 um2 in the spine put the top's 614 um2 region merge_west at
# 245.6% with GPL-0301), so a box must leave each region room at the
# target density. A box over tap cells fails the placement check
# (DPL-0004), so it keeps clear of them.
if {[info exists place_blockages]} {
  foreach box $place_blockages {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts "Placement blockage: $box"
  }
}

# GLOBAL PLACEMENT
# Timing-driven for the wide selects, and routability-driven because the
# lane's global route was left with about 60 overflowing edges around its
# payload read data. A level can set its own options.
if {![info exists place_options]} {
  set place_options {-timing_driven -routability_driven}
}
global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$place_options

# The regions guide the global placer only. The legalizer keeps every cell
# outside a region's group out of it, and moves a cell at most 27 um, so
# the repair and spare cells that later land inside a region of the top
# found no site (DPL-0036). Once the groups' cells are in place, the regions
# go, and the legalizer moves the groups' cells no further than any other.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every port gets a buffer of its own. The lane's register request and
# beat inputs met logic directly (32 ports in its first sign-off run).
# Case analysis holds scan_en and test_mode constant here, and both
# buffer_ports and repair leave a constant net alone: scan_en stayed one
# net on every scan flop, and with shift timed through the clock gates it
# met logic with no buffer (aligner-24). They are freed for the buffers
# and the repair and held again after them.
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports

# DESIGN REPAIR
# Long nets are buffered before the spares go in, so that the groups also
# cover the buffers in the channels
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls

# SPARES
# The tree, hold repair and routing add 8 to 10% of cell area, which took
# the aligner from 3.3% to 2.9%, so the groups start at 4%
insert_spare_groups 25.0 0.04 [dict keys $scan_chains] $spare_anchors

# SCAN CHAINS
stitch_scan_chains $scan_chains $build_dir/3_1_scan_chains.txt
remove_unloaded_ties
if {[info exists split_ties] && $split_ties} {
  foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$pin
  }
}
global_connect

# The spare flops' scan enables join the scan enable net behind the port
# buffer, which reached a slew of 1.4 ns on the aligner's routed database
# when they were added to it unrepaired, so that net is repaired once more
estimate_parasitics -placement
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
global_connect

# LEGALIZATION
detailed_placement
check_placement

write_db $build_dir/3_1_global.odb
