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

# INPUT CONSTRAINTS
# write_timing_model gives each input a scalar setup and hold taken without
# the derates and at no input transition, so the top passed paths that the
# partition's own timing fails (flat setup -34.7 ps into lane 0 on
# late-top-10). Each constraint is derived here again from the partition's
# timing with its derates, as a table over the input transition. With the
# input at 0 ps against the clock port and no uncertainty, setup is the
# period less the worst setup slack through the pin, and hold is the
# negated worst hold slack.
set view_transitions {2 20 50 100 200}
proc constrained_pins {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising} $line]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc derive_constraints {pins transitions} {
  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set ports [lmap pin $pins {get_ports $pin}]
  set_clock_uncertainty 0 [all_clocks]
  set_input_delay 0 -clock $clock $ports
  set tables {}
  foreach transition $transitions {
    set_input_transition $transition $ports
    foreach pin $pins port $ports {
      foreach edge {rise fall} {
        foreach {type property offset} [list setup slack_max_$edge $period hold slack_min_$edge 0] {
          set slack [get_property $port $property]
          if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "abstract: no $property through $pin at $transition ps"
          }
          set values {}
          if {[dict exists $tables $pin $type/$edge]} {
            set values [dict get $tables $pin $type/$edge]
          }
          dict set tables $pin $type/$edge [linsert $values end [format %.3f [expr {$offset - $slack}]]]
        }
      }
    }
  }
  return $tables
}

proc write_constraint_tables {file tables transitions} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set index [join $transitions ", "]
  set kept {}
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      lappend kept "  lu_table_template(constraint_by_transition) \{"
      lappend kept "    variable_1 : constrained_pin_transition;"
      lappend kept "    index_1(\"$index\");"
      lappend kept "  \}"
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> value]} {
      set type $value
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent value] && $type in {setup_rising hold_rising}} {
      set edge $value
      lappend kept "${indent}${edge}_constraint(constraint_by_transition) \{"
      continue
    } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set key "[string range $type 0 end-7]/$edge"
      if {![dict exists $tables $pin $key]} {
        error "abstract: no derived $key constraint for $pin"
      }
      lappend kept "${indent}index_1(\"$index\");"
      lappend kept "${indent}values(\"[join [dict get $tables $pin $key] {, }]\");"
      set edge ""
      incr replaced
      continue
    }
    lappend kept $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  return $replaced
}

set view_file $build_dir/${level}_$corner.lib
set view_pins [constrained_pins $view_file]
set view_tables [derive_constraints $view_pins $view_transitions]
set replaced [write_constraint_tables $view_file $view_tables $view_transitions]
puts "Input constraints derived with derates: $replaced tables on [llength $view_pins] pins"
# OUTPUT ARCS
# write_timing_model gives each output one arc from the clock pin: the
# partition's latest arrival at the pin without its derates, which the
# top derates as it derates a cell (0.95 early, 1.05 late). The earliest
# arrival comes earlier than that: on rtl-top-4 lane 1's out_data[240]
# into the merge read +5.6 ps of hold at FF in the top's final report and
# -8.1 ps in flat timing. The arcs stay as written; for each output and
# each load of the arc's table up to 11.52 fF, the partition's own earliest
# and latest derated arrivals are divided by the arc, and the file beside
# the view gives these derates pin by pin, with the smallest early and the
# largest late one in its first line, for the top's flow to apply.
proc output_arcs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set arcs {}
  set pin ""
  set type ""
  set kind ""
  set index {}
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> value]} {
      set type $value
    } elseif {$type eq "rising_edge" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> value]} {
      set kind $value
    } elseif {$kind ne "" && [regexp {index_1\("([^"]*)"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$kind ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {[llength $values] != [llength $index]} {
        error "abstract: arc $kind of $pin has [llength $values] values for [llength $index] loads"
      }
      dict set arcs $pin $kind [list $index $values]
      set kind ""
    }
  }
  return $arcs
}

proc output_arc_derates {arcs file} {
  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set pins [dict keys $arcs]
  if {![llength $pins]} {
    error "abstract: no output arc in the view"
  }
  set ports [lmap pin $pins {get_ports $pin}]
  set_clock_uncertainty 0 [all_clocks]
  set_output_delay 0 -clock $clock $ports
  # Only the paths from the partition's registers make the arcs
  set clock_ports {}
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  if {[llength $data_inputs]} {
    set_false_path -from $data_inputs
  }
  set derates {}
  set loads [lindex [dict get $arcs [lindex $pins 0] cell_rise] 0]
  foreach load $loads {
    if {$load > 11.52} {
      continue
    }
    set_load $load $ports
    foreach pin $pins port $ports {
      foreach {edge kind} {rise cell_rise fall cell_fall} {
        if {![dict exists $arcs $pin $kind]} {
          error "abstract: no $kind arc for output $pin"
        }
        lassign [dict get $arcs $pin $kind] index values
        set position [lsearch -exact $index $load]
        if {$position < 0} {
          error "abstract: arc $kind of $pin has no load $load"
        }
        set value [lindex $values $position]
        set hold_slack [get_property $port slack_min_$edge]
        set setup_slack [get_property $port slack_max_$edge]
        if {![string is double -strict $hold_slack] || abs($hold_slack) > 1e6
            || ![string is double -strict $setup_slack] || abs($setup_slack) > 1e6} {
          error "abstract: no arrival at output $pin"
        }
        if {$value <= 0} {
          error "abstract: arc $kind of $pin is $value at $load fF"
        }
        set early [expr {$hold_slack / $value}]
        set late [expr {($period - $setup_slack) / $value}]
        set worst_early 1e9
        set worst_late -1e9
        if {[dict exists $derates $pin]} {
          lassign [dict get $derates $pin] worst_early worst_late
        }
        dict set derates $pin [list [expr {min($worst_early, $early)}] [expr {max($worst_late, $late)}]]
      }
    }
  }
  set worst_early 1e9
  set worst_late -1e9
  dict for {pin values} $derates {
    lassign $values early late
    set worst_early [expr {min($worst_early, $early)}]
    set worst_late [expr {max($worst_late, $late)}]
  }
  set channel [open $file w]
  puts $channel [format "derates early %.4f late %.4f" $worst_early $worst_late]
  dict for {pin values} $derates {
    puts $channel [format "%s %.4f %.4f" $pin {*}$values]
  }
  close $channel
  puts [format "Output arcs: %d pins, derated arrivals from %.4f to %.4f times the arc" \
    [dict size $derates] $worst_early $worst_late]
}
output_arc_derates [output_arcs $view_file] $build_dir/${level}_arc_derates_$corner.txt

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
