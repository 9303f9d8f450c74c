# SCAN REPLACEMENT
# DFFHQNx1 and SDFHx1 share CLK, D and QN, so each flop is rebuilt under its
# own name with the scan pins added. SI stays open until the chains are stitched.
proc replace_scan_flops {} {
  global flop_cell scan_cell
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  set enable_net [[$block findBTerm scan_en] getNet]

  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_cell} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "Scan flops: $count"
}

# CLOCK DOMAINS
# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# CHAIN STITCHING
# Flops are ordered in a snake over horizontal bands and cut into equal
# chains. Chains invert at every SDFHx1, because the cell has only QN.
# chains: {clock_port {chain_index ...} ...}
# The chain map lists each chain from scan_in to scan_out, one flop a line,
# so that a shift test can follow the inversions.
proc stitch_scan_chains {chains map_file {band_height 10.0}} {
  global scan_cell plain_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $clock [list $row $key $inst]
  }

  set buffer_master [[ord::get_db] findMaster [lindex $plain_buffer 0]]
  set map [open $map_file w]
  dict for {clock indices} $chains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $domains $clock]]] {
      lappend flops [lindex $entry 2]
    }
    set count [llength $indices]
    set length [expr {int(ceil([llength $flops] / double($count)))}]

    foreach index $indices {
      set chain [lrange $flops 0 [expr {$length - 1}]]
      set flops [lrange $flops $length end]

      # Each chain starts at its end nearer to its scan_in pin
      set input [$block findBTerm "scan_in\[$index\]"]
      set pin [lindex [[lindex [$input getBPins] 0] getBoxes] 0]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      lassign [[lindex $chain 0] getLocation] first_x first_y
      lassign [[lindex $chain end] getLocation] last_x last_y
      if {hypot($last_x - $pin_x, $last_y - $pin_y) < hypot($first_x - $pin_x, $first_y - $pin_y)} {
        set chain [lreverse $chain]
      }

      # A chain must not end on a synchronizer's first stage, so the last
      # other flop moves to its end. Swapping the last two looped for ever
      # where two first stages ended the ring clock's chain.
      set last [expr {[llength $chain] - 1}]
      set other $last
      while {$other >= 0 && [string match *stage1_q* [[lindex $chain $other] getName]]} {
        incr other -1
      }
      if {$other < 0} {
        error "scan chain $index holds only synchronizer first stages"
      }
      if {$other != $last} {
        set chain [concat [lreplace $chain $other $other] [list [lindex $chain $other]]]
      }

      # An input that the RTL leaves unread may have lost its net
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_chain_$index"]
        $input connect $previous
      }
      foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          $output connect $previous
        }
      }
      connect_scan_output "scan_out\[$index\]" [lindex $chain end] $buffer_master
      puts "Scan chain $index on $clock: [llength $chain] flops"

      set inverted [expr {[llength $chain] % 2 ? "inverted" : "upright"}]
      puts $map "chain $index $clock [llength $chain] $inverted"
      foreach flop $chain {
        puts $map "  [$flop getName]"
      }
    }
  }
  close $map
}

# The RTL ties scan outputs low. The port is moved to a net of its own,
# driven from the last flop through a buffer placed at the port, so that
# the long way from the chain's end is an inner net that repair buffers.
proc connect_scan_output {port flop buffer_master} {
  global plain_buffer
  set block [ord::get_db_block]
  set index [regsub -all {\D} $port {}]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect

  set port_net [odb::dbNet_create $block "scan_out_chain_$index"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm [lindex $plain_buffer 1]] connect [[$flop findITerm QN] getNet]
  [$buffer findITerm [lindex $plain_buffer 2]] connect $port_net
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set drivers {}
  set loads [llength [$old_net getBTerms]]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old_net
  } else {
    # A tie net that keeps other loads must lose the port's name, or the
    # netlist writer drives the port from it as well
    $old_net rename "scan_out_tie_$index"
  }
}

# Ties left without a load after the scan outputs were cut
proc remove_unloaded_ties {} {
  global tie_low tie_high
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [lindex $tie_low 0] && $master ne [lindex $tie_high 0]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $inst
    }
  }
}
