# PORT REGISTER ROOT
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival of all registers. At the top the ingress port
# registers under the aligner hung on the far leaves of the free tree,
# reached from the spine over two long wires, and came 652 to 744 ps after
# the clock pin against a mean of about 630 ps (route-top-3). Sign-off read
# 109.5 ps against 47.05 ps.
#
# Before the tree, the ungated port registers of each interface go behind
# one buffer at their centre. The tree builder then gives them a tree of their
# own in the channel, as it does for a clock gate, and the gate balance
# brings that buffer to the free registers' mean like a gate.

# Registers of the clock that launch to or capture from the ports
proc port_path_registers {clock ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} {
    error "port_path_registers: no port matches $ports"
  }
  set pins {}
  if {[llength $inputs]} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only -flat]]
  }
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
    if {$net eq "NULL" || [clock_root_port $net] ne $clock} {
      continue
    }
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}

proc insert_port_clock_root {clock ports buffer_cell index} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach inst [port_path_registers $clock $ports] {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $clock_net} {
      continue
    }
    lappend registers $inst
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $registers]} {
    error "insert_port_clock_root: no ungated port register on $clock"
  }

  set name port_root_${clock}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($sum_x / [llength $registers])}] [expr {round($sum_y / [llength $registers])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach inst $registers {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
  puts [format "%s: %d port registers, at %.1f %.1f um" $name [llength $registers] \
    [expr {$sum_x / [llength $registers] / 1000.0}] [expr {$sum_y / [llength $registers] / 1000.0}]]
}

# Leaves of a port register root that come earlier than the root's mean by
# more than half a buffer get buffers in series at their input. The tree
# builder spread the ingress port registers' leaves over 82 ps in a trial,
# with one leaf 60 ps ahead of the rest.
proc balance_port_root_leaves {buffer_cell step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate [gate_above $net]
    if {$gate eq "" || ![string match port_root_* [$gate getName]]} {
      continue
    }
    dict lappend leaves [$net getName] [clock_arrival $inst]
  }
  set all [concat {*}[dict values $leaves]]
  if {![llength $all]} {
    return
  }
  set target [mean $all]
  set index 0
  dict for {leaf_name arrivals} $leaves {
    set early [expr {$target - [mean $arrivals]}]
    set count [expr {int(round($early / $step))}]
    if {$count < 1} {
      continue
    }
    set driver [net_driver [$block findNet $leaf_name]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match port_root_* [$driver getName]]} {
      continue
    }
    lassign [[$driver findITerm A] getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      set name leaf_delay_$index
      incr index
      insert_buffer -buffer_cell $buffer_cell -net [[[$driver findITerm A] getNet] getName] \
        -load_pins [list [$driver getName]/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    }
    puts [format "Leaf %s: %.1f ps ahead of its root's mean, %d buffers" $leaf_name $early $count]
  }
  estimate_parasitics -placement
  puts "Port root leaf delay buffers: $index"
}

# Driver instance of a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
