set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# The top's global router blocks the layer above a macro's highest
# obstruction too: on a test block with obstructions up to M6 it took all of
# M7 over the block, and with them up to M5 half of M6, while an M6
# routing obstruction of the top's own left M7 free. M7 is the top's only
# layer over the partitions, and with it blocked the top's trial global
# route overflowed wherever a net crossed a partition. The obstruction on
# the partition's top layer therefore leaves its abstract, and the top's
# floorplan puts it back as a routing obstruction over the partition.
proc strip_top_obstruction {lef layer} {
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obs 0
  set skipping 0
  set removed 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex [string trim $line] 1] eq $layer}]
    }
    if {$skipping} {
      if {$word eq "RECT"} {
        incr removed
      }
      continue
    }
    lappend kept $line
  }
  if {!$removed} {
    error "no $layer obstruction in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Removed $removed $layer obstruction shapes from $lef"
}

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output
read_views $hardened_modules $corner
read_db $build_dir/$stage.odb

# The driving cell stays out, or it would be counted into every arc
set ::env(TIMING_MODEL) 1
set ::env(SIGNOFF_MODE) func
if {$stage in {3_1_global 3_place}} {
  read_sdc constraints/$level.sdc
  set_wire_parasitics
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  if {$stage eq "6_final"} {
    read_spef $build_dir/6_final.spef
  } else {
    set_wire_parasitics
    estimate_parasitics -placement
  }
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  strip_top_obstruction $build_dir/$level.lef $max_routing_layer
}

# CLOCK LATENCY
# The top balances its own tree against the mean arrival at the level's
# registers, measured from the clock pin
if {$stage ni {3_1_global 3_place}} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set channel [open $build_dir/${level}_latency_$corner.txt w]
  puts $channel [format "core_clk %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $channel
}
