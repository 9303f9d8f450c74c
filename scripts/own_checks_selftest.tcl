set level $::env(LEVEL)
set source_db $::env(SOURCE_DB)
set output_dir $::env(OUTPUT_DIR)
set case $::env(CASE)
source flow/kit.tcl
source flow/$level.tcl

read_views $hardened_modules {}
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

proc move_by {inst dx dy} {
  global dbu
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus $status
}

switch $case {
  utilization {
    # Core cut by a tenth of its height
    set core [$block getCoreArea]
    set height [expr {[$core yMax] - [$core yMin]}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height / 10}]]
  }
  channels {
    # East lane column 6 um further east, which widens the spine
    foreach name {u_lane1 u_lane3} {
      move_by [$block findInst $name] 6.0 0
    }
  }
  slvt {
    # Every third standard cell swapped to its SLVT twin
    set db [ord::get_db]
    set index 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
      }
      if {[incr index] % 3} {
        continue
      }
      set twin [$db findMaster [regsub {_(L|R)$} [$master getName] _SL]]
      if {$twin ne "NULL" && $twin ne $master} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  spare_area {
    # Spare gates removed, ties and flops kept, so the chains stay whole
    set removed 0
    foreach inst [instances_matching spare_*] {
      if {![regexp {_(tie|flop_\d+)$} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "Removed $removed spare gates"
  }
  spare_distance {
    # One spare group moved 60 um away from its place
    set members [instances_matching spare_3_*]
    set shift [expr {[lindex [[lindex $members 0] getLocation] 0] / double($dbu) > 100 ? -60.0 : 60.0}]
    foreach inst $members {
      move_by $inst $shift 0
    }
  }
  clock_gate {
    # One spare flop clocked from the output of a clock gate
    set flop [lindex [instances_matching spare_2_core_clk_flop_0] 0]
    foreach gate [$block getInsts] {
      if {[string match ICG* [[$gate getMaster] getName]]} {
        break
      }
    }
    set gated [[$gate findITerm GCLK] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $gated
    puts "[$flop getName] now clocked by [$gate getName]"
  }
  unchained {
    # One spare flop bypassed in its chain and its SI left open
    set flop [lindex [instances_matching spare_5_core_clk_flop_1] 0]
    set scan_in [[$flop findITerm SI] getNet]
    set scan_out [[$flop findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[$iterm getInst] ne $flop} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
    [$flop findITerm SI] disconnect
    puts "[$flop getName] taken out of its chain"
  }
  ring_clock {
    # Every ring_clk spare flop moved to core_clk
    set core_net [[$block findBTerm core_clk] getNet]
    foreach flop [instances_matching spare_*_ring_clk_flop_*] {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $core_net
    }
  }
  default {
    error "unknown case $case"
  }
}

file mkdir $output_dir
write_db $output_dir/[file rootname [file tail $source_db]].odb
