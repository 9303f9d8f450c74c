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

# PORT REGISTER SKEW
# Sign-off holds every register on a port path, through its data or scan
# input or its output, within 5% of the period of the mean clock arrival of
# the port registers. A level that sets eco_late_port_skew moves each port
# register that the tree left further than the limit from that mean, at the
# slow corner: a late one onto a buffer of its own on the leaf of the same
# clock, ungated, whose registers come early enough and that lies nearest;
# an ungated early one behind clock buffers in series at its clock pin. On
# route-top-8 the head of scan chain 14, a spare flop that scan_in[14]
# makes a port register, hung with its neighbour on a leaf of its own
# behind a 95 ps wire stage to the west edge, 92.0 ps after the mean.

# Port registers of every clock, as a dict of clock port to database
# instances. Clock ports and ports that the SDC holds by case analysis in
# every mode do not make a register a port register.
proc port_skew_registers {skip_ports} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skip_ports} {
      lappend inputs $port
    }
  }
  set pins [get_fanout -from $inputs -endpoints_only -flat]
  set pins [concat $pins [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set found [dict create]
  foreach pin $pins {
    set cell [$pin instance]
    if {$cell eq "NULL" || $cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [clock_root_port $net]
    if {$clock eq ""} {
      continue
    }
    dict set found $clock [$inst getName] $inst
  }
  return $found
}

# A clock net reached from its port through buffers, inverters and port
# register roots alone
proc port_skew_ungated {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc port_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer that drives nothing leaves, and so does the buffer above it that
# then drives nothing. Returns the nets left with fewer pins, whose routes
# must be drawn again.
proc port_skew_prune {net} {
  set changed {}
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      lappend changed $net
      break
    }
    set driver [port_skew_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      lappend changed $net
      break
    }
    set feed [[$driver findITerm A] getNet]
    puts "Port skew: [$driver getName] drives nothing and leaves"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $feed
  }
  return $changed
}

# Returns the nets whose pins changed and that keep a route
proc port_skew_repair {cell delay_cell limit target skip_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  if {$master eq "NULL" || $delay_master eq "NULL"} {
    error "port_skew_repair: no cell $cell or $delay_cell"
  }
  set registers [port_skew_registers $skip_ports]
  if {![dict size $registers]} {
    error "port_skew_repair: no port register found"
  }
  set rewired {}
  set index 0
  dict for {clock members} $registers {
    set arrivals {}
    dict for {name inst} $members {
      lappend arrivals [clock_arrival $inst]
    }
    set mean_arrival [mean $arrivals]
    set sorted [lsort -real $arrivals]
    set spread [expr {max([lindex $sorted end] - $mean_arrival, $mean_arrival - [lindex $sorted 0])}]
    puts [format "Port skew: %d port registers of %s, mean clock arrival %.1f ps, furthest %.1f ps from it" \
      [dict size $members] $clock $mean_arrival $spread]

    # Late registers, grouped by the leaf that clocks them
    set late [dict create]
    dict for {name inst} $members {
      set arrival [clock_arrival $inst]
      set off [expr {$arrival - $mean_arrival}]
      if {$off > $limit} {
        set leaf [[$inst findITerm CLK] getNet]
        if {![port_skew_ungated $leaf]} {
          puts [format "Port skew: %s %.1f ps after the mean, behind a clock gate, left as it is" $name $off]
          continue
        }
        dict lappend late [$leaf getName] $inst
        puts [format "Port skew: %s %.1f ps after the mean" $name $off]
      } elseif {$off < -$limit} {
        # A gated register moves with its gate, which the round may clock
        # later afterwards: in late-top-9 six egress port registers read 40
        # to 42 ps early here, before the egress port gate's skew made all
        # 300 of them later, and the delay buffers put on their leaf had its
        # wire routed again, which clocked the leaf's other registers later
        # and left hold at -13.8 ps at SS on them
        if {![port_skew_ungated [[$inst findITerm CLK] getNet]]} {
          puts [format "Port skew: %s %.1f ps before the mean, behind a clock gate, left as it is" $name [expr {-$off}]]
          continue
        }
        set records {}
        while {[clock_arrival $inst] - $mean_arrival < -$target && [llength $records] < 8} {
          lappend records [skew_insert_buffer $inst CLK $delay_master port_skew_delay $index]
          incr index
        }
        foreach record $records {
          lappend rewired [[lindex $record 1] getName] [[lindex $record 2] getName]
        }
        puts [format "Port skew: %s %.1f ps before the mean, %d buffers, now %.1f ps" $name [expr {-$off}] \
          [llength $records] [expr {[clock_arrival $inst] - $mean_arrival}]]
      }
    }
    if {![dict size $late]} {
      continue
    }

    # Ungated leaves of the clock, with the mean arrival and centre of their
    # registers
    set leaves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
          lappend sinks [$iterm getInst]
        }
      }
      if {![llength $sinks] || [dict exists $late [$net getName]]} {
        continue
      }
      if {[clock_root_port $net] ne $clock || ![port_skew_ungated $net]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set leaf_arrivals {}
      foreach sink $sinks {
        lassign [[$sink findITerm CLK] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend leaf_arrivals [clock_arrival $sink]
      }
      lappend leaves [list $net [mean $leaf_arrivals] [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    }

    dict for {leaf_name insts} $late {
      set old_net [$block findNet $leaf_name]
      set sum_x 0
      set sum_y 0
      foreach inst $insts {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set cx [expr {$sum_x / [llength $insts]}]
      set cy [expr {$sum_y / [llength $insts]}]
      # Leaves whose registers come early enough for a buffer's delay, the
      # nearest first
      set candidates {}
      foreach leaf $leaves {
        lassign $leaf net arrival x y
        set early [expr {$mean_arrival - $arrival}]
        if {$early < 0 || $early > 2 * $limit} {
          continue
        }
        lappend candidates [list $net [expr {hypot($x - $cx, $y - $cy)}] $x $y $arrival]
      }
      set candidates [lsort -real -index 1 $candidates]
      set done 0
      foreach candidate [lrange $candidates 0 9] {
        lassign $candidate net distance x y arrival
        set name port_skew_buffer_$index
        set buffer [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block port_skew_net_$index]
        incr index
        $new_net setSigType CLOCK
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        foreach inst $insts {
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $new_net
        }
        # The leaf and the new net get wires estimated from the placement
        foreach changed [list $net $new_net] {
          est::estimate_parasitic_net [get_nets [$changed getName]]
        }
        set worst 0.0
        foreach inst $insts {
          set off [expr {[clock_arrival $inst] - $mean_arrival}]
          if {abs($off) > abs($worst)} {
            set worst $off
          }
        }
        if {abs($worst) <= $target} {
          puts [format "Port skew: %d registers of leaf %s onto %s from leaf %s (%.1f um away, registers %.1f ps early), now %.1f ps from the mean" \
            [llength $insts] $leaf_name $name [$net getName] [expr {$distance / [$block getDbUnitsPerMicron]}] \
            [expr {$mean_arrival - $arrival}] $worst]
          lappend rewired [$net getName] [$new_net getName]
          foreach changed [port_skew_prune $old_net] {
            lappend rewired [$changed getName]
          }
          set done 1
          break
        }
        foreach inst $insts {
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $old_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
      }
      if {!$done} {
        puts "Port skew: no leaf brings the registers of $leaf_name within $target ps of the mean, left as they are"
      }
    }
  }
  return [lsort -unique $rewired]
}
