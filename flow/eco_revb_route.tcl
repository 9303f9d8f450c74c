# One routing round of the revision B ECO (flow/eco_revb.tcl). The nets
# listed in ROUTE_NETS are routed again, and every other wire is held.
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_views $hardened_modules {}
read_db $out_dir/eco_rewired.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The lane's new routes stay below its top layer, which the top shares
if {$level eq "tre_lane"} {
  set eco_top_layer M5
} else {
  set eco_top_layer $max_routing_layer
}

set channel [open $::env(ROUTE_NETS)]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  lappend routed $net
}
close $channel
set pin_cells {}
foreach net $routed {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ni $pin_cells} {
      lappend pin_cells [$iterm getInst]
    }
  }
}

# V1 PADS
# Every V1 via has a pad on M1, which the frozen layers count as M1. The
# pad is 22 nm high, so on an 18 nm pin bar it reaches 2 nm past the pin,
# and every V1 via that the ECO adds or removes changes the M1 mask there.
proc v1_pads {nets} {
  set pads {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
        set frame [$via getBBox]
        set dx [expr {[$shape xMin] - [$frame xMin]}]
        set dy [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M1"} {
            lappend pads [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
        }
      }
    }
  }
  return $pads
}

proc pads_past_pins {pads cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M1"} {
          lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  set past 0
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1
    set inside 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr past
    }
  }
  return $past
}

# HOLD
# A plain detailed route of the lane spent 10 minutes on pin access and 13
# on each pass, and the router rerouted every regular net it was given,
# 2,269 of them when the nets near the new guides were left regular. Every
# net that is not listed is therefore held as a special net. Its shapes
# become special wires, and the wire itself is detached with its guides
# saved, so that it comes back exactly as it was.
set removed_pads [v1_pads $routed]
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        # A via box is placed by its origin, the shape gives its outline
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set frame [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$frame xMin]}] \
          [expr {[$shape yMin] - [$frame yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  lappend held [list $net $wire $guides [$wire length] [$wire count]]
  $wire detach
  $net clearGuides
  $net setSpecial
}
puts "ECO route: [llength $routed] nets to route, [llength $held] held"

# Spots where an earlier round left a marker against a held wire
set blockages {}
set channel [open $::env(BLOCKED)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer x0 y0 x1 y1
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
}
close $channel

# ROUTING
# Pin access comes from the database, because run afresh with held nets
# the router crashed while writing the access points back (signal 11 in
# dbITerm::setAccessPoint)
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$eco_top_layer -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment M2-$eco_top_layer 0.25
global_route -verbose
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
detailed_route -no_pin_access -output_drc $out_dir/reports/eco_drc.rpt \
  -droute_end_iter $route_end_iter -drc_report_iter_step 5 -verbose 1

# RELEASE
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set changed 0
foreach entry $held {
  lassign $entry net wire guides length count
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
  if {[$net getWire] ne $wire || [$wire length] != $length || [$wire count] != $count} {
    incr changed
  }
}
global_connect
set unrouted {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$changed || [llength $unrouted]} {
  error "ECO route: $changed held nets changed, unrouted: $unrouted"
}

set markers 0
set report [open $out_dir/reports/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
set added_pads [v1_pads $routed]
puts "ECO route: [llength $held] held nets unchanged, [llength $routed] routed, $markers router markers"
puts [format "ECO route: V1 pads of the routed nets: %d before, %d reaching past their pin, %d after, %d reaching past" \
  [llength $removed_pads] [pads_past_pins $removed_pads $pin_cells] \
  [llength $added_pads] [pads_past_pins $added_pads $pin_cells]]

# Database and netlist before any extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
