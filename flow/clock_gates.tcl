# GATED BRANCH BALANCE
# The tree builder puts the clock gates on a tree of their own and brings
# their registers in 40 to 70 ps ahead of the ungated ones, which costs
# every path into a gated register and adds hold buffers everywhere else.
# Each gate's clock pin gets buffers in series until the mean arrival of its
# registers is within half a buffer of the ungated registers' mean.

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $name] || [string match {SDF*} $name]}]
}

# Clock gate above a clock net, or "" for the ungated tree
proc gate_above {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match port_root_* [$driver getName]]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Port at the root of a clock net, through buffers, inverters and gates
proc clock_root_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock input of a gate, or of a port register root
proc gate_clock_pin {gate_name} {
  set inst [[ord::get_db_block] findInst $gate_name]
  if {[$inst findITerm CLK] ne "NULL"} {
    return CLK
  }
  return A
}

proc insert_gate_delay {block gate_name buffer_cell index} {
  set pin [[$block findInst $gate_name] findITerm [gate_clock_pin $gate_name]]
  lassign [$pin getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set name "gate_delay_$index"
  insert_buffer -buffer_cell $buffer_cell -net [[$pin getNet] getName] \
    -load_pins [list $gate_name/[gate_clock_pin $gate_name]] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

# Rounds of: measure every gate, add the buffers that its lag asks for at
# the delay one buffer gave in the round before, then update the estimate
proc balance_clock_gates {buffer_cell step rounds} {
  set block [ord::get_db_block]
  # Each gate is measured against the free registers of its own clock. With
  # the ring clock's registers in the mean, the top's gates were brought to
  # a target 50 ps early (route-top-2).
  set free [dict create]
  set gated [dict create]
  set gate_clock [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set port [clock_root_port $net]
    set gate [gate_above $net]
    if {$gate eq ""} {
      dict lappend free $port $inst
    } else {
      dict lappend gated [$gate getName] $inst
      dict set gate_clock [$gate getName] $port
    }
  }

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set targets [dict create]
    dict for {port registers} $free {
      dict set targets $port [mean [lmap inst $registers {clock_arrival $inst}]]
    }
    set inserted {}
    set worst 0.0
    dict for {gate_name registers} $gated {
      set port [dict get $gate_clock $gate_name]
      if {![dict exists $targets $port]} {
        continue
      }
      set target [dict get $targets $port]
      set early [expr {$target - [mean [lmap inst $registers {clock_arrival $inst}]]}]
      set worst [expr {max($worst, abs($early))}]
      set count [expr {int(round($early / $step))}]
      if {$count < 1} {
        continue
      }
      set before [get_property [get_pins $gate_name/[gate_clock_pin $gate_name]] arrival_max_rise]
      for {set i 0} {$i < $count} {incr i} {
        insert_gate_delay $block $gate_name $buffer_cell $added
        incr added
      }
      lappend inserted [list $gate_name $count $before]
    }
    puts [format "Round %d: ungated means %s ps, worst gate offset %.1f ps, %d gates delayed" \
      $round [join [lmap {port value} $targets {format "%s %.1f" $port $value}] ", "] $worst [llength $inserted]]
    if {[llength $inserted] == 0} {
      break
    }
    estimate_parasitics -placement
    set gained 0.0
    set buffers 0
    foreach entry $inserted {
      lassign $entry gate_name count before
      set gained [expr {$gained + [get_property [get_pins $gate_name/[gate_clock_pin $gate_name]] arrival_max_rise] - $before}]
      incr buffers $count
    }
    set step [expr {$gained / $buffers}]
    puts [format "Round %d: %.1f ps a buffer" $round $step]
  }
  puts "Clock gate delay buffers: $added"
}

# USEFUL SKEW AT A CLOCK GATE
# A level may name clock gates whose enable comes late from a port and give
# each a number of buffers in series at its clock pin, after the balance.
# Its registers come later by as much, which the paths into them gain and
# their paths to ports can spare.
proc delay_clock_gates {buffer_cell gate_delays} {
  set block [ord::get_db_block]
  set index 0
  foreach {gate_name count} $gate_delays {
    if {[$block findInst $gate_name] eq "NULL"} {
      error "delay_clock_gates: no clock gate $gate_name"
    }
    estimate_parasitics -placement
    set before [get_property [get_pins $gate_name/[gate_clock_pin $gate_name]] arrival_max_rise]
    for {set i 0} {$i < $count} {incr i} {
      insert_gate_delay $block $gate_name $buffer_cell "port_$index"
      incr index
    }
    estimate_parasitics -placement
    set after [get_property [get_pins $gate_name/[gate_clock_pin $gate_name]] arrival_max_rise]
    puts [format "Clock gate %s: %d buffers, clock %.1f ps later" $gate_name $count [expr {$after - $before}]]
  }
}

# GATE OUTPUTS
# Each gate drives the first buffer of its own tree, which the tree builder
# puts amid the gate's registers. At the top three of the steer's gates,
# ICGx1 cells from the RTL, drove that wire with 0.37 to 0.41 ns of slew
# (route-top-1), 90 to 96 um from them. A level may give each gate whose
# first buffer lies further away than max_distance a buffer of its own
# beside it.
proc buffer_gate_outputs {buffer_cell max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found x y
    set far 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    if {$far <= $max_distance} {
      continue
    }
    set name gate_output_$index
    incr index
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "Clock gate %s: first buffer %.1f um away, %s at its output" [$inst getName] $far $name]
  }
}

# SINKS ON TRUNK NETS
# The builder leaves a few registers on a trunk net, one that also feeds
# leaf buffers, far from its driver. Each register further than
# max_distance from the driver goes onto the nearest leaf buffer of that
# net.
proc move_trunk_sinks {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set leaves {}
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isOutputSignal]} {
        set driver $load_inst
        continue
      }
      if {![string match BUF* [[$load_inst getMaster] getName]]} {
        continue
      }
      set output [[$load_inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach sink [$output getITerms] {
        if {[is_register [$sink getInst]]} {
          lappend leaves [list {*}[$load_inst getLocation] $output]
          break
        }
      }
    }
    if {$driver eq "" || ![llength $leaves]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $max_distance} {
      continue
    }
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_net
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "%s moved from trunk %s to %s, %.1f um from its leaf buffer" [$inst getName] \
      [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  puts "Registers moved off trunk nets: $moved"
}

# WIDE LEAVES
# A leaf net whose registers spread wider than max_width um is split by x
# into two halves, and the far half gets a leaf buffer of its own fed from
# the same net, so both halves keep the leaf's latency.
proc split_wide_leaves {buffer_cell max_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $buffer_cell} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set feed [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $feed eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 4} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set width [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / double($dbu)}]
    if {$width <= $max_width} {
      continue
    }

    # The half farther from the present buffer moves
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    lassign [$inst getLocation] buffer_x buffer_y
    set moved [expr {abs([lindex $low 0 0] - $buffer_x) > abs([lindex $high end 0] - $buffer_x) ? $low : $high}]
    set name [$inst getName]_split
    set buffer [odb::dbInst_create $block $master $name]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      lassign $sink x y iterm
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $split_net
    puts [format "Leaf %s split: %d registers over %.1f um, %d onto %s" [$net getName] [llength $sinks] $width [llength $moved] $name]
    incr count
  }
  puts "Wide leaves split: $count"
}
