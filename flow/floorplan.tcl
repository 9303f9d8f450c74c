set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/scan.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
read_views $hardened_modules
read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc constraints/$level.sdc

# CORE AND ROWS
# A partition is sized by its core, the top by the blocks it holds
if {[info procs die_size] ne ""} {
  lassign [die_size] die_x1 die_y1
} else {
  set die_x1 [expr {$core_width + 2 * $die_margin}]
  set die_y1 [expr {$core_height + 2 * $die_margin}]
}
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_x1 - $die_margin}]
set core_y1 [expr {$die_y1 - $die_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
replace_scan_flops

# MACROS
place_level_macros [list $core_x0 $core_y0 $core_x1 $core_y1]

# The partitions' abstracts leave out the obstruction on their top layer,
# which the global router would extend to the layer above (flow/abstract.tcl).
# It comes back here as routing obstructions over each partition: one for
# each wire and via pad that the partition routed on that layer, as
# flow/partition_shapes.py wrote them from its final database, grown by the
# layer's end-of-line spacing. The rest of the layer is the top's. The lane
# routes only about a tenth of its M6 tracks, and with the whole layer
# obstructed the top had no horizontal track over a partition at all.
#
# Where the partition's wires take more than a share of the layer's track
# length in a small window, the whole window is obstructed as well. Each
# wire, grown by the spacing, closes its own track and both neighbours,
# so such a window leaves the top no usable track, but the global router
# counted capacity between the short pieces there. On rtl-top-2 the
# detailed router still had 1,991 markers after nine passes, 1,915 of them
# on M6 within 8 um of the lanes' spine-side edges between 124 and 156 um
# of height, where the lane routes its inbound pins on M6 over 28 to 57%
# of the track length in windows of 2 x 4 um.
set dense_window {2.0 4.0}
set dense_share 0.25

proc obstruct_partition_shapes {inst file layer grow} {
  global dense_window dense_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window_x [expr {round([lindex $dense_window 0] * $dbu)}]
  set window_y [expr {round([lindex $dense_window 1] * $dbu)}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pitch [$layer getPitch]
  if {$pitch <= 0} {
    error "layer [$layer getName] has no track pitch"
  }
  set used [dict create]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY MX R180}} {
    error "partition [$inst getName] has orientation $orientation, which the obstructions do not follow"
  }
  set mirror_x [expr {$orientation in {MY R180}}]
  set mirror_y [expr {$orientation in {MX R180}}]
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> xa ya xb yb]} {
      error "unreadable line in $file: $line"
    }
    if {$mirror_x} {
      lassign [list [expr {$width - $xb}] [expr {$width - $xa}]] xa xb
    }
    if {$mirror_y} {
      lassign [list [expr {$height - $yb}] [expr {$height - $ya}]] ya yb
    }
    odb::dbObstruction_create $block $layer [expr {$x0 + $xa - $grow}] [expr {$y0 + $ya - $grow}] \
      [expr {$x0 + $xb + $grow}] [expr {$y0 + $yb + $grow}]
    incr count
    # Track length in each window, along the layer's direction, in the
    # top's orientation
    if {$horizontal} {
      set row [expr {(($ya + $yb) / 2) / $window_y}]
      for {set column [expr {$xa / $window_x}]} {$column * $window_x < $xb} {incr column} {
        set length [expr {min($xb, ($column + 1) * $window_x) - max($xa, $column * $window_x)}]
        dict incr used "$column $row" $length
      }
    } else {
      set column [expr {(($xa + $xb) / 2) / $window_x}]
      for {set row [expr {$ya / $window_y}]} {$row * $window_y < $yb} {incr row} {
        set length [expr {min($yb, ($row + 1) * $window_y) - max($ya, $row * $window_y)}]
        dict incr used "$column $row" $length
      }
    }
  }
  close $channel
  if {!$count} {
    error "no shapes in $file"
  }
  set tracks [expr {($horizontal ? $window_y : $window_x) / double($pitch)}]
  set capacity [expr {$tracks * ($horizontal ? $window_x : $window_y)}]
  set dense 0
  dict for {key length} $used {
    if {$length <= $dense_share * $capacity} {
      continue
    }
    lassign $key column row
    set wx0 [expr {max(0, $column * $window_x)}]
    set wy0 [expr {max(0, $row * $window_y)}]
    set wx1 [expr {min($width, ($column + 1) * $window_x)}]
    set wy1 [expr {min($height, ($row + 1) * $window_y)}]
    if {$wx1 <= $wx0 || $wy1 <= $wy0} {
      continue
    }
    odb::dbObstruction_create $block $layer [expr {$x0 + $wx0}] [expr {$y0 + $wy0}] \
      [expr {$x0 + $wx1}] [expr {$y0 + $wy1}]
    incr dense
  }
  puts "Dense windows obstructed on [$layer getName] over [$inst getName]: $dense"
  return $count
}

foreach module $hardened_modules {
  set layer [[ord::get_db_tech] findLayer $partition_top_layer]
  set grow [expr {round(0.04 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set file build/$module/${module}_$partition_top_layer.rects
  foreach inst [instances_of $module] {
    set count [obstruct_partition_shapes $inst $file $layer $grow]
    puts "Routing obstructions on $partition_top_layer over [$inst getName]: $count"
  }
}

# PINS
# A level may hold some ports to a stretch of their side: pin_spans lists
# port patterns, each with {side from to} in um along that edge.
set spanned {}
if {[info exists pin_spans]} {
  foreach {patterns span} $pin_spans {
    lassign $span side from to
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
        dict set spanned [get_full_name $port] 1
      }
    }
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
  }
}
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {![dict exists $spanned [get_full_name $port]]} {
        lappend names [get_full_name $port]
      }
    }
  }
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $side:*
  }
}
place_level_pins [list 0 0 $die_x1 $die_y1]

# TAPS
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# KEEP BUFFERS
# Buffers kept for the metal-only revision must survive every repair. They
# are marked after global_connect, which skips cells marked do-not-touch.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_buf [$inst getName]] && [string match BUFx2_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# SYNTHESIS BUFFERS
# ABC fans wide selects out through chains of buffers, up to eight deep in
# the lane. Placement repair builds proper trees for them instead.
remove_buffers

write_db $build_dir/2_1_floorplan.odb
