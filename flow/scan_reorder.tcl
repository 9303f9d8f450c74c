# SCAN REORDER ON THE BUILT TREE
# A shift hop between flops on different clock leaves carries the derate of
# both branches below their common point, and about three hops in four took
# a hold buffer. Each chain keeps its flops but is ordered again leaf by
# leaf, so that most hops stay under one leaf buffer.

proc read_chain_map {map_file} {
  set chains {}
  set channel [open $map_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)} $line -> index clock]} {
      lappend chains [list $index $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lset chains end 2 [concat [lindex $chains end 2] [list $name]]
    }
  }
  close $channel
  return $chains
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy walk from a point: the nearest item next, each item given as {x y value}
proc nearest_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order [lindex $item 2]
  }
  return $order
}

proc reorder_scan_chains {map_in map_out} {
  set block [ord::get_db_block]
  set map [open $map_out w]
  set crossings 0
  set hops 0
  foreach chain [read_chain_map $map_in] {
    lassign $chain index clock names
    set flops {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan flop $name of chain $index not found"
      }
      lappend flops $inst
    }

    # Leaves in walk order from the scan input, flops in walk order within
    set input [$block findBTerm "scan_in\[$index\]"]
    set box [lindex [[lindex [$input getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaves [dict create]
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }

    # The leaf nearest the scan output comes last, so that the chain ends
    # beside its port
    set output [$block findBTerm "scan_out\[$index\]"]
    set out_box [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
    set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
    set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
    set last_leaf ""
    set last_distance Inf
    dict for {leaf members} $leaves {
      foreach flop $members {
        lassign [inst_xy $flop] fx fy
        set distance [expr {abs($fx - $out_x) + abs($fy - $out_y)}]
        if {$distance < $last_distance} {
          set last_leaf $leaf
          set last_distance $distance
        }
      }
    }
    set last_members [dict get $leaves $last_leaf]
    if {[dict size $leaves] > 1} {
      dict unset leaves $last_leaf
    }

    set ordered {}
    while {[dict size $leaves]} {
      set best ""
      set best_distance Inf
      dict for {leaf members} $leaves {
        foreach flop $members {
          lassign [inst_xy $flop] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      set items {}
      foreach flop [dict get $leaves $best] {
        lappend items [concat [inst_xy $flop] [list $flop]]
      }
      set walk [nearest_walk $items $x $y]
      lappend ordered {*}$walk
      lassign [inst_xy [lindex $walk end]] x y
      dict unset leaves $best
    }
    if {[llength $ordered] < [llength $flops]} {
      set items {}
      foreach flop $last_members {
        lappend items [concat [inst_xy $flop] [list $flop]]
      }
      lappend ordered {*}[nearest_walk $items $x $y]
    }

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [string match *stage1_q* [[lindex $ordered $last] getName]]} {
      set ordered [linsert [lreplace $ordered $last $last] [expr {$last - 1}] [lindex $ordered $last]]
    }

    # Stitch again from the scan input
    set previous [$input getNet]
    set previous_leaf ""
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
      incr hops
    }
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} {
      error "scan output buffer of chain $index not found"
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    set inverted [expr {[llength $ordered] % 2 ? "inverted" : "upright"}]
    puts $map "chain $index $clock [llength $ordered] $inverted"
    foreach flop $ordered {
      puts $map "  [$flop getName]"
    }
  }
  close $map
  puts "Scan hops: $hops, $crossings between clock leaves"
}
