set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set out $::env(OUT)
source flow/kit.tcl
source flow/$level.tcl

proc stop {message} {
  puts "congestion_map: $message"
  exit 1
}

# READ
set database $build_dir/$stage.odb
if {![file exists $database]} {
  stop "$database does not exist"
}
set started [clock milliseconds]
read_views $hardened_modules {}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$database has no global-route guides"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $top_level} {
    lappend layers [$layer getName]
  }
}

# GCELL GRID
# A database without a stored grid falls back to square tiles of 15 rows
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] && [llength [$grid getGridY]]} {
  set starts_x [$grid getGridX]
  set starts_y [$grid getGridY]
  set grid_source "stored in the database"
} else {
  set tile [expr {round(15 * $row_height * $dbu)}]
  set starts_x {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
    lappend starts_x $x
  }
  set starts_y {}
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    lappend starts_y $y
  }
  set grid_source "fixed tiles of 15 rows"
}
set ends_x [concat [lrange $starts_x 1 end] [$die xMax]]
set ends_y [concat [lrange $starts_y 1 end] [$die yMax]]
set columns [llength $starts_x]
set rows [llength $starts_y]

proc cell_index {starts value} {
  return [expr {max(0, [lsearch -bisect -integer $starts $value])}]
}

# DEMAND
# Guides of one net overlap by a gcell where its segments meet, so each net
# counts once in a gcell and layer. Counts are kept row by row in one flat
# list per layer. The loop runs in a proc because Tcl compiles local
# variables there, which halves the time on a large block.
proc count_demand {block layer_names starts_x starts_y demand_name} {
  upvar $demand_name demand
  array set layer_name $layer_names
  set columns [llength $starts_x]
  set guide_count 0
  foreach net [$block getNets] {
    set covered [dict create]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {![info exists layer_name($layer)]} {
        continue
      }
      incr guide_count
      set box [$guide getBox]
      set column_first [cell_index $starts_x [$box xMin]]
      set column_last [cell_index $starts_x [expr {[$box xMax] - 1}]]
      set row_first [cell_index $starts_y [$box yMin]]
      set row_last [cell_index $starts_y [expr {[$box yMax] - 1}]]
      for {set row $row_first} {$row <= $row_last} {incr row} {
        for {set column $column_first} {$column <= $column_last} {incr column} {
          dict set covered "$layer_name($layer) [expr {$row * $columns + $column}]" 1
        }
      }
    }
    foreach key [dict keys $covered] {
      lassign $key name index
      lset demand($name) $index [expr {[lindex $demand($name) $index] + 1}]
    }
  }
  return $guide_count
}

set layer_names {}
foreach name $layers {
  set demand($name) [lrepeat [expr {$columns * $rows}] 0]
  lappend layer_names [$tech findLayer $name] $name
}
set guide_count [count_demand $block $layer_names $starts_x $starts_y demand]

# OBSTRUCTIONS
# Macro and block obstructions, special wires and routing blockages, each as
# {layer x0 y0 x1 y1}
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 {lappend corners $x $y}
      MY {lappend corners [expr {$width - $x}] $y}
      MX {lappend corners $x [expr {$height - $y}]}
      R180 {lappend corners [expr {$width - $x}] [expr {$height - $y}]}
      R90 {lappend corners [expr {$height - $y}] $x}
      R270 {lappend corners $y [expr {$width - $x}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {$height - $y}] [expr {$width - $x}]}
    }
  }
  lassign $corners xa ya xb yb
  set origin [$inst getBBox]
  return [list [expr {[$origin xMin] + min($xa, $xb)}] [expr {[$origin yMin] + min($ya, $yb)}] \
    [expr {[$origin xMin] + max($xa, $xb)}] [expr {[$origin yMin] + max($ya, $yb)}]]
}

set obstructions {}
set outlines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind [expr {[$master getName] in $hardened_modules ? "block" : "macro"}]
  lappend outlines [list $kind [$inst getName] [$inst getBBox]]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      lappend obstructions [list [$layer getName] {*}[placed_box $inst $box]]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] in $layers} {
        lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layers} {
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# CAPACITY
# A track is lost where a shape covers its centre line. Spacing to the shape
# is left out, as the router does, because a pair of M6 straps with the
# spacing added would close a whole gcell row. A shape covering part of a
# gcell along the track direction takes that share of each lost track.
proc tracks_between {tracks low high} {
  if {$high <= $low} {
    return 0
  }
  return [expr {[lsearch -bisect -integer $tracks [expr {$high - 1}]] - [lsearch -bisect -integer $tracks [expr {$low - 1}]]}]
}

array set capacity {}
foreach name $layers {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    stop "layer $name has no track grid"
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [lsort -integer -unique [$track_grid getGridY]]
    set across_starts $starts_y
    set across_ends $ends_y
    set along_starts $starts_x
    set along_ends $ends_x
  } else {
    set tracks [lsort -integer -unique [$track_grid getGridX]]
    set across_starts $starts_x
    set across_ends $ends_x
    set along_starts $starts_y
    set along_ends $ends_y
  }

  set free {}
  foreach start $across_starts end $across_ends {
    lappend free [tracks_between $tracks $start $end]
  }
  if {$horizontal} {
    set capacity($name) {}
    foreach count $free {
      lappend capacity($name) {*}[lrepeat $columns $count]
    }
  } else {
    set capacity($name) [concat {*}[lrepeat $rows $free]]
  }

  array unset lost
  foreach obstruction $obstructions {
    lassign $obstruction shape_layer x0 y0 x1 y1
    if {$shape_layer ne $name} {
      continue
    }
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
    }
    set across_first [cell_index $across_starts $across_low]
    set across_last [cell_index $across_starts $across_high]
    set along_first [cell_index $along_starts $along_low]
    set along_last [cell_index $along_starts [expr {$along_high - 1}]]
    for {set across $across_first} {$across <= $across_last} {incr across} {
      set low [expr {max($across_low, [lindex $across_starts $across])}]
      set high [expr {min($across_high + 1, [lindex $across_ends $across])}]
      set count [tracks_between $tracks $low $high]
      if {!$count} {
        continue
      }
      for {set along $along_first} {$along <= $along_last} {incr along} {
        set cell_low [lindex $along_starts $along]
        set cell_high [lindex $along_ends $along]
        set overlap [expr {min($along_high, $cell_high) - max($along_low, $cell_low)}]
        if {$overlap <= 0} {
          continue
        }
        set index [expr {$horizontal ? $across * $columns + $along : $along * $columns + $across}]
        if {![info exists lost($index)]} {
          set lost($index) 0.0
        }
        set lost($index) [expr {$lost($index) + $count * double($overlap) / ($cell_high - $cell_low)}]
      }
    }
  }

  # Shapes that overlap can take the same track twice
  foreach {index count} [array get lost] {
    lset capacity($name) $index [format %.2f [expr {max(0.0, [lindex $capacity($name) $index] - $count)}]]
  }
}

# TABLE
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

file mkdir [file dirname $out]
set table [open $out.csv w]
set header {x0 y0 x1 y1}
foreach name $layers {
  lappend header ${name}_demand ${name}_capacity
}
puts $table [join $header ,]
set lefts [lmap value $starts_x {microns $value}]
set rights [lmap value $ends_x {microns $value}]
set index 0
foreach start_y $starts_y end_y $ends_y {
  set bottom [microns $start_y]
  set top [microns $end_y]
  foreach left $lefts right $rights {
    set fields [list $left $bottom $right $top]
    foreach name $layers {
      lappend fields [lindex $demand($name) $index] [lindex $capacity($name) $index]
    }
    puts $table [join $fields ,]
    incr index
  }
}
close $table

set shapes [open ${out}_outlines.csv w]
puts $shapes "kind,x0,y0,x1,y1,name"
set core [$block getCoreArea]
lappend outlines [list die $level $die] [list core $level $core]
foreach outline $outlines {
  lassign $outline kind name box
  puts $shapes [join [list $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $name] ,]
}
close $shapes

puts [format "GCell grid %s: %d x %d gcells of %s um" $grid_source $columns $rows \
  [microns [expr {[lindex $ends_x 0] - [lindex $starts_x 0]}]]]
puts [format "Guides on %s: %d, obstruction shapes: %d" [join $layers ,] $guide_count [llength $obstructions]]
puts [format "Wrote %s.csv in %.1f s" $out [expr {([clock milliseconds] - $started) / 1000.0}]]
