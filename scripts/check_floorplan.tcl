set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
source flow/kit.tcl
source flow/scan.tcl
source flow/$level.tcl

read_views $hardened_modules {}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization %.1f%% (limit %.1f%%)" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% is above %.1f%%" $utilization $utilization_limit]
}

# MACROS AND KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set allowed {}
  foreach {pattern orientations} $macro_orientations {
    if {[string match $pattern [$inst getName]] || [string match $pattern [$master getName]]} {
      set allowed $orientations
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro [$inst getName] is [$inst getOrient], expected one of $allowed"
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# CHANNELS
# Each hardened block sees the die edge or another block within the
# channel limit on every side that does not face the top's own region
if {[llength $hardened_modules]} {
  set die [$block getDieArea]
  set limit [expr {round($max_channel * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_modules} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  foreach entry $boxes {
    lassign $entry name box
    set gaps [dict create \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach other $boxes {
      lassign $other other_name other_box
      if {$other_name eq $name} {
        continue
      }
      set beside_y [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
      set beside_x [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
      if {$beside_y && [$other_box xMin] >= [$box xMax]} {
        dict set gaps east [expr {min([dict get $gaps east], [$other_box xMin] - [$box xMax])}]
      }
      if {$beside_y && [$other_box xMax] <= [$box xMin]} {
        dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$other_box xMax])}]
      }
      if {$beside_x && [$other_box yMin] >= [$box yMax]} {
        dict set gaps north [expr {min([dict get $gaps north], [$other_box yMin] - [$box yMax])}]
      }
      if {$beside_x && [$other_box yMax] <= [$box yMin]} {
        dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$other_box yMax])}]
      }
    }
    dict for {side gap} $gaps {
      if {$gap > $limit && [list $name $side] ni $open_sides} {
        fail [format "channel %s of %s is %.2f um, above %.2f um" $side $name [microns $gap] $max_channel]
      }
    }
  }
}

# PIN SIDES
set die [$block getDieArea]
set misplaced 0
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr found
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set actual [expr {
        [$box xMin] <= [$die xMin] ? "left" :
        [$box xMax] >= [$die xMax] ? "right" :
        [$box yMin] <= [$die yMin] ? "bottom" :
        [$box yMax] >= [$die yMax] ? "top" : "inside"}]
      if {$actual ne $side} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "port [$bterm getName] is on the $actual side, expected $side"
        }
      }
    }
    if {!$found} {
      fail "pin pattern $pattern matches no port"
    }
  }
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more ports on the wrong side"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_number} {
        fail "port [$bterm getName] has a pin on [$layer getName], above $max_routing_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $pdn_top_layer} {
        fail "supply pin [$bterm getName] on [$layer getName], expected $pdn_top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        fail "supply net [$net getName] has wires on [$layer getName], above $max_routing_layer"
        break
      }
    }
  }
}

# SCAN CHAINS
# Repair may put buffers into the chain, so a link is followed through them
proc buffered_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

proc next_scan_flop {net} {
  global scan_cell
  foreach candidate [buffered_nets $net] {
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] getName] eq $scan_cell} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell} {
    dict set scan_flops [$inst getName] 0
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  }
}
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "chain $index has no scan_in or scan_out port"
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next [next_scan_flop $net]
      if {$next eq ""} {
        break
      }
      set name [$next getName]
      if {[dict get $scan_flops $name]} {
        fail "flop $name is in more than one chain"
        break
      }
      dict set scan_flops $name 1
      if {[clock_source [$next findITerm CLK]] ne $clock} {
        fail "chain $index on $clock holds $name of another clock"
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }

    set reached [expr {$net ne "NULL" && [$output getNet] in [buffered_nets $net]}]
    if {!$length || !$reached} {
      fail "chain $index does not run from scan_in to scan_out"
    } elseif {[string match *stage1_q* [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts "Chain $index on $clock: $length flops"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# SPARES
set groups {}
set spare_area 0
set cell_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group [list $x $y]
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list $x $y]
  }
}
set centres {}
dict for {group points} $groups {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
puts [format "Spares: %d groups, %.2f%% of cell area" [llength $centres] $share]
if {$share < 3.0} {
  fail [format "spare area is %.2f%% of cell area, below 3%%" $share]
}
set far 0
set worst 0
foreach cell $cells {
  lassign $cell x y
  set best 1e9
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best > 25.0} {
    incr far
  }
  set worst [expr {max($worst, $best)}]
}
puts [format "Farthest cell from a spare group: %.1f um" $worst]
if {$far} {
  fail "$far cells are more than 25 um from a spare group"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
