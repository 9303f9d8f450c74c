set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Incremental global routing reroutes each changed net whenever the repair
# asks for its parasitics. At the top that left repair_design unfinished
# after 25 minutes, while on the first route's estimates, read back from
# its database, repair_design took 2 minutes and the hold repair under 8
# minutes (route-top-1); in the session that had routed, repair_design
# had not finished after 13 minutes (route-top-2). Routing the whole design
# again after such a repair moved the top's clock routes enough to turn
# +1.9 ps of hold into -128.5 ps. A level that sets groute_incremental to 0
# writes the first route's database and repairs in a second session on
# that database, then reroutes only the nets of the cells that the repair
# or the legalizer added, changed or moved.
if {![info exists groute_incremental]} {
  set groute_incremental 1
}
set phase route
if {[info exists ::env(GROUTE_PHASE)]} {
  set phase $::env(GROUTE_PHASE)
}

# READ
read_views $hardened_modules
if {$phase eq "repair"} {
  read_db $build_dir/5_1_global_first.odb
  # The repairs below update the routes of the nets they change through the
  # router's incremental mode, which stops with GRT-0232 on any overflow
  # unless congestion is allowed: rtl-top-1 stopped there after its repairs
  # although the level allows congestion. A level that allows it at the
  # first route allows it for these updates too.
  if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
    grt::set_allow_congestion 1
  }
} else {
  read_db $build_dir/4_cts.odb
}
set ::env(SIGNOFF_MODE) func
# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read. A level that sets groute_sdc_after_route
# reads it once the routes give the clock nets their wires, as sign-off
# reads it after the SPEF. Read before any parasitics, on route-top-1's
# final database it picked spare_19_core_clk_flop_0, whose clock arrives
# at 775.7 ps at SS at the latest, where sign-off picked
# u_steer.entry[1652]_reg at a mean arrival of 613.1 ps.
if {![info exists groute_sdc_after_route]} {
  set groute_sdc_after_route 0
}
proc read_level_sdc {} {
  global level
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  # The partitions' arcs as their own timing gives them
  apply_arc_derates
}
if {!$groute_sdc_after_route} {
  read_level_sdc
}
set_wire_parasitics
set_dont_use $dont_use
file mkdir $build_dir/reports

# ROUTING KEEP-OUTS
# A level may keep its own routes off a layer in some boxes:
# route_keepouts lists {layer x0 y0 x1 y1}, in um. The obstructions stay in
# the database for detailed routing and every ECO.
if {$phase eq "route" && [info exists route_keepouts]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach keepout $route_keepouts {
    lassign $keepout layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "route_keepouts: no layer $layer_name"
    }
    odb::dbObstruction_create [ord::get_db_block] $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    puts "Routing keep-out on $layer_name: $x0 $y0 $x1 $y1"
  }
}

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
if {$phase eq "route"} {
  global_route -congestion_iterations $groute_iterations {*}$groute_options -verbose \
    -congestion_report_file $build_dir/reports/5_route_congestion.rpt
  if {!$groute_incremental} {
    write_db $build_dir/5_1_global_first.odb
    exec env GROUTE_PHASE=repair openroad -no_init -exit flow/global_route.tcl \
      > $build_dir/5_1_global_repair.log 2>@1
    exit
  }
}

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
if {$groute_sdc_after_route} {
  read_level_sdc
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# A level may leave all repair to the ECO stage on extracted wires. At the
# top, repair_design on the global-route estimates had not finished its
# first pass over 32,374 nets after 25 minutes.
if {![info exists groute_repair]} {
  set groute_repair 1
}
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}
# Nets of the cells not in the snapshot or changed since, rerouted by
# taking each of their pins off and on again while incremental routing
# watches
proc reroute_changed {before options} {
  global_route -start_incremental {*}$options
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    # Spare cells and kept nets are marked dont_touch, which forbids the
    # disconnection; the mark is lifted for it and put back
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set kept_net [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $kept_net
      dict set touched [$net getName] 1
    }
    $inst setDoNotTouch $kept_inst
  }
  puts "Nets rerouted after repair: [dict size $touched]"
  global_route -end_incremental {*}$options
}
if {!$groute_incremental} {
  set before_repair [placement_snapshot]
}
# A level may bring each hardened block's registers to the mean clock
# arrival of the top's registers that exchange data with it, on these
# estimates: at the top the routes made the top's registers about 50 ps
# later than the tree stage estimated and the blocks' pins 15 to 30 ps
# earlier (route-top-1).
if {[info exists groute_balance_blocks] && $groute_balance_blocks} {
  source flow/clock_gates.tcl
  source flow/block_clocks.tcl
  set ::block_estimate -global_routing
  # The buffers are legalized as they go in, which needs the placer's rows
  detailed_placement
  balance_blocks_to_neighbours core_clk $hardened_modules BUFx12f_ASAP7_75t_L
}
if {$groute_repair} {
  if {$groute_incremental} {
    global_route -start_incremental
  }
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
  # A level may ask for more setup margin on more endpoints, where routing
  # loses against these estimates (10 to 35 ps at the top in route-top-6)
  set setup_margin 5
  if {[info exists groute_setup_margin]} {
    set setup_margin $groute_setup_margin
  }
  set tns_share 20
  if {[info exists groute_repair_tns]} {
    set tns_share $groute_repair_tns
  }
  repair_timing {*}$repair_kind -setup_margin $setup_margin -hold_margin 5 -repair_tns $tns_share -max_buffer_percent 40 \
    -max_utilization $repair_utilization_limit
  # As in the tree stage, a level may repair hold once more on its own
  if {$repair_kind eq "" && [info exists hold_repair_alone] && $hold_repair_alone} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40 \
      -max_utilization $repair_utilization_limit
  }
  detailed_placement
  if {$groute_incremental} {
    global_route -end_incremental {*}$groute_options -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
  }
}
if {!$groute_incremental} {
  reroute_changed $before_repair [concat $groute_options \
    [list -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt]]
}
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build_dir/5_1_global.odb

