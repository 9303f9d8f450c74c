# SYNTHESIS
set top_module tre_lane
set hardened_modules {}

# FLOORPLAN
# Synthesis gives about 44,600 cells of 6,050 um2 with 9,000 flops. The
# first pass through the clock tree (commit fb5fc84) had 8,151 um2 of cells
# with scan, taps, spares and 4,168 hold buffers, 50.7% of the old core,
# and routing repair adds more. With 6,180 um2 of macros at 50% the core
# needs about 29,000 um2. It keeps the planned 166 um width, which sets the
# top's columns, and grows to 174.42 um.
set core_width 166.32
set core_height 174.42
set die_margin 1.08
set macro_halo 1.08
set utilization_limit 50.0

# MACROS
# The payload macros stand in a row near the east edge, pins facing west,
# each with a channel on its pin side for its registers and hold buffers.
# The output register keeps a column of its own at the east edge.
set payload_channel 6.48
set output_column 12.96

# The bitmap macros sit inside the logic, stacked, pins facing west
set bitmap_position 0.55
set bitmap_gap 10.8

set macro_orientations {
  fakeram_256x128 R0
  fakeregfile_128x64 R0
}

proc place_level_macros {core} {
  global payload_channel output_column bitmap_position bitmap_gap site_width row_height
  lassign $core x0 y0 x1 y1
  set payload [instances_of fakeram_256x128]
  set bitmap [instances_of fakeregfile_128x64]

  set x $x1
  set x [expr {$x - $output_column}]
  foreach inst [lreverse $payload] {
    lassign [macro_size $inst] width height
    set x [expr {$x - $width}]
    set y [expr {($y0 + $y1 - $height) / 2}]
    place_macro_at $inst $x $y R0
    set x [expr {$x - $payload_channel}]
  }

  set logic_east $x
  set height 0
  foreach inst $bitmap {
    lassign [macro_size $inst] width one_height
    set height [expr {$height + $one_height}]
  }
  set height [expr {$height + $bitmap_gap * ([llength $bitmap] - 1)}]
  set x [expr {$x0 + $bitmap_position * ($logic_east - $x0)}]
  set y [expr {($y0 + $y1 - $height) / 2}]
  foreach inst $bitmap {
    lassign [macro_size $inst] width one_height
    place_macro_at $inst $x $y R0
    set y [expr {$y + $one_height + $bitmap_gap}]
  }
}

# PINS
# Inbound ports face the spine, outbound ports the outer channel
set pin_sides {
  left {in_* csr_* core_clk core_rst_n scan_* test_mode}
  right {out_*}
}

proc place_level_pins {die} {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# POWER AND ROUTING
set pdn_top_layer M6
set max_routing_layer M6

# PLACEMENT
# The standard cells fill about 36% of the area that the macros leave. At
# a target density of 0.62 the placer packed them into the west half and
# left the north-east and the south edge empty, and detailed routing
# started with 23,352 violations (commit 3dd80ad). Spread at 0.45, global
# route usage rose from 32% to 40% and the slack before repair fell from
# -218.5 ps to -818.1 ps (commit 77f4dce). The aligner routes well at 0.55,
# so the lane takes the same density.
set repair_utilization_limit 70
set place_density 0.55
set scan_chains {core_clk {0 1 2}}
set spare_anchors {}
set place_regions {}

# GLOBAL ROUTE
# The routed clock nets of the payload channels detour round the memories
# (a branch of u_pipe.buffer_clk runs south of the memory row), which made
# hold -172.5 ps at 1,710 endpoints before repair (commit 043b64c). Hold is
# left to the ECO stage on extracted wires.
set groute_repair_hold 0

# ECO
# The ECO stage keeps the routed database. Hold repair on the lane's
# extracted wires waits until its clock routes round the memory row are
# fixed, since the misses come from the clock.
set eco_repair 0

# CLOCK TREE
set memory_clock_lead 0
