# HARDENED BLOCK CLOCKS
# A block's registers see its clock pin plus the block's own tree, which its
# abstract states as a mean arrival. The pins come off the net before the
# top's tree is built. Afterwards each goes onto the register tree's root
# net through repeaters, and the difference to the top's registers is
# evened out with buffers, below the root for the top's own loads or at
# the block's pin.

proc block_latency {master corner} {
  set file build/$master/${master}_latency_$corner.txt
  if {![file exists $file]} {
    error "no clock latency of $master at $corner ($file)"
  }
  set channel [open $file]
  set line [gets $channel]
  close $channel
  if {![regexp {^core_clk ([0-9.]+)$} $line -> latency]} {
    error "unreadable clock latency in $file: $line"
  }
  return $latency
}

proc detach_block_clocks {masters clock} {
  set pins {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      set iterm [$inst findITerm $clock]
      if {[$iterm getNet] eq "NULL"} {
        error "clock pin [$inst getName]/$clock is not connected"
      }
      lappend pins $iterm
      $iterm disconnect
    }
  }
  puts "Block clock pins detached: [llength $pins]"
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers whose clock comes from the port through buffers and gates
proc port_registers {port} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] eq $port} {
          lappend found $inst
        }
        break
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $found
}

# Buffer of the register tree whose input is on the port's net
proc register_tree_root {registers port} {
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  set below ""
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "register clock net [$net getName] has no driver"
    }
    set below $driver
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  if {$below eq "" || ![string match BUF* [[$below getMaster] getName]]} {
    error "no buffer between $port and the registers"
  }
  return $below
}

proc pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc attach_block_clocks {pins clock} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set registers [port_registers $clock]
  set top_mean [mean [lmap inst $registers {clock_arrival $inst}]]

  # Every block hangs on the root net of the register tree, above the
  # buffers that balance_blocks may later put in front of the top's own
  # loads. Hung on a net inside the tree, a block moved with that delay
  # (about 130 ps on the top of commit e56cdb3).
  set root [register_tree_root $registers $clock]
  set output [$root findITerm Y]
  set arrival [get_property [get_pins [$root getName]/Y] arrival_max_rise]
  set nodes [list [concat [pin_xy $output] [list $arrival [[$output getNet] getName]]]]

  # A far net is reached through repeaters about every 60 um, which the
  # estimate counts at 0.4 ps a micron
  foreach iterm $pins {
    set inst [$iterm getInst]
    set target [expr {$top_mean - [block_latency [[$inst getMaster] getName] SS]}]
    lassign [pin_xy $iterm] x y
    set best ""
    set best_cost Inf
    foreach node $nodes {
      lassign $node node_x node_y arrival net
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      set cost [expr {abs($arrival + 0.4 * $distance - $target)}]
      if {$cost < $best_cost} {
        set best $node
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "no clock tree net for [$inst getName]/$clock"
    }
    lassign $best node_x node_y arrival net
    $iterm connect [$block findNet $net]
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set repeaters [expr {int($distance / 60.0)}]
    set pin_name [$inst getName]/$clock
    estimate_parasitics -placement
    for {set i 1} {$i <= $repeaters} {incr i} {
      set share [expr {double($i) / ($repeaters + 1)}]
      set along [expr {$share * $distance}]
      set span_x [expr {abs($x - $node_x)}]
      if {$along <= $span_x} {
        set point_x [expr {$node_x + ($x > $node_x ? $along : -$along)}]
        set point_y $node_y
      } else {
        set point_x $x
        set point_y [expr {$node_y + ($y > $node_y ? 1 : -1) * ($along - $span_x)}]
      }
      set name [$inst getName]_clock_repeater_$i
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
        -location [list $point_x $point_y] -buffer_name $name -net_name ${name}_net
    }
    puts [format "%s on %s: %.1f ps, %.1f um away through %d repeaters, wanted %.1f ps at the registers' side" \
      $pin_name $net $arrival $distance $repeaters $target]
  }
}

# Buffers in series in front of one pin, at the pin
proc delay_pin {pin_name buffer_cell count prefix} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$i
    insert_buffer -buffer_cell $buffer_cell -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
      -location [pin_xy $iterm] -buffer_name $name -net_name ${name}_net
  }
}

proc block_means {masters clock} {
  set arrivals {}
  foreach master $masters {
    set latency [block_latency $master SS]
    foreach inst [instances_of $master] {
      set pin [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
      lappend arrivals [list [$inst getName] [expr {$pin + $latency}]]
    }
  }
  return $arrivals
}

# insert_buffer takes neither name when the load is a single pin, so the
# new net is found from the load
proc load_net {pin_name} {
  lassign [split $pin_name /] inst_name term_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "load $pin_name not found"
  }
  return [[[$inst findITerm $term_name] getNet] getName]
}

# Buffers in series between a net and some of its loads, placed at its driver
proc delay_loads {net_name load_pins buffer_cell count prefix} {
  set block [ord::get_db_block]
  set driver [net_driver [$block findNet $net_name]]
  lassign [pin_xy [$driver findITerm Y]] x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$i
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $load_pins \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set net_name [load_net [lindex $load_pins 0]]
  }
  return $net_name
}

# Every block and the top's registers are brought to the latest of them:
# the top's registers by buffers between the register tree's root net and
# its own loads, each block by buffers at its pin. The first buffers go in
# alone to learn their delay.
proc balance_blocks {clock masters buffer_cell} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set registers [port_registers $clock]
  set top_mean [mean [lmap inst $registers {clock_arrival $inst}]]
  set blocks [block_means $masters $clock]
  set latest [tcl::mathfunc::max $top_mean {*}[lmap entry $blocks {lindex $entry 1}]]
  puts [format "Top registers: %d, mean %.1f ps; blocks' registers %s ps" [llength $registers] $top_mean \
    [join [lmap entry $blocks {format "%s %.1f" {*}$entry}] ", "]]
  if {$latest - $top_mean > 300.0} {
    error [format "blocks' registers %.1f ps after the top's, too far to balance" [expr {$latest - $top_mean}]]
  }

  # Top registers
  if {$latest - $top_mean > 10.0} {
    set root [register_tree_root $registers $clock]
    set root_net [[$root findITerm Y] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] ni $masters
          && ![string match *_clock_repeater_* [$inst getName]]} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set net [delay_loads [$root_net getName] $loads $buffer_cell 1 ${clock}_top_delay_first]
    estimate_parasitics -placement
    set step [expr {max([mean [lmap inst $registers {clock_arrival $inst}]] - $top_mean, 5.0)}]
    set count [expr {int(round(($latest - $top_mean) / $step)) - 1}]
    if {$count > 0} {
      delay_loads $net $loads $buffer_cell $count ${clock}_top_delay
    }
    puts [format "Top register tree delayed by %d buffers of %.1f ps" [expr {$count + 1}] $step]
  }

  # Blocks
  estimate_parasitics -placement
  foreach entry [block_means $masters $clock] {
    lassign $entry name arrival
    set early [expr {$latest - $arrival}]
    if {$early <= 10.0} {
      continue
    }
    set pin $name/$clock
    set master [[[$block findInst $name] getMaster] getName]
    # The first buffer also takes the pin's load off the repeater before
    # it, so the step is measured on the second
    delay_pin $pin $buffer_cell 1 ${name}_clock_delay_first
    estimate_parasitics -placement
    set first [expr {[get_property [get_pins $pin] arrival_max_rise] + [block_latency $master SS]}]
    set count 1
    if {$latest - $first > 10.0} {
      delay_pin $pin $buffer_cell 1 ${name}_clock_delay_second
      estimate_parasitics -placement
      set second [expr {[get_property [get_pins $pin] arrival_max_rise] + [block_latency $master SS]}]
      set step [expr {max($second - $first, 2.0)}]
      set more [expr {int(round(($latest - $second) / $step))}]
      if {$more > 0} {
        delay_pin $pin $buffer_cell $more ${name}_clock_delay
      }
      set count [expr {2 + max($more, 0)}]
    }
    puts [format "%s: %.1f ps early, %d buffers at its clock pin" $name $early $count]
  }

  estimate_parasitics -placement
  set top_mean [mean [lmap inst $registers {clock_arrival $inst}]]
  foreach entry [block_means $masters $clock] {
    lassign $entry name arrival
    puts [format "%s: registers %.1f ps, top registers %.1f ps" $name $arrival $top_mean]
  }
}

# Registers of the top that launch into one block's inputs or capture its
# outputs, as database instances, found through at most eight levels of
# logic. (OpenSTA's get_fanin stopped the session with a segmentation
# fault on the top's blocks.)
proc neighbour_registers {inst_name} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set front {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lappend front [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
  }
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach entry $front {
      lassign $entry net way
      if {[dict exists $seen [$net getName],$way]} {
        continue
      }
      dict set seen [$net getName],$way 1
      foreach iterm [$net getITerms] {
        set is_driver [$iterm isOutputSignal]
        if {($way eq "forward") == $is_driver} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial] || [$other_net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {($way eq "forward") == [$other isOutputSignal]} {
            lappend next [list $other_net $way]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Each block's registers are brought to the mean clock arrival of its
# neighbouring registers, by buffers at its clock pin, on the parasitics
# that ::block_estimate names. A block that is late is reported and left.
proc balance_blocks_to_neighbours {clock masters buffer_cell} {
  estimate_parasitics $::block_estimate
  set plan {}
  foreach master $masters {
    set latency [block_latency $master SS]
    foreach inst [instances_of $master] {
      set name [$inst getName]
      set neighbours [neighbour_registers $name]
      if {![llength $neighbours]} {
        error "no neighbouring registers found for $name"
      }
      set target [mean [lmap register $neighbours {clock_arrival $register}]]
      set arrival [expr {[get_property [get_pins $name/$clock] arrival_max_rise] + $latency}]
      lappend plan [list $name $master $target $arrival [llength $neighbours]]
    }
  }
  foreach entry $plan {
    lassign $entry name master target arrival count
    set early [expr {$target - $arrival}]
    puts [format "%s: registers %.1f ps, %d neighbouring registers %.1f ps" $name $arrival $count $target]
    if {$early <= 10.0} {
      continue
    }
    set pin $name/$clock
    set latency [block_latency $master SS]
    delay_pin $pin $buffer_cell 1 ${name}_clock_neighbours_first
    estimate_parasitics $::block_estimate
    set first [expr {[get_property [get_pins $pin] arrival_max_rise] + $latency}]
    set count 1
    if {$target - $first > 10.0} {
      delay_pin $pin $buffer_cell 1 ${name}_clock_neighbours_second
      estimate_parasitics $::block_estimate
      set second [expr {[get_property [get_pins $pin] arrival_max_rise] + $latency}]
      set step [expr {max($second - $first, 2.0)}]
      set more [expr {int(round(($target - $second) / $step))}]
      if {$more > 0} {
        delay_pin $pin $buffer_cell $more ${name}_clock_neighbours
      }
      set count [expr {2 + max($more, 0)}]
    }
    puts [format "%s: %.1f ps early, %d buffers at its clock pin" $name $early $count]
  }
  estimate_parasitics $::block_estimate
  foreach entry $plan {
    lassign $entry name master target
    set arrival [expr {[get_property [get_pins $name/$clock] arrival_max_rise] + [block_latency $master SS]}]
    puts [format "%s: registers %.1f ps, neighbours %.1f ps" $name $arrival $target]
  }
}
