# HARDENED BLOCK BALANCE
# A block's registers see its clock pin plus the block's own tree, which its
# abstract states as a mean arrival. The top's register tree is delayed at
# its root, or a block's pin where the block is the earlier one, until the
# two means meet within half a buffer.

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
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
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

# Buffers in series in front of every load of a net
proc delay_loads {net_name buffer_cell count prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set net [$block findNet $net_name]
    set loads {}
    set driver_xy {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set driver_xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set name "${prefix}_$i"
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $loads \
      -location $driver_xy -buffer_name $name -net_name ${name}_net
    set net_name ${name}_net
  }
}

proc balance_blocks {clock masters buffer_cell step} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set registers [port_registers $clock]
  set top_mean [mean [lmap inst $registers {clock_arrival $inst}]]

  set block_arrivals {}
  foreach master $masters {
    set latency [block_latency $master SS]
    foreach inst [instances_of $master] {
      set pin [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
      lappend block_arrivals [list [$inst getName] [expr {$pin + $latency}]]
      puts [format "%s: pin %.1f ps, registers %.1f ps" [$inst getName] $pin [expr {$pin + $latency}]]
    }
  }
  set block_mean [mean [lmap entry $block_arrivals {lindex $entry 1}]]
  puts [format "Top registers: %d, mean %.1f ps; blocks' registers mean %.1f ps" \
    [llength $registers] $top_mean $block_mean]

  # The top's tree is delayed as a whole, then each block that is still
  # early gets buffers at its pin
  set late [expr {$block_mean - $top_mean}]
  set count [expr {int(round($late / $step))}]
  if {$count > 0} {
    set root ${clock}_regs
    if {[$block findNet $root] eq "NULL"} {
      error "no register tree net $root"
    }
    delay_loads $root $buffer_cell $count ${clock}_top_delay
    puts "Top register tree delayed by $count buffers"
    estimate_parasitics -placement
    set top_mean [mean [lmap inst $registers {clock_arrival $inst}]]
  }
  foreach entry $block_arrivals {
    set name [lindex $entry 0]
    set pin [get_property [get_pins $name/$clock] arrival_max_rise]
    set master [[[$block findInst $name] getMaster] getName]
    set early [expr {$top_mean - ($pin + [block_latency $master SS])}]
    set count [expr {int(round($early / $step))}]
    if {$count > 0} {
      set pin_term [[$block findInst $name] findITerm $clock]
      for {set i 0} {$i < $count} {incr i} {
        set net_name [[$pin_term getNet] getName]
        lassign [$pin_term getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [list $name/$clock] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${name}_clock_delay_$i -net_name ${name}_clock_delay_${i}_net
      }
      puts "$name: $count buffers at its clock pin"
    }
  }
  estimate_parasitics -placement
  puts [format "Top registers mean %.1f ps after balance" [mean [lmap inst $registers {clock_arrival $inst}]]]
}
