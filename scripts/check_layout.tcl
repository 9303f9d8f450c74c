set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
source flow/kit.tcl
source flow/$level.tcl
set failures {}

# A repeated kind of failure prints its first five lines and a count
set repeats {}
proc fail {message {kind ""}} {
  global failures repeats
  if {$kind ne ""} {
    dict incr repeats $kind
    if {[dict get $repeats $kind] > 5} {
      return
    }
  }
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  global failures repeats
  dict for {kind count} $repeats {
    if {$count > 5} {
      lappend failures $kind
      puts "FAIL [expr {$count - 5}] more: $kind"
    }
  }
  if {[llength $failures]} {
    puts "check_layout: [llength $failures] failures"
    exit 1
  }
  puts "check_layout: passed"
  exit 0
}

# LIMITS
# The utilization limits are the levels' utilization_limit and the channel
# limit is the top's max_channel, both from the flow settings
set slvt_limit 25.0        ;# percent of standard cells
set spare_area_limit 3.0   ;# percent of standard cell area
set spare_reach 25.0       ;# um from any standard cell to a group
set level_clocks {
  tre_lane {core_clk}
  tre_aligner {core_clk}
  tre_top {core_clk ring_clk}
}
set partitions {tre_lane tre_aligner}

# Channels of the top as pairs of facing edges, lower edge first. The
# aligner's east side faces the top's own logic region, which is no channel.
set channels {
  west {die west} {u_lane0 west}
  west {die west} {u_lane2 west}
  west {die west} {u_aligner west}
  spine {u_lane0 east} {u_lane1 west}
  spine {u_lane2 east} {u_lane3 west}
  east {u_lane1 east} {die east}
  east {u_lane3 east} {die east}
  between_rows {u_lane0 north} {u_lane2 south}
  between_rows {u_lane1 north} {u_lane3 south}
  above_aligner {u_aligner north} {u_lane0 south}
  above_aligner {u_aligner north} {u_lane1 south}
  north {u_lane2 north} {die north}
  north {u_lane3 north} {die north}
  south {die south} {u_aligner south}
}

# Clocks are built from 4_cts on
set tree_built [expr {$stage ni {2_1_floorplan 2_2_pdn 3_1_global 3_place}}]

# DATABASE
set database $build_dir/$stage.odb
if {![file exists $database]} {
  fail "database $database is missing"
  finish
}
read_views $hardened_modules {}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Database $database, level $level"

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CELL CLASSES
# Fill and decap (LEF class CORE SPACER) only take up space that placement
# left free, so they are never counted. Taps are placed before the logic
# and hold their sites, so they count into utilization, but a tap is no
# logic cell, so it is left out of the SLVT share, the spare area and the
# spare distance.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0
set tap_area 0
set macro_area 0
set fill_count 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master isFiller]} {
    incr fill_count
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    lappend cells $inst
  }
}
if {![llength $cells] || $core_area <= 0} {
  fail "no standard cells or no core area in $database"
  finish
}

# UTILIZATION
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Utilization %.2f%%: cells %.1f um2, taps %.1f um2, macros %.1f um2 over a core of %.1f um2 (%d fill and decap cells not counted)" \
  $utilization $cell_area $tap_area $macro_area $core_area $fill_count]
if {$level in $partitions} {
  if {![info exists utilization_limit]} {
    fail "flow/$level.tcl sets no utilization_limit"
  } elseif {$utilization > $utilization_limit} {
    fail [format "utilization of %s is %.2f%%, above %.1f%%" $level $utilization $utilization_limit]
  }
} else {
  puts "The top's blocks count as macros, and no utilization limit applies to the top"
}

# CHANNELS
proc edge {name side} {
  global block
  if {$name eq "die"} {
    set box [$block getDieArea]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      return ""
    }
    set box [$inst getBBox]
  }
  switch $side {
    west {return [list x [$box xMin] [$box yMin] [$box yMax]]}
    east {return [list x [$box xMax] [$box yMin] [$box yMax]]}
    south {return [list y [$box yMin] [$box xMin] [$box xMax]]}
    north {return [list y [$box yMax] [$box xMin] [$box xMax]]}
  }
}

if {[llength $hardened_modules] && ![info exists max_channel]} {
  fail "flow/$level.tcl sets no max_channel"
} elseif {[llength $hardened_modules]} {
  foreach {channel lower upper} $channels {
    set from [edge {*}$lower]
    set to [edge {*}$upper]
    set label "$channel, [join $lower] to [join $upper]"
    if {$from eq "" || $to eq ""} {
      fail "channel $label: block not found"
      continue
    }
    lassign $from axis low low_start low_end
    lassign $to - high high_start high_end
    if {[lindex $lower 0] ne "die" && [lindex $upper 0] ne "die"
        && !($low_start < $high_end && $high_start < $low_end)} {
      fail "channel $label: the blocks do not face each other"
      continue
    }
    set width [microns [expr {$high - $low}]]
    puts [format "Channel %s: %.2f um" $label $width]
    if {$width < 0} {
      fail [format "channel %s: the edges overlap by %.2f um" $label [expr {-$width}]]
    } elseif {$width > $max_channel} {
      fail [format "channel %s is %.2f um wide, above %.1f um" $label $width $max_channel]
    }
  }
}

# SLVT SHARE
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT %d of %d standard cells, %.2f%% (taps and fill not counted%s)" \
  $slvt [llength $cells] $slvt_share [expr {[llength $hardened_modules] ? ", blocks counted at their own level" : ""}]]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share of %s is %.2f%%, above %.1f%%" $level $slvt_share $slvt_limit]
}

# SPARE AREA
set members {}
set spare_area 0
foreach inst $cells {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
  }
}
if {![dict size $members]} {
  fail "no spare groups (spare_<n>_*) in $level"
  finish
}
set spare_share [expr {100.0 * $spare_area / $cell_area}]
puts [format "Spare area %.1f um2 in %d groups, %.2f%% of %.1f um2 of standard cells (spares included, taps and fill not)" \
  $spare_area [dict size $members] $spare_share $cell_area]
if {$spare_share < $spare_area_limit} {
  fail [format "spare area of %s is %.2f%% of cell area, below %.1f%%" $level $spare_share $spare_area_limit]
}

# SPARE DISTANCE
# A group stands at the centroid of its members. Legalization spreads the
# members of a group a little, so the largest spread is printed with it.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set groups {}
set spread 0
dict for {group insts} $members {
  set points [lmap inst $insts {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend groups [list $group $x $y]
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
}

set far {}
set worst 0
set worst_cell ""
foreach inst $cells {
  lassign [centre $inst] x y
  set best 1e9
  foreach entry $groups {
    lassign $entry group gx gy
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell "[$inst getName] (spare_$nearest)"
  }
  if {$best > $spare_reach} {
    lappend far [list $best [$inst getName] $nearest]
  }
}
puts [format "Farthest cell from a spare group: %.2f um, %s; largest group spread %.2f um" $worst $worst_cell $spread]
foreach entry [lsort -real -decreasing -index 0 $far] {
  lassign $entry distance name group
  fail [format "cell %s is %.2f um from the nearest spare group spare_%s, above %.1f um" $name $distance $group $spare_reach] \
    "cells farther than $spare_reach um from a spare group"
}

# Scan flops of every threshold voltage
proc is_scan_flop {inst} {
  global scan_cell
  return [expr {[regsub {_[A-Z]+$} [[$inst getMaster] getName] ""] eq [regsub {_[A-Z]+$} $scan_cell ""]}]
}

# SPARE FLOPS ON CLOCK LEAVES
# A clock pin is followed back through buffers and inverters to a port.
# Anything else on the way, a clock gate above all, is reported.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_trace {iterm} {
  set net [$iterm getNet]
  set stages {}
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $stages ""]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $stages "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
      return [list "" $stages "[$inst getName] ($master)"]
    }
    lappend stages [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $stages "a floating input"]
}

set clocks [dict get $level_clocks $level]
set spare_flops {}
foreach inst $cells {
  if {![is_scan_flop $inst] || ![regexp {^spare_\d+_(.+)_flop_\d+$} [$inst getName] -> named]} {
    continue
  }
  lassign [clock_trace [$inst findITerm CLK]] port stages blocker
  set name [$inst getName]
  if {$blocker ne ""} {
    fail "spare flop $name has its clock behind $blocker" "spare flops behind other cells"
    continue
  }
  if {$port ni $clocks} {
    fail "spare flop $name is clocked from port $port, which is no clock of $level" "spare flops off the clocks"
    continue
  }
  if {$port ne $named} {
    fail "spare flop $name is named for $named but clocked from $port" "spare flops on another clock than named"
  }
  if {$tree_built && ![llength $stages]} {
    fail "spare flop $name sits on the $port port net after clock tree synthesis, not on a leaf buffer" "spare flops off the leaf buffers"
    continue
  }
  dict lappend spare_flops $port $inst
}
foreach clock $clocks {
  set count [expr {[dict exists $spare_flops $clock] ? [llength [dict get $spare_flops $clock]] : 0}]
  if {!$count} {
    fail "no spare flop of $level on a leaf of $clock"
  } elseif {$tree_built} {
    puts "Spare flops on $clock: $count, each on a leaf buffer of its tree with no clock gate on the way"
  } else {
    puts "Spare flops on $clock: $count, each directly on the clock net with no clock gate"
  }
}
if {!$tree_built} {
  puts "Before clock tree synthesis ($stage) no leaf buffer exists, so that the spare flops land on leaf buffers is not checked"
}

# SPARE FLOPS IN SCAN CHAINS
# Each chain is walked from its scan_in port through SI and QN to its
# scan_out port. Repair buffers on the way are followed.
proc buffered_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

set chain_of {}
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      fail "chain $index has no connected scan_in or scan_out port"
      continue
    }
    set net [$input getNet]
    set walked {}
    set ended 0
    while {1} {
      set nets [buffered_nets $net]
      set next {}
      foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
            lappend next [$iterm getInst]
          }
        }
      }
      if {[llength $next] > 1} {
        fail "chain $index forks after [expr {[llength $walked] ? [[lindex $walked end] getName] : "scan_in\[$index\]"}]"
        break
      }
      if {[llength $next] == 1} {
        set flop [lindex $next 0]
        if {[dict exists $chain_of [$flop getName]]} {
          fail "chain $index loops or joins another chain at [$flop getName]"
          break
        }
        lappend walked $flop
        dict set chain_of [$flop getName] [list $index $clock 0]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          break
        }
        continue
      }
      set ended [expr {[$output getNet] in $nets}]
      break
    }
    if {!$ended} {
      set last [expr {[llength $walked] ? [[lindex $walked end] getName] : "scan_in\[$index\]"}]
      fail "chain $index on $clock does not reach scan_out\[$index\], it stops after $last ([llength $walked] flops)"
    } else {
      foreach flop $walked {
        dict set chain_of [$flop getName] [list $index $clock 1]
      }
    }
  }
}

set chained 0
dict for {clock insts} $spare_flops {
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $chain_of $name]} {
      fail "spare flop $name is in no scan chain" "spare flops in no chain"
      continue
    }
    lassign [dict get $chain_of $name] index chain_clock complete
    if {!$complete} {
      fail "spare flop $name is on chain $index, which does not reach its scan_out" "spare flops on broken chains"
    } elseif {$chain_clock ne $clock} {
      fail "spare flop $name on $clock is in chain $index of $chain_clock" "spare flops in a chain of another clock"
    } else {
      incr chained
    }
  }
}
puts "Spare flops in complete chains of their own clock: $chained"

finish
