# SYNTHESIS
set top_module tre_aligner
set hardened_modules {}

# FLOORPLAN
# Synthesis gives about 16,500 cells of 2,440 um2 with 4,800 flops. Scan
# adds 350 um2, five hold buffers on each of the 580 register file inputs
# 210 um2, taps 40 um2 and repair about a tenth, so about 3,300 um2 of
# cells. With 1,124 um2 of macros at 53% the core needs 8,350 um2. It keeps
# the planned 188 um width, under the west lane column and the spine, and
# grows to 44 um.
set core_width 188.1
set core_height 44.28
set die_margin 1.08
set macro_halo 1.08
set utilization_limit 53.0

# MACROS
# The register files stand in a row along the north edge, turned R90 so
# that their pins face south into the logic. The gaps between them carry
# the out_ port up to the north edge.
set macro_orientations {
  fakeregfile_128x64 R90
}

proc place_level_macros {core} {
  global row_height
  lassign $core x0 y0 x1 y1
  set buffers [instances_of fakeregfile_128x64]
  set total 0
  foreach inst $buffers {
    lassign [macro_size $inst] width height
    set total [expr {$total + $height}]
  }
  set gap [expr {($x1 - $x0 - $total) / ([llength $buffers] + 1)}]
  set x [expr {$x0 + $gap}]
  foreach inst $buffers {
    lassign [macro_size $inst] width height
    set y [expr {floor(($y1 - $width) / (2 * $row_height)) * 2 * $row_height}]
    place_macro_at $inst $x $y R90
    set x [expr {$x + $height + $gap}]
  }
}

# PINS
# Ingress beats come from the south edge, aligned beats leave to the north
set pin_sides {
  bottom {in_* csr_* core_clk core_rst_n scan_* test_mode}
  top {out_* fill_warn}
}

proc place_level_pins {die} {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# POWER AND ROUTING
set pdn_top_layer M6
set max_routing_layer M6

# PLACEMENT
set repair_utilization_limit 70
set place_density 0.65
set scan_chains {core_clk {0 1}}
set spare_anchors {}
set place_regions {}
