set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/5_route.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# The SDC measures the port budgets from the registers' clock arrival, so
# a level that sets eco_sdc_on_spef reads it once the extracted wires are
# in, as the final report does. The partitions' signed-off databases were
# repaired with it read on the estimates.
if {![info exists eco_sdc_on_spef]} {
  set eco_sdc_on_spef 0
}
if {!$eco_sdc_on_spef} {
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
# Repair sizes new wires from the layer values, and reads the SPEF for the rest
set_wire_parasitics
file mkdir $build_dir/reports

# EXTRACTION
# Timing on the routed wires, one set of rules read into both corners. The
# extraction runs in a session of its own (flow/extract.tcl).
set spef $build_dir/reports/5_2_eco_before.spef
exec env STAGE=5_route SPEF=$spef openroad -no_init -exit flow/extract.tcl \
  > $build_dir/reports/5_2_eco_extract.log 2>@1
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
if {$eco_sdc_on_spef} {
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
}
# Worst of both corners, as the final reports give them
set setup_before Inf
set hold_before Inf
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set setup_before [expr {min($setup_before, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
  set hold_before [expr {min($hold_before, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# A database that meets timing is kept as it is, and so is that of a level
# that sets eco_repair to 0
if {![info exists eco_repair]} {
  set eco_repair 1
}
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
if {![info exists eco_repair_design]} {
  set eco_repair_design 0
}
if {($setup_before >= 0 && $hold_before >= 0 && !$eco_repair_design) || !$eco_repair} {
  puts "No repair (setup $setup_before ps, hold $hold_before ps, eco_repair $eco_repair): the routed database is kept"
  file copy -force $build_dir/reports/5_route_drc.rpt $build_dir/reports/5_2_eco_drc.rpt
  file copy -force $build_dir/5_route.odb $build_dir/5_2_eco.odb
  exit
}

# REPAIR
# Only new and resized cells move: the others are locked around the
# legalization and the routes of every net whose pins changed are redone
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Hold is repaired to eco_hold_margin (below)
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 10
}

# HOLD BUFFERS THAT SETUP CANNOT AFFORD
# Hold buffers put in on the estimates of the earlier stages can outlast
# their need. At the top eight of them, 160 ps at SS, sat on the paths from
# spl_ready into the spill queue's fill count, which missed setup by
# 17.5 ps, while hold there had about 100 ps to spare at FF (route-top-3).
# A level that sets eco_unbuffer removes, one at a time, the hold buffer on
# a failing setup path whose hold slack exceeds twice its own delay plus
# the hold margin, and measures again after each. The buffers are removed
# before incremental global routing starts: removed inside it, on
# route-top-7 the router stopped at the fifth (GRT-0703, no segment that
# connects to the pin position). The merged nets are then taken off and
# put on their pins again while incremental routing watches, so that it
# routes them afresh.
set unbuffered_nets {}
if {[info exists eco_unbuffer] && $eco_unbuffer} {
  set removed 0
  while {$removed < 200} {
    set best ""
    set best_surplus 0.0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [get_pins $name/Y]
      set setup [get_property $output slack_max]
      if {$setup >= 0} {
        continue
      }
      set hold [get_property $output slack_min]
      set delay [expr {[get_property $output arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
      set surplus [expr {$hold - 2 * $delay - $eco_hold_margin}]
      if {$surplus > $best_surplus} {
        set best $inst
        set best_surplus $surplus
      }
    }
    if {$best eq ""} {
      break
    }
    set name [$best getName]
    set nets [list [[[$best findITerm A] getNet] getName] [[[$best findITerm Y] getNet] getName]]
    remove_buffers [list $name]
    lappend unbuffered_nets {*}$nets
    incr removed
  }
  puts "Hold buffers removed from failing setup paths: $removed"
}
global_route -start_incremental
foreach name [lsort -unique $unbuffered_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept_inst
  }
  $net setDoNotTouch $kept_net
}
# Pins are not swapped, gates not cloned and buffers not removed, since
# each would change the connections of a cell that keeps its name and
# master, whose routes stay as they are. Setup is not rebuffered either:
# on the lane's routed database the rebuffering could not build its trees
# from the incremental global routes and stopped the stage (RSZ-0074), so
# setup repair sizes cells and swaps their threshold voltage, and hold
# repair inserts buffers.
#
# Hold is repaired to 10 ps unless the level sets eco_hold_margin. With
# 2 ps, the lane of commit f90eb40 ended at -3.3 ps once the new buffers
# were routed (estimate +2.0 ps), and a block's hold reads a few
# picoseconds worse again inside the top.

# A level that sets eco_repair_design mends slew and load first. The two
# smallest buffer sizes stay out of it: at the top it put a BUFx2 on the
# 193 um wire from lane 2's scan output to its port, which then missed
# setup by 85.5 ps (route-top-3).
if {$eco_repair_design} {
  set small_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
  set_dont_use $small_buffers
  repair_design -max_utilization $repair_utilization_limit
  unset_dont_use $small_buffers
  set_dont_use $dont_use
}

repair_timing -setup_margin 2 -hold_margin $eco_hold_margin -repair_tns 20 -max_buffer_percent 10 \
  -max_utilization $repair_utilization_limit -skip_pin_swap -skip_buffer_removal \
  -skip_gate_cloning -skip_buffering

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach name $unbuffered_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells added or resized: $changed"
global_route -end_incremental

# DETAILED ROUTE
# In sessions of their own (flow/eco_route.tcl). When the router stops on a
# pin without an access point (DRT-1231), the net of that pin loses its wire
# too and the route runs again, at most eight times.
write_db $build_dir/5_2_eco_unrouted.odb
set pins_file $build_dir/reports/5_2_eco_pins.txt
set pins {}
for {set round 1} {1} {incr round} {
  set channel [open $pins_file w]
  puts -nonewline $channel [join $pins "\n"]
  close $channel
  set log $build_dir/reports/5_2_eco_route_$round.log
  if {![catch {exec env PINS_FILE=$pins_file openroad -no_init -exit flow/eco_route.tcl > $log 2>@1}]} {
    puts "ECO route: round $round ended without error"
    break
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "ECO route: round $round failed without DRT-1231, see $log"
  }
  if {$pin in $pins} {
    error "ECO route: $pin still has no access point after its wire was destroyed"
  }
  if {$round == 8} {
    error "ECO route: still failing after $round rounds, see $log"
  }
  puts "ECO route: round $round stopped on $pin without access point"
  lappend pins $pin
}
file delete $build_dir/5_2_eco_unrouted.odb
