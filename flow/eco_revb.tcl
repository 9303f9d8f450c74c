set level $::env(LEVEL)
set start_dir $::env(START_DIR)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules {}
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports

# Nets of revision A that carry the signals the change needs, found by
# function in its netlist (scripts/revb_logic.py nets)
set revb_nets [dict create]
source $out_dir/nets.tcl

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

# Copy of a signal in the given polarity with its driver nearest to a
# point. Copies behind logic other than buffers and inverters are not taken.
#
# net9763, the reset copy nearest to the lane's spare group on route-lane-9,
# runs 57 um along the lane's west edge. Routed again with its new load, it
# kept a corner spacing marker against a held net at one of its own pins
# through all four rounds, so the next copy serves.
set avoid_copies {tre_lane {net9763}}

proc nearest_copy {signal polarity point} {
  global revb_nets avoid_copies level
  set avoid {}
  if {[dict exists $avoid_copies $level]} {
    set avoid [dict get $avoid_copies $level]
  }
  if {![dict exists $revb_nets $signal]} {
    error "ECO: no net found for $signal"
  }
  set best ""
  set best_distance 1e9
  foreach entry [dict get $revb_nets $signal] {
    lassign $entry name sign kind
    if {$sign ne $polarity || $kind eq "other" || $name in $avoid} {
      continue
    }
    set net [find_net $name]
    lassign [centre [driver_of $net]] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no copy of $signal with polarity $polarity"
  }
  return $best
}

# Root nets of a signal, whose loads move to the gated copy, each as
# {net polarity}
proc signal_roots {signal} {
  global revb_nets
  set roots {}
  foreach entry [dict get $revb_nets $signal] {
    lassign $entry name sign kind
    if {$kind ne "root"} {
      continue
    }
    if {$sign ni {+ -}} {
      error "ECO: root $name of $signal has no polarity"
    }
    lappend roots [list [find_net $name] $sign]
  }
  if {![llength $roots]} {
    error "ECO: $signal has no root net"
  }
  return $roots
}

# SPARE GROUPS
# A group is every cell named spare_<group>_*. A spare is free while its
# inputs sit on the group's tie net and its output drives nothing.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "ECO: no spare cells"
}

proc is_free {inst tie} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SE SI CLK}} {
        continue
      }
      if {$net ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [[$inst getMaster] getName] ne $::scan_cell} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

proc free_spares {group} {
  global groups
  set tie [find_net spare_${group}_low]
  set free [dict create]
  foreach inst [dict get $groups $group] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match *_tie $name]} {
      continue
    }
    if {$master eq $::scan_cell && ![string match "spare_${group}_core_clk_flop_*" $name]} {
      continue
    }
    if {[is_free $inst $tie]} {
      dict lappend free $master $inst
    }
  }
  return $free
}

# Free spares of the groups nearest to the cells that the change connects
# to, nearest group first. A top group holds two gates of each kind, so a
# change of more gates takes them from several groups.
proc nearest_spares {anchors needs} {
  global groups
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set point [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
  set order {}
  foreach group [dict keys $groups] {
    lassign [centre [find_inst spare_${group}_tie]] x y
    lappend order [list $group [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]]
  }
  set pool [dict create]
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry group distance
    set enough 1
    dict for {master count} $needs {
      if {![dict exists $pool $master] || [llength [dict get $pool $master]] < $count} {
        set enough 0
      }
    }
    if {$enough} {
      break
    }
    dict for {master members} [free_spares $group] {
      dict lappend pool $master {*}$members
    }
    puts [format "ECO: spare group %s, %.1f um from the centre of the connected cells (%.1f, %.1f)" \
      $group $distance {*}$point]
  }
  dict for {master count} $needs {
    if {![dict exists $pool $master] || [llength [dict get $pool $master]] < $count} {
      error "ECO: fewer than $count free $master in all spare groups"
    }
  }
  return [list $pool $point]
}

# REWIRING
set touched {}
set used {}
set pin_cells [dict create]

proc touch {net} {
  global touched pin_cells
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  if {$net ni $touched} {
    lappend touched $net
  }
  foreach iterm [$net getITerms] {
    dict set pin_cells [$iterm getInst] 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  touch $net
  return $net
}

proc take_spare {master} {
  global spare_pool used
  if {![dict exists $spare_pool $master] || ![llength [dict get $spare_pool $master]]} {
    error "ECO: no free $master left in the chosen groups"
  }
  set inst [lindex [dict get $spare_pool $master] 0]
  dict set spare_pool $master [lrange [dict get $spare_pool $master] 1 end]
  lappend used $inst
  return $inst
}

# Spares and kept buffers are do-not-touch, which odb also applies to
# their connections, so it is lifted for the change and set again
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

# A free spare of the group nearest to a point, taken out of the pool if
# the pool holds it
proc take_spare_near {master point} {
  global groups spare_pool used
  set order {}
  foreach group [dict keys $groups] {
    lassign [centre [find_inst spare_${group}_tie]] x y
    lappend order [list $group [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]]
  }
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry group distance
    set free [free_spares $group]
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      if {$inst in $used} {
        continue
      }
      if {[dict exists $spare_pool $master]} {
        dict set spare_pool $master [lsearch -all -inline -not -exact [dict get $spare_pool $master] $inst]
      }
      lappend used $inst
      puts [format "ECO: %s from spare group %s, %.1f um from (%.1f, %.1f)" [$inst getName] $group $distance {*}$point]
      return $inst
    }
  }
  error "ECO: no free $master in any spare group"
}

# Spare gate with inputs as {pin net ...} and its output on a new net. A
# gate may come from the group nearest to a point instead of the pool.
proc spare_gate {master inputs output {point {}}} {
  if {[llength $point]} {
    set inst [take_spare_near $master $point]
  } else {
    set inst [take_spare $master]
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set net [new_net $output]
  connect $inst Y $net
  return $net
}

set masters [dict create]
foreach kind {NOR2 INV AO22} {
  dict set masters $kind ${kind}x1_ASAP7_75t_L
}
set register_map {}

if {$level eq "tre_lane"} {
  # MISMATCH FLAG
  # The flop holds the flag, reset by the register block's reset copy:
  #   flag_next = reset_n & (mismatch_event | flag & ~status_clear)
  # Its QN already carries the scan chain, which stays as it is.
  set flag_read [find_inst u_csr.u_mismatch_flag_read.u_buf]
  set clear_net [[[find_inst u_csr.u_status_clear_strobe.u_buf] findITerm A] getNet]
  set event_register [find_inst mismatch_event_reg]
  set anchors [list $flag_read [driver_of $clear_net] $event_register [find_inst rst_n_csr_reg]]
  lassign [nearest_spares $anchors [dict create $scan_cell 1 [dict get $masters AO22] 1 \
    [dict get $masters NOR2] 1 [dict get $masters INV] 2]] spare_pool point

  set flop [take_spare $scan_cell]
  set flag_n [output_net $flop QN]
  set event_n [output_net $event_register QN]
  set reset [nearest_copy reset_n - $point]

  set keep_n [spare_gate [dict get $masters AO22] [list A1 $event_n A2 $flag_n B1 $event_n B2 $clear_net] revb_mismatch_keep_n]
  set flag_next [spare_gate [dict get $masters NOR2] [list A $reset B $keep_n] revb_mismatch_flag_next]
  connect $flop D $flag_next
  # The inverter drives the register read at the west edge, 97 um from the
  # flop, and comes from the group nearest to the read. Taken from the
  # flop's group it drove the whole route, and the read's input reached
  # 338.4 ps of slew at SS against 320 ps (lane-revb-10). Taken from the
  # group nearest to the midpoint, its route ran along the crowded strip
  # beside the inbound edge and kept markers against held nets through two
  # rounds (eco-revb-lane-9). Near the read, the flop drives the long route
  # outside that strip, with 212.5 ps of slew at SS on its output, and the
  # inverter a 13 um hop (trial-revb-lane-2).
  set flag [spare_gate [dict get $masters INV] [list A $flag_n] revb_mismatch_flag [centre $flag_read]]
  connect $flag_read A $flag
  lappend register_map [list [$flop getName] u_csr.mismatch_flag_q_reg]
} else {
  # GRANT HOLD
  # The flop holds drain_hold_q, reset by the merge unit's reset copy:
  #   hold_next = reset_n & (pick_any ? ~run_end_kept : hold)
  # Each lane's drain_ready root is gated while the hold blocks that lane:
  #   held_i = ~after_i & after_i+1, held_3 = ~after_3
  #   block_i = hold & ~held_i
  # A root in low polarity becomes ready_n | block_i (AO22 with both inputs
  # of each pair joined). A root in high polarity, as drain_ready_1 is in
  # route-top-6's netlist, becomes ready & ~block_i = ready & (~hold |
  # held_i), one AO22 with the root on both pairs: block_i is then made
  # only for a lane that has a low root.
  # The held lane is the one below the lowest set bit of drain_after_q.
  # AOI22 is left out, because the router found no guide over its output,
  # an M1 pin that spans the cell and was never routed (DRT-0218).
  set run_end_keep [find_inst u_merge.u_run_end_keep.u_buf]
  set after {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend after [find_inst "u_merge.drain_after_q\\\[$lane\\\]_reg"]
  }
  set anchors [concat [list $run_end_keep [driver_of [nearest_copy drain_pick_any + {0 0}]]] $after]
  set root_count 0
  set low_lanes 0
  set held_count 0
  for {set lane 0} {$lane < 4} {incr lane} {
    set low 0
    foreach entry [signal_roots drain_ready_$lane] {
      lassign $entry root sign
      lappend anchors [driver_of $root]
      incr root_count
      if {$sign eq "-"} {
        set low 1
      }
    }
    dict set low_root $lane $low
    incr low_lanes $low
    if {$lane < 3} {
      incr held_count
    }
  }
  # NOR2: the hold's next state, held_0 to held_2 and block_i of each lane
  # with a low root; INV: the pick's complement and after_0 to after_2
  lassign [nearest_spares $anchors [dict create $scan_cell 1 [dict get $masters AO22] [expr {1 + $root_count}] \
    [dict get $masters NOR2] [expr {1 + $held_count + $low_lanes}] [dict get $masters INV] [expr {1 + $held_count}]]] spare_pool point

  set flop [take_spare $scan_cell]
  set hold_n [output_net $flop QN]
  set pick [nearest_copy drain_pick_any + $point]
  set reset_low [nearest_copy reset_n - $point]
  set run_end_kept [output_net $run_end_keep Y]

  set pick_n [spare_gate [dict get $masters INV] [list A $pick] revb_drain_pick_none]
  set keep_n [spare_gate [dict get $masters AO22] [list A1 $pick A2 $run_end_kept B1 $pick_n B2 $hold_n] revb_drain_hold_keep_n]
  set hold_next [spare_gate [dict get $masters NOR2] [list A $reset_low B $keep_n] revb_drain_hold_next]
  connect $flop D $hold_next

  set after_n {}
  foreach register $after {
    lappend after_n [output_net $register QN]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    # held_3 = ~after_3 is the after register's own output
    if {$lane < 3} {
      set after_net [spare_gate [dict get $masters INV] [list A [lindex $after_n $lane]] revb_drain_after_$lane]
      set held_net [spare_gate [dict get $masters NOR2] \
        [list A $after_net B [lindex $after_n [expr {$lane + 1}]]] revb_drain_held_$lane]
    } else {
      set held_net [lindex $after_n 3]
    }
    if {[dict get $low_root $lane]} {
      set block_net [spare_gate [dict get $masters NOR2] [list A $hold_n B $held_net] revb_drain_block_$lane]
    }
    # The root's driver moves onto a new net into the AO22, which then
    # drives the root net and its loads: one existing cell is rewired
    # instead of every load (12 cells on route-top-7's netlist)
    set index 0
    foreach entry [signal_roots drain_ready_$lane] {
      lassign $entry root sign
      set driver [driver_of $root]
      if {$sign eq "-"} {
        set source [new_net revb_drain_ready_n_${lane}_$index]
        set inputs [list A1 $source A2 $source B1 $block_net B2 $block_net]
      } else {
        set source [new_net revb_drain_ready_${lane}_$index]
        set inputs [list A1 $source A2 $hold_n B1 $source B2 $held_net]
      }
      set output [driver_pin $root]
      connect $driver $output $source
      set inst [take_spare [dict get $masters AO22]]
      foreach {pin net} $inputs {
        connect $inst $pin $net
      }
      connect $inst Y $root
      puts "ECO: [$root getName] ($sign) gated for lane $lane behind [$driver getName]/$output"
      incr index
    }
  }
  lappend register_map [list [$flop getName] u_merge.drain_hold_q_reg]
}

puts "ECO: [llength $used] spare cells used:"
foreach inst $used {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}

# A tie left with no load takes over the input of the free inverter
# nearest to it among the spares. The router rejects a net with a single
# pin (DRT-0222), and sign-off counts a cell with no connection as
# removed. The lane's tie beside the register read, given an inverter of
# the change's own group 70 um away, ran along the crowded inbound edge
# and left most of the first round's 37 markers (eco-revb-lane-9).
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    continue
  }
  set tie [driver_of $net]
  if {[[$tie getMaster] getName] ne [lindex $tie_low 0]} {
    error "ECO: net [$net getName] is left with its driver [$tie getName] alone"
  }
  set load [take_spare_near [dict get $masters INV] [centre $tie]]
  connect $load A $net
  puts "ECO: tie net [$net getName] left without a load now drives [$load getName]"
}
write_db $out_dir/eco_rewired.odb

set channel [open $out_dir/eco_map.txt w]
foreach entry $register_map {
  puts $channel "register [lindex $entry 0] [lindex $entry 1]"
}
foreach net $touched {
  puts $channel "net [$net getName]"
}
close $channel

# ROUTING
# The router keeps a design between runs in one session, and a second run
# stopped on a net it had not read before (DRT-0053). Each round routes in
# a session of its own (flow/eco_revb_route.tcl), and the router's checker
# then reads the result afresh in the box of the connected cells
# (flow/eco_revb_check.tcl). The router does not apply the corner spacing
# of M2 and M3 against held special wires: the checker found one such
# marker in the lane and four in the top. Routing the held net again with
# the new ones spread the markers to further neighbours at the top (4, 3,
# then 3 in three rounds), so instead the next round blocks each marker's
# spot, grown by 50 nm, for the new routes alone.
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach inst [dict keys $pin_cells] {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {2 * $dbu}]
set check_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

set route_nets [lmap net $touched {$net getName}]
set blocked {}
set grow [expr {round(0.05 * $dbu)}]
# A marker against a held net that stays at the same spot through two
# rounds, its spot blocked in between, releases that held net: the next
# round routes it again with the new ones. On late-top-8e an M2 short
# between revb_drain_pick_none and the held net _00711_ at
# (240.04, 251.24) um stayed through all four rounds with its spot blocked.
set last_pairs {}
set released {}
for {set round 1} {1} {incr round} {
  set channel [open $out_dir/eco_route_nets.txt w]
  puts $channel [join $route_nets \n]
  close $channel
  set channel [open $out_dir/eco_blocked.txt w]
  puts -nonewline $channel [join $blocked \n]
  close $channel
  puts "ECO: round $round, [llength $route_nets] nets to route, [llength $blocked] spots blocked"
  set log $out_dir/reports/eco_route_$round.log
  if {[catch {exec env ROUTE_NETS=$out_dir/eco_route_nets.txt BLOCKED=$out_dir/eco_blocked.txt \
      openroad -no_init -exit flow/eco_revb_route.tcl > $log 2>@1}]} {
    error "ECO: routing round $round failed, see $log"
  }
  foreach line [split [exec grep {^ECO route:} $log] \n] {
    puts [string map {{ECO route:} ECO:} $line]
  }
  exec env CHECK_DB=$out_dir/6_final.odb CHECK_BOX=$check_box CHECK_REPORT=$out_dir/reports/eco_check.rpt \
    openroad -no_init -exit flow/eco_revb_check.tcl > $out_dir/reports/eco_check.log 2>@1

  # Markers between nets that the ECO left alone are those of the frozen
  # layout, or the checker's own at the edges of its box
  set markers 0
  set pairs {}
  set release {}
  set report [open $out_dir/reports/eco_check.rpt]
  set text [read $report]
  close $report
  foreach {all type sources bx0 by0 bx1 by1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set own {}
    set others {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        if {$name in $route_nets} {
          lappend own $name
        } else {
          lappend others $name
        }
      }
    }
    if {![llength $own]} {
      continue
    }
    # A marker between routed nets alone is blocked the same way, for the
    # new routes: on route-top-7 the checker found an M3 spacing marker
    # between two of them where the router had reported none
    if {![llength $others]} {
      puts "ECO: $type between routed nets [join $own { and }] at $bx0 $by0 on $layer"
    } else {
      puts "ECO: $type between [join $own { and }] and held [join $others { and }] at $bx0 $by0 on $layer"
      set pair [list $layer $bx0 $by0 [lsort $others]]
      lappend pairs $pair
      if {$pair in $last_pairs} {
        lappend release {*}$others
      }
    }
    lappend blocked [list $layer [expr {round($bx0 * $dbu) - $grow}] [expr {round($by0 * $dbu) - $grow}] \
      [expr {round($bx1 * $dbu) + $grow}] [expr {round($by1 * $dbu) + $grow}]]
    incr markers
  }
  if {!$markers} {
    break
  }
  if {$round == 6} {
    error "ECO: markers on the routed nets after $round rounds"
  }
  foreach name [lsort -unique $release] {
    if {$name ni $route_nets} {
      puts "ECO: held net $name released, its marker stayed through two rounds"
      lappend route_nets $name
      lappend released $name
      # The checker's box grows to the released net's cells
      foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      set check_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  set last_pairs $pairs
}
if {[llength $released]} {
  puts "ECO: held nets routed again: [join $released { }]"
}
file delete $out_dir/eco_rewired.odb $out_dir/eco_route_nets.txt $out_dir/eco_blocked.txt
puts "ECO: routed in $round rounds, no router marker on the routed nets"

# GDS
# As in flow/finish.tcl. A partition that revision B changes comes in as
# its revision B layout.
set revb_root [file dirname $out_dir]
set lyt $out_dir/klayout.lyt
set lefs [concat [list $tech_lef] $cell_lefs]
foreach master $memory_masters {
  lappend lefs $lef_dir/$master.lef
}
foreach module $hardened_modules {
  lappend lefs [file normalize build/$module/$module.lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}$lefs --reference-dir $out_dir
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach module $hardened_modules {
  if {$module eq "tre_lane"} {
    set gds [file normalize $revb_root/$module/6_final.gds]
  } else {
    set gds [file normalize build/$module/6_final.gds]
  }
  if {![file exists $gds]} {
    error "no GDS of partition $module: $gds"
  }
  lappend cell_gds $gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$out_dir/6_final.def \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$out_dir/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out_dir/6_final_gds.log 2>@1
puts "ECO: wrote $out_dir/6_final.odb, .v, .def and .gds"
