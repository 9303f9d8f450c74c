set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_db $build_dir/3_place.odb
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$level.sdc
set_wire_parasitics
set_dont_use $dont_use

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins come off the net here
# and go onto the nearest leaf of the register tree afterwards.
set memory_clock_pins {
  fakeram_256x128 {clk}
  fakeregfile_128x64 {wclk rclk}
}
set detached {}
foreach {master pins} $memory_clock_pins {
  foreach inst [instances_of $master] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Memory clock pins detached: [llength $detached]"

# Hardened blocks come off as well, or the builder balances the top's
# registers against them with over a thousand delay buffers in the
# channels. They go back onto the tree once it is timed.
if {[llength $hardened_modules]} {
  source flow/block_clocks.tcl
  set block_pins [detach_block_clocks $hardened_modules core_clk]
}

if {[info exists port_clock_roots]} {
  source flow/clock_gates.tcl
  source flow/port_clocks.tcl
  set index 0
  foreach {clock ports} $port_clock_roots {
    insert_port_clock_root $clock $ports BUFx12f_ASAP7_75t_L $index
    incr index
  }
}

# CLOCK TREE
# Leaf clusters are held to 20 um across unless the level names its own
# clustering. On the aligner's routed database one leaf reached flops 36 um
# away at a clock slew of 90 ps at SS, over the 60 ps that sign-off allows.
# Clock nets take the default spacing: with double spacing near the root,
# the top's global route dropped the rule one net at a time and repeated
# its overflow iterations for each.
if {![info exists cts_cluster_args]} {
  set cts_cluster_args {-sink_clustering_max_diameter 20}
}
set cts_distance_args {}
if {[info exists cts_buffer_distance]} {
  set cts_distance_args [list -distance_between_buffers $cts_buffer_distance]
}
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable {*}$cts_cluster_args {*}$cts_distance_args -repair_clock_nets -apply_ndr none

# Net at the root of the tree that a net belongs to. The builder splits the
# registers off onto a tree of their own behind a buffer, so the walk goes
# up through every buffer.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf buffers of one tree as {x y net}: those that drive flops directly.
# A lead of n takes the net n buffers further up, that much earlier.
proc tree_leaves {root} {
  global memory_clock_lead
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
      if {[string match {*DFF*} [[[$sink getInst] getMaster] getName]] || [string match {SDF*} [[[$sink getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf && [tree_root $net] eq $root} {
      for {set step 0} {$step < $memory_clock_lead} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend leaves [list $x $y $net]
    }
  }
  return $leaves
}

# Each pin goes onto the nearest leaf of the tree it came from. A level
# that sets memory_clock_buffers gives each pin a leaf buffer of its own
# instead, fed from the net that feeds the nearest leaf buffer, so that the
# pin keeps the leaf's latency. A memory clock pin loads 25 fF, as much as
# forty flops: on the lane three of them on one leaf (commit f90eb40) put
# the clock slew of its flops over 60 ps at TT in sign-off.
if {![info exists memory_clock_buffers]} {
  set memory_clock_buffers 0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memory_buffer_count 0
set leaves {}
foreach entry $detached {
  lassign $entry iterm root
  if {![dict exists $leaves $root]} {
    dict set leaves $root [tree_leaves $root]
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best [$block findNet $root]
  set best_distance 1e9
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed ""
  if {$memory_clock_buffers} {
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set input [[$leaf_iterm getInst] findITerm A]
        if {$input ne "NULL"} {
          set feed [$input getNet]
        }
      }
    }
    if {$feed eq "" || $feed eq "NULL"} {
      error "no leaf buffer drives [$best getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name clkbuf_memory_$memory_buffer_count
    incr memory_buffer_count
    set buffer [odb::dbInst_create $block $memory_buffer_master $name]
    set net [odb::dbNet_create $block clknet_memory_$memory_buffer_count]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s/%s on %s through %s, nearest leaf %s %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] $name [$best getName] $best_distance]
  } else {
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance]
  }
}

detailed_placement

source flow/clock_gates.tcl
if {[info exists trunk_sink_distance]} {
  move_trunk_sinks $trunk_sink_distance
}
if {[info exists gate_output_distance]} {
  buffer_gate_outputs BUFx12f_ASAP7_75t_L $gate_output_distance
  detailed_placement
}
if {[info exists clock_leaf_width]} {
  split_wide_leaves BUFx12f_ASAP7_75t_L $clock_leaf_width
  detailed_placement
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC measures again once the tree exists
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

# A level may split every clock wire longer than clock_wire_length um with
# buffers, before the gates and blocks are balanced. At the top the tree
# builder left a 135 um leaf net from a latency buffer to the west merge
# gate, which the first global route read at 493 ps of slew and 149 ps of
# wire delay, 209 ps later than the tree stage's estimate (route-top-7).
if {[info exists clock_wire_length]} {
  repair_clock_nets -max_wire_length $clock_wire_length
  detailed_placement
  estimate_parasitics -placement
}

if {[llength $hardened_modules]} {
  attach_block_clocks $block_pins core_clk
  balance_blocks core_clk $hardened_modules BUFx12f_ASAP7_75t_L
  detailed_placement
}
if {[info exists port_clock_roots]} {
  balance_port_root_leaves BUFx2_ASAP7_75t_L 20.0
}
balance_clock_gates BUFx2_ASAP7_75t_L 16.0 3
if {[info exists gate_delays]} {
  delay_clock_gates BUFx2_ASAP7_75t_L $gate_delays
}
detailed_placement
# No second skew report here: on the lane with its memory row along the north
# edge it stopped the session with an assertion inside OpenSTA
# (ClkSkews::reportClkSkew)

source flow/scan_reorder.tcl
reorder_scan_chains $build_dir/3_1_scan_chains.txt $build_dir/4_cts_scan_chains.txt

# A level whose chains span the die buffers the new hops for slew and load
# before timing repair, which does not: at the top one unbuffered hop of
# the reorder crossed the die with 2.2 ns of slew (trial-top-13).
if {[info exists repair_after_reorder] && $repair_after_reorder} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# TIMING REPAIR
# With the partitions' arcs as their own timing gives them
apply_arc_derates
# A level may repair hold once more on its own after the joint repair. At
# the top the joint repair stopped after 7 hold buffers at -110.9 ps
# (RSZ-0064, trial-top-15), while hold repair alone on the same database
# went on to +5.0 ps with 917 buffers.
proc repair_hold_alone {} {
  global hold_repair_alone repair_utilization_limit
  if {[info exists hold_repair_alone] && $hold_repair_alone} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40 \
      -max_utilization $repair_utilization_limit
  }
}

# Setup and hold at SS and FF together. The hold margin covers the few
# picoseconds by which the block reads worse inside the top. The chains are
# stitched by location across gated and free branches, so shift paths take
# more hold buffers than the default limit of a fifth of the cells.
estimate_parasitics -placement
repair_timing -setup_margin 5 -hold_margin 5 -repair_tns 20 -max_buffer_percent 40 \
  -max_utilization $repair_utilization_limit
repair_hold_alone
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/4_cts.odb
write_verilog $build_dir/4_cts.v
