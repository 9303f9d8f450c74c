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
# It comes back here as a routing obstruction over each partition.
foreach module $hardened_modules {
  set layer [[ord::get_db_tech] findLayer $partition_top_layer]
  foreach inst [instances_of $module] {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "Routing obstruction on $partition_top_layer over [$inst getName]"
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
  set_io_pin_constraint -pin_names $names -region $side:*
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
