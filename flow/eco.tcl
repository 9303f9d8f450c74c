set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# ROUNDS
# The first round starts from the detailed route (5_route) and writes
# 5_2_eco. A level in LATE_ECO_LEVELS (mk/flow.mk) runs a late round
# (ECO_ROUND=2) on that database and its own routes, which writes 5_3_eco;
# what it does beyond the first round is under LATE ROUND below. A level in
# CLOSING_ECO_LEVELS runs a closing round (ECO_ROUND=3) on 5_3_eco, which
# writes 5_4_eco. It repairs as the late round does, on the extracted wires
# with the changed nets estimated, but adds no clock buffers and no named
# hold buffers again: those changes are made once, in the late round.
set eco_in 5_route
set eco_out 5_2_eco
set eco_round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) in {2 3}} {
  set eco_round $::env(ECO_ROUND)
  set eco_in 5_${eco_round}_eco
  set eco_out 5_[expr {$eco_round + 1}]_eco
}

# READ
read_views $hardened_modules
read_db $build_dir/$eco_in.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# The SDC measures the port budgets from the registers' clock arrival, so
# a level that sets eco_sdc_on_spef reads it once the extracted wires are
# in, as the final report does. The partitions' signed-off databases were
# repaired with it read on the estimates. A level that sets
# eco_late_sdc_on_spef does so in the late round alone: read on the
# estimates, the lane of rtl-lane-2 showed +0.3 ps of setup where its
# final report read -14.9 ps.
if {![info exists eco_sdc_on_spef]} {
  set eco_sdc_on_spef 0
}
if {$eco_round >= 2 && [info exists eco_late_sdc_on_spef]} {
  set eco_sdc_on_spef $eco_late_sdc_on_spef
}
if {!$eco_sdc_on_spef} {
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use
# The layer values for wires that are estimated. In the first round no net
# is estimated, so the nets that the repair makes are timed as bare pins
# (EST-0027); the late round estimates them (below).
set_wire_parasitics
file mkdir $build_dir/reports

# EXTRACTION
# Timing on the routed wires, one set of rules read into both corners. The
# extraction runs in a session of its own (flow/extract.tcl).
set spef $build_dir/reports/${eco_out}_before.spef
exec env STAGE=$eco_in SPEF=$spef openroad -no_init -exit flow/extract.tcl \
  > $build_dir/reports/${eco_out}_extract.log 2>@1
# Nets that the repair makes or merges have no extracted wire. Without an
# estimate the timer takes them as bare pins (EST-0027, wire load models
# with no wire): on route-top-8 the net that ing_valid drove once two hold
# buffers had left read +64.6 ps of setup into ready_q and 6.4 ps of hold
# into aligner_in_valid, against -4.4 and 45.3 ps with its wire estimated
# from the placement. The late round therefore estimates every net from
# the placement first and reads the extracted wires over it, so that the
# nets it changes keep an estimate.
if {$eco_round >= 2} {
  estimate_parasitics -placement
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
if {$eco_sdc_on_spef} {
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
}

# The partitions' arcs as their own timing gives them (flow/kit.tcl)
apply_arc_derates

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
  file copy -force $build_dir/reports/${eco_in}_drc.rpt $build_dir/reports/${eco_out}_drc.rpt
  file copy -force $build_dir/$eco_in.odb $build_dir/$eco_out.odb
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
#
# In the late round a level may set eco_late_unbuffer_factor, the multiple
# of the buffer's own delay that the hold slack must exceed.
set unbuffer_factor 2
if {$eco_round >= 2 && [info exists eco_late_unbuffer_factor]} {
  set unbuffer_factor $eco_late_unbuffer_factor
}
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
      set surplus [expr {$hold - $unbuffer_factor * $delay - $eco_hold_margin}]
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
    puts [format "Hold buffer %s removed, surplus %.1f ps" $name $best_surplus]
    remove_buffers [list $name]
    lappend unbuffered_nets {*}$nets
    incr removed
  }
  puts "Hold buffers removed from failing setup paths: $removed"
}

# LATE ROUND: PORT REGISTER SKEW
# A level that sets eco_late_port_skew (the leaf buffer cell, the delay
# buffer cell, the limit and the target in ps) moves port registers that
# lie further than the limit from the port registers' mean clock arrival
# (flow/eco_skew.tcl). Like the buffers removed above, this is done before
# incremental global routing starts, and the nets whose pins changed are
# put on their pins again inside it.
if {$eco_round == 2 && [info exists eco_late_port_skew]} {
  source flow/clock_gates.tcl
  source flow/eco_skew.tcl
  lassign $eco_late_port_skew port_skew_cell port_skew_delay_cell port_skew_limit port_skew_target
  set port_skew_skip {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend port_skew_skip [get_full_name $source]
    }
  }
  set port_skew_nets [port_skew_repair $port_skew_cell $port_skew_delay_cell $port_skew_limit $port_skew_target \
    $port_skew_skip]
  puts "Port skew: [llength $port_skew_nets] nets rewired"
  lappend unbuffered_nets {*}$port_skew_nets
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

# LATE ROUND: CLOCK CHANGES ON THE ROUTED TREE
# Done while incremental routing watches, with the procedures of the tree
# stage (flow/clock_gates.tcl). A level that sets eco_late_trunk_sink_distance
# moves each register that the tree left on a trunk net, further than that
# many um from the net's driver, onto the nearest leaf buffer of that net:
# on rtl-lane-2 u_csr.count_value[23]_reg hung on a net that fed 15 leaf
# buffers over 40 x 26 um and saw 132.2 ps of clock slew at TT, against the
# 60 ps of sign-off. A level that sets eco_late_gate_delays (a clock gate
# or clock buffer, and a count) puts that many BUFx2 buffers in series at
# its clock input, as
# gate_delays does at the tree stage, through the database as the late
# round's useful skew does (flow/eco_skew.tcl).
if {$eco_round == 2 && ([info exists eco_late_trunk_sink_distance] || [info exists eco_late_gate_delays])} {
  source flow/clock_gates.tcl
  source flow/eco_skew.tcl
}
if {$eco_round == 2 && [info exists eco_late_trunk_sink_distance]} {
  set clock_nets_before {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      dict set clock_nets_before [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
  }
  move_trunk_sinks $eco_late_trunk_sink_distance
  dict for {name net_name} $clock_nets_before {
    set new_name [[[[$block findInst $name] findITerm CLK] getNet] getName]
    if {$new_name ne $net_name} {
      lappend unbuffered_nets $net_name $new_name
    }
  }
}
if {$eco_round == 2 && [info exists eco_late_gate_delays]} {
  set gate_delay_index 0
  foreach {gate_name count} $eco_late_gate_delays {
    if {[$block findInst $gate_name] eq "NULL"} {
      error "eco_late_gate_delays: no cell $gate_name"
    }
    set clock_before [get_property [get_pins $gate_name/[gate_clock_pin $gate_name]] arrival_max_rise]
    for {set i 0} {$i < $count} {incr i} {
      skew_insert_buffer [$block findInst $gate_name] [gate_clock_pin $gate_name] \
        [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] gate_delay_eco $gate_delay_index
      incr gate_delay_index
    }
    set clock_after [get_property [get_pins $gate_name/[gate_clock_pin $gate_name]] arrival_max_rise]
    puts [format "Clock gate %s: %d buffers, clock %.1f ps later before routing" $gate_name $count \
      [expr {$clock_after - $clock_before}]]
  }
}

# LATE ROUND: USEFUL SKEW
# A level that sets eco_late_skew gives registers that still miss setup
# after the first round a later clock (flow/eco_skew.tcl): the clock buffer
# cell, the scan input's hold buffer cell, the setup and hold margins in ps
# and the most buffers a pin. Clock gates that the level lists in
# eco_late_gate_skew are treated alike. The buffers go in while
# incremental routing watches, so that their nets get routes.
if {$eco_round == 2 && [info exists eco_late_skew]} {
  source flow/eco_skew.tcl
  lassign $eco_late_skew skew_cell skew_hold_cell skew_setup_margin skew_hold_margin skew_buffers
  set skewed [useful_skew $skew_cell $skew_hold_cell $skew_setup_margin $skew_hold_margin $skew_buffers \
    scan_en {scan_en test_mode}]
  puts "Useful skew: [expr {[llength $skewed] / 2}] registers"
  if {[info exists eco_late_gate_skew]} {
    skew_gates $eco_late_gate_skew $skew_cell $skew_setup_margin $skew_hold_margin $skew_buffers
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# In the late round the nets of every path with less setup slack than
# eco_late_hold_guard ps are held as they are while hold is repaired, so
# that the repair puts its buffers on the branches whose hold needs them
# and not on a path that setup cannot spare. Its own setup check let it
# put them there: on route-top-8 it put one back on the trunk from
# ing_valid (hold23390, 56 ps at SS) and the ingress port register missed
# setup by 23.9 ps; with only the trunk's nets that had lost a buffer held,
# it put two on the trunk's next nets, and the miss grew to 84.1 ps.
set held_nets {}
if {$eco_round >= 2 && [info exists eco_late_hold_guard]} {
  set guarded {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_late_hold_guard] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {[string first / $pin_name] < 0} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if {$net ne ""} {
        lappend guarded [get_full_name $net]
      }
    }
  }
  foreach name [lsort -unique $guarded] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "Nets held through hold repair: [llength $held_nets]"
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
foreach net $held_nets {
  $net setDoNotTouch 0
}
# A level that sets eco_late_setup_after_hold repairs setup once more in
# the late round, after hold, by the same moves: on the lane of
# rtl-lane-2 the late round's hold repair took its estimate from +2.2 ps
# after the setup repair to -29.1 ps.
if {$eco_round >= 2 && [info exists eco_late_setup_after_hold] && $eco_late_setup_after_hold} {
  repair_timing -setup -setup_margin 2 -repair_tns 100 -max_utilization $repair_utilization_limit \
    -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# LATE ROUND: HOLD PINS
# A level that sets eco_late_hold_pins (a pin and a buffer cell, in pairs)
# puts that buffer in front of each pin after the repairs, through the
# database (flow/eco_skew.tcl). It serves hold misses that the routed
# database shows and the estimates here do not: on rtl-lane-5 a scan input
# missed hold by 0.4 ps at FF in sign-off, where this round had repaired
# it to 10 ps on its estimates.
if {$eco_round == 2 && [info exists eco_late_hold_pins]} {
  if {![llength [info procs skew_insert_buffer]]} {
    source flow/eco_skew.tcl
  }
  set hold_pin_index 0
  foreach {pin_name cell} $eco_late_hold_pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco_late_hold_pins: no pin $pin_name"
    }
    set hold_before [get_property $pin slack_min]
    set db_pin [sta::sta_to_db_pin $pin]
    skew_insert_buffer [$db_pin getInst] [[$db_pin getMTerm] getName] [[ord::get_db] findMaster $cell] \
      hold_pin $hold_pin_index
    incr hold_pin_index
    puts [format "Hold pin %s: %s in front, hold %.1f ps before, %.1f ps after" $pin_name $cell \
      $hold_before [get_property [get_pins $pin_name] slack_min]]
  }
}

# LATE ROUND: LONG WIRES
# repair_design sizes its buffers on estimated wires (EST-0027), so on the
# routed top it left the wires that the router had stretched: wire21758/A
# kept 392.5 ps of slew through both rounds of route-top-8. In the late
# round a level that names a cell in eco_late_slew_buffer puts one halfway
# along each wire whose load pin the extracted timing shows over the slew
# limit, in front of that pin alone.
if {$eco_round >= 2 && [info exists eco_late_slew_buffer]} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_index 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [string first / [get_full_name $driver]] < 0} {
      puts "Long wire into $pin_name: no single driver, left as it is"
      continue
    }
    set load_xy [[sta::sta_to_db_pin $pin] getAvgXY]
    set driver_xy [[sta::sta_to_db_pin $driver] getAvgXY]
    set x [expr {([lindex $load_xy 1] + [lindex $driver_xy 1]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([lindex $load_xy 2] + [lindex $driver_xy 2]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $eco_late_slew_buffer -net [get_full_name $net] -load_pins [list $pin_name] \
      -location [list $x $y] -buffer_name long_wire_$slew_index -net_name long_wire_net_$slew_index
    puts [format "Long wire into %s (%.1f ps): buffer long_wire_%d at %.1f %.1f um" $pin_name $slew $slew_index $x $y]
    incr slew_index
  }
  puts "Long wires buffered: $slew_index"
}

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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# A level that allows congestion at its global route allows it here too.
# Left at the router's 50 iterations without it, the top's incremental
# route after its first round's repair was still in maze routing after 37
# minutes (rtl-top-4), on the overflow that its global route had left to
# the detailed router. The overflow iterations are the level's, or
# eco_groute_iterations where the level sets it: each iteration widens the
# box in which the maze router may take a net round congestion, and with
# the top's 15 the rounds' new nets went round the overflowed spine, 89 of
# them over three times their pins' half-perimeter and up to 608 um long
# (rtl-top-4), where the detailed route before them had none.
set eco_groute_options {}
if {[info exists eco_groute_iterations]} {
  lappend eco_groute_options -congestion_iterations $eco_groute_iterations
} elseif {[info exists groute_iterations]} {
  lappend eco_groute_options -congestion_iterations $groute_iterations
}
if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
  lappend eco_groute_options -allow_congestion
}
global_route -end_incremental {*}$eco_groute_options

# DETAILED ROUTE
# In sessions of their own (flow/eco_route.tcl). When the router stops on a
# pin without an access point (DRT-1231), the net of that pin loses its wire
# too and the route runs again, at most eight times.
write_db $build_dir/${eco_out}_unrouted.odb
set pins_file $build_dir/reports/${eco_out}_pins.txt
set pins {}
for {set round 1} {1} {incr round} {
  set channel [open $pins_file w]
  puts -nonewline $channel [join $pins "\n"]
  close $channel
  set log $build_dir/reports/${eco_out}_route_$round.log
  if {![catch {exec env PINS_FILE=$pins_file ECO_OUT=$eco_out openroad -no_init -exit flow/eco_route.tcl > $log 2>@1}]} {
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
file delete $build_dir/${eco_out}_unrouted.odb
