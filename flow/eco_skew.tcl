# USEFUL SKEW ON A ROUTED DATABASE
# Sourced by the ECO stage (flow/eco.tcl) in its late round. A register
# that misses setup while the paths it launches, and those that reach it
# at FF, have slack to spare gets its clock later: clock buffers in series
# in front of its clock pin alone, on the leaf net that clocked it. Each
# buffer is measured before the next goes in, and taken out again when it
# leaves the register's outgoing setup under the setup margin or its
# incoming hold, scan input included, under the hold margin.
#
# Registers on port paths, through their data or scan input, are left
# alone, since sign-off holds them within 5% of the period of the mean
# clock arrival of the port registers, and so are clock gates.

# The timer gives flattened names with plain brackets, and the database
# keeps them escaped
proc skew_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Inputs that the SDC holds by case analysis in every mode do not make a
# register a port register
proc skew_port_register {name constant_ports} {
  # The pins of the top's ports have no instance in their names
  foreach pin [get_fanin -to [get_pins -quiet [list $name/D $name/SI]] -startpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0 && $pin_name ni $constant_ports} {
      return 1
    }
  }
  foreach output [get_pins -quiet [list $name/QN $name/Q]] {
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
      if {[string first / [get_full_name $pin]] < 0} {
        return 1
      }
    }
  }
  return 0
}

# Worst setup slack of the paths that a register launches
proc skew_outgoing_slack {name} {
  set worst 1e9
  foreach output [get_pins -quiet [list $name/QN $name/Q]] {
    set slack [get_property $output slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold slack into a register's data input, and into its scan input, which
# is timed as in shift while scan_en is free
proc skew_hold {name pin} {
  set pins [get_pins -quiet $name/$pin]
  if {![llength $pins]} {
    return 1e9
  }
  return [get_property $pins slack_min]
}

proc skew_setup {name pin} {
  set pins [get_pins -quiet $name/$pin]
  if {![llength $pins]} {
    return 1e9
  }
  return [get_property $pins slack_max]
}

# A buffer in front of one input pin of a cell, on a net of its own
proc skew_insert_buffer {inst pin_name master prefix index} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin_name]
  set feed [$iterm getNet]
  set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  if {[$feed getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  $iterm disconnect
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return [list $buffer $feed $net $pin_name]
}

proc skew_remove_buffer {inst record} {
  lassign $record buffer feed net pin_name
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Returns the names of the registers that got buffers, with their count.
# The data input's hold limits the clock buffers. A scan input whose hold
# then falls under the margin gets hold buffers of hold_cell in front of
# it, while its setup in shift stays over the setup margin; where that is
# not enough, the clock buffers come out again one by one.
proc useful_skew {cell hold_cell setup_margin hold_margin max_buffers scan_enable constant_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set hold_master [[ord::get_db] findMaster $hold_cell]
  if {$master eq "NULL" || $hold_master eq "NULL"} {
    error "useful_skew: no cell $cell or $hold_cell"
  }

  # Endpoints first, as names: the path objects do not outlive a change
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend failing [get_full_name [get_property $path endpoint]]
  }
  set candidates {}
  foreach pin $failing {
    set name [regsub {/[^/]*$} $pin {}]
    set inst [skew_find_inst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![string match {*DFF*} $master_name] && ![string match {SDF*} $master_name]} {
      continue
    }
    if {[lsearch -exact $candidates $name] >= 0} {
      continue
    }
    if {[skew_port_register $name $constant_ports]} {
      puts "Useful skew: $name is on a port path and stays"
      continue
    }
    lappend candidates $name
  }

  # Scan paths are timed too while the buffers go in. A register's data
  # hold often comes from its neighbours, such as the next lower bits of a
  # counter, which get buffers after it: a second pass gives each register
  # that still misses what its neighbours' buffers now allow.
  unset_case_analysis [get_ports $scan_enable]
  set counts [dict create]
  set index 0
  foreach pass {1 2} {
    foreach name $candidates {
      if {[skew_setup $name D] >= $setup_margin} {
        continue
      }
      set inst [skew_find_inst $name]
      set before [skew_setup $name D]
      set count 0
      if {[dict exists $counts $name]} {
        set count [dict get $counts $name]
      }
      set clock_records {}
      while {$count + [llength $clock_records] < $max_buffers && [skew_setup $name D] < $setup_margin} {
        set record [skew_insert_buffer $inst CLK $master skew $index]
        incr index
        set outgoing [skew_outgoing_slack $name]
        set hold [skew_hold $name D]
        if {$outgoing < $setup_margin || $hold < $hold_margin} {
          skew_remove_buffer $inst $record
          puts [format "Useful skew, pass %d: %s stops at %d buffers (outgoing setup %.1f, data hold %.1f with one more)" \
            $pass $name [expr {$count + [llength $clock_records]}] $outgoing $hold]
          break
        }
        lappend clock_records $record
      }
      set scan_records {}
      while {[llength $clock_records] && [skew_hold $name SI] < $hold_margin} {
        if {[llength $scan_records] < $max_buffers} {
          set record [skew_insert_buffer $inst SI $hold_master skew_scan $index]
          incr index
          if {[skew_setup $name SI] >= $setup_margin} {
            lappend scan_records $record
            continue
          }
          skew_remove_buffer $inst $record
        }
        skew_remove_buffer $inst [lindex $clock_records end]
        set clock_records [lrange $clock_records 0 end-1]
      }
      if {[llength $clock_records]} {
        dict set counts $name [expr {$count + [llength $clock_records]}]
        puts [format "Useful skew, pass %d: %s, %d clock and %d scan buffers, setup %.1f -> %.1f ps, outgoing %.1f ps, hold %.1f ps, scan hold %.1f ps" \
          $pass $name [llength $clock_records] [llength $scan_records] $before [skew_setup $name D] \
          [skew_outgoing_slack $name] [skew_hold $name D] [skew_hold $name SI]]
      } else {
        foreach record [lreverse $scan_records] {
          skew_remove_buffer $inst $record
        }
      }
    }
  }
  set changed {}
  dict for {name count} $counts {
    lappend changed $name $count
  }
  set_case_analysis 0 [get_ports $scan_enable]
  return $changed
}

# Registers that a clock gate clocks, through the buffers of its tree
proc skew_gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        lappend registers $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# A clock gate named by the level whose enable misses setup gets its clock
# later in the same way, while the registers behind it keep the setup
# margin on every path they launch and the enable keeps its hold margin
proc skew_gates {gates cell setup_margin hold_margin max_buffers} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "skew_gates: no cell $cell"
  }
  set index 0
  foreach name $gates {
    set gate [skew_find_inst $name]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
      error "skew_gates: no clock gate $name"
    }
    set registers {}
    foreach inst [skew_gate_registers $gate] {
      lappend registers [$inst getName]
    }
    if {![llength $registers]} {
      error "skew_gates: no register behind $name"
    }
    set before [skew_setup $name ENA]
    set records {}
    while {[llength $records] < $max_buffers && [skew_setup $name ENA] < $setup_margin} {
      set record [skew_insert_buffer $gate CLK $master skew_gate $index]
      incr index
      set outgoing 1e9
      foreach register $registers {
        set outgoing [expr {min($outgoing, [skew_outgoing_slack $register])}]
      }
      set hold [skew_hold $name ENA]
      if {$outgoing < $setup_margin || $hold < $hold_margin} {
        skew_remove_buffer $gate $record
        puts [format "Clock gate %s stops at %d buffers (outgoing setup %.1f, enable hold %.1f with one more)" \
          $name [llength $records] $outgoing $hold]
        break
      }
      lappend records $record
    }
    puts [format "Clock gate %s: %d buffers for %d registers, enable setup %.1f -> %.1f ps, enable hold %.1f ps" \
      $name [llength $records] [llength $registers] $before [skew_setup $name ENA] [skew_hold $name ENA]]
  }
}
