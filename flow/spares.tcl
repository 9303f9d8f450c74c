# SPARE GROUPS
# One group holds a scan flop on each clock and a few gates. There is no mux
# in the kit, so AO22 with an inverter stands in for one.
set spare_gates {
  NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L
}

# Standard cells of the block as {x y area inst}, centres in microns
proc placed_cells {} {
  global tap_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    lappend cells [list $x $y $area $inst]
  }
  return $cells
}

# Points along every row, so that the groups cover all of the placeable
# area and not only the cells placed so far. Repair later puts buffers in
# empty stretches of the channels.
proc row_points {step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] / ([$box yMax] - [$box yMin])) % 4} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + $step}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc nearest_distance {x y sites} {
  set best 1e9
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Sites are chosen on a grid whose tiles a group covers from its centre,
# anchored first where the level asks for one, and then at every point that
# is still out of reach. Legalization moves a group by a few microns, so the
# cover is computed with a margin.
proc spare_sites {points cells reach anchors} {
  set cover [expr {$reach - 5.0}]
  set sites {}
  foreach pattern $anchors {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $cells {
      if {[string match $pattern [[lindex $cell 3] getName]]} {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
        incr count
      }
    }
    if {!$count} {
      error "spare anchor $pattern matches no cell"
    }
    lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set pitch [expr {$cover * sqrt(2)}]
  set tiles {}
  foreach point $points {
    lassign $point x y
    set key [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
    set centre [list [expr {([lindex $key 0] + 0.5) * $pitch}] [expr {([lindex $key 1] + 0.5) * $pitch}]]
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {![dict exists $tiles $key] || $distance < [lindex [dict get $tiles $key] 0]} {
      dict set tiles $key [list $distance $x $y]
    }
  }
  dict for {key best} $tiles {
    lassign $best distance x y
    if {[nearest_distance $x $y $sites] > $cover} {
      lappend sites [list $x $y]
    }
  }

  foreach point $points {
    lassign $point x y
    if {[nearest_distance $x $y $sites] > $cover} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

proc insert_spare_groups {reach fraction clocks anchors} {
  global spare_gates scan_cell tie_low
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set cells [placed_cells]
  set cell_area 0
  foreach cell $cells {
    set cell_area [expr {$cell_area + [lindex $cell 2]}]
  }
  set sites [spare_sites [row_points 2.0] $cells $reach $anchors]

  # A level may hold a clock's spare flops to the groups within reach of
  # that clock's own registers: at the top the ring clock clocks only the
  # ring node, and with a ring flop in every group its tree spanned the
  # die, with wires of 172 um to single buffers and 685 ps of slew
  # (route-top-3).
  global spare_clock_reach
  set clock_sites [dict create]
  foreach clock $clocks {
    if {![info exists spare_clock_reach] || ![dict exists $spare_clock_reach $clock]} {
      continue
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set registers {}
    foreach cell $cells {
      set iterm [[lindex $cell 3] findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
        lappend registers [lrange $cell 0 1]
      }
    }
    if {![llength $registers]} {
      error "spare_clock_reach: no register on $clock"
    }
    set kept {}
    foreach site $sites {
      lassign $site x y
      lappend kept [expr {[nearest_distance $x $y $registers] <= [dict get $spare_clock_reach $clock]}]
    }
    dict set clock_sites $clock $kept
    puts [format "Spare flops on %s: %d of %d groups, within %.1f um of its %d registers" $clock \
      [tcl::mathop::+ {*}$kept] [llength $sites] [dict get $spare_clock_reach $clock] [llength $registers]]
  }

  # Repeat the gate set until the groups reach their share of the cell area
  set group_area 0
  foreach name [concat [lrepeat [llength $clocks] $scan_cell] $spare_gates] {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  # Flops that a clock leaves out of some groups count out of the area
  set scan_area [expr {[[$db findMaster $scan_cell] getWidth] * [[$db findMaster $scan_cell] getHeight] / double($dbu) / $dbu}]
  set total_area [expr {[llength $sites] * $group_area}]
  dict for {clock kept} $clock_sites {
    set total_area [expr {$total_area - ([llength $kept] - [tcl::mathop::+ {*}$kept]) * $scan_area}]
  }
  set copies [expr {int(ceil($fraction * $cell_area / $total_area))}]

  # The spare flops' scan enables join the net behind the port's own
  # buffer, so that the port still meets nothing but its buffer
  set enable_net [[$block findBTerm scan_en] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set enable_net [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  set untouchable {}
  set spare_area 0
  set index 0
  foreach site $sites {
    lassign $site x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set prefix "spare_$index"

    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    set members [list $tie]

    for {set copy 0} {$copy < $copies} {incr copy} {
      foreach clock $clocks {
        if {[dict exists $clock_sites $clock] && ![lindex [dict get $clock_sites $clock] $index]} {
          continue
        }
        set flop [odb::dbInst_create $block [$db findMaster $scan_cell] ${prefix}_${clock}_flop_$copy]
        [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect $enable_net
        lappend members $flop
      }
      foreach name $spare_gates {
        set gate [odb::dbInst_create $block [$db findMaster $name] ${prefix}_[lindex [split $name _] 0]_$copy]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $gate
      }
    }

    # Flops stay free for the clock tree builder, which refuses untouchable sinks
    foreach inst $members {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      if {[$master getName] ne $scan_cell} {
        lappend untouchable $inst
      }
    }
    incr index
  }

  # global_connect skips cells already marked do-not-touch
  global_connect
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
  puts [format "Spare groups: %d, %d copies each, %.1f um2 (%.2f%% of %.1f um2)" \
    $index $copies $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}
