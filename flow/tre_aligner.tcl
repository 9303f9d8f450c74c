# SYNTHESIS
set top_module tre_aligner
set hardened_modules {}

# FLOORPLAN
# Synthesis gives about 16,500 cells of 2,440 um2 with 4,800 flops. The
# first routed pass (commit 915576d) had 3,336 um2 of cells after the tree
# and about 3,420 um2 after repair at global route, with scan, hold
# buffers, taps and spares. With 1,124 um2 of macros and 38 um2 of taps at
# 53% the core needs about 8,700 um2. It keeps the planned 188 um width,
# under the west lane column and the spine, and grows to 46.44 um.
set core_width 188.1
set core_height 46.44
set die_margin 1.08
set macro_halo 1.08
set utilization_limit 53.0

# MACROS
# The register files stand upright in two back-to-back pairs against the
# north edge, so that every pin edge faces a logic area. Turned R90 their
# M4 pins lie across the track direction and have no access point.
set macro_orientations {
  fakeregfile_128x64 {R0 MY}
}

proc place_level_macros {core} {
  global row_height site_width
  lassign $core x0 y0 x1 y1
  set files [instances_of fakeregfile_128x64]
  lassign [macro_size [lindex $files 0]] width height
  set pair [expr {2 * $width}]
  set gap [expr {($x1 - $x0 - 2 * $pair) / 4}]
  set y [expr {$y0 + floor(($y1 - $y0 - $height) / (2 * $row_height)) * 2 * $row_height}]
  foreach index {0 1} x [list [expr {$x0 + $gap}] [expr {$x0 + 3 * $gap + $pair}]] {
    place_macro_at [lindex $files [expr {2 * $index}]] $x $y R0
    # Snapping to tracks can move a macro by a site, so the backs keep two apart
    place_macro_at [lindex $files [expr {2 * $index + 1}]] [expr {$x + $width + 2 * $site_width}] $y MY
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
# The cells fill about 46% of the area that the register files leave, and
# at 0.65 detailed routing still had 531 violations after five passes
set place_density 0.55
set scan_chains {core_clk {0 1}}
set spare_anchors {}
set place_regions {}

# CLOCK TREE
# The register files take their clock two buffers ahead of the flops. Their
# inputs need about 50 ps of hold and their read data leave late, while the
# paths into them start at flops beside them, so the lead saves hold
# buffers and read time.
set memory_clock_lead 2
# The receive buffer's entry trees left leaf nets 45 to 58 um across with
# about 30 flops, and four of them gave their far flops 80 to 87 ps of
# clock slew at TT in sign-off, against 60 ps (aligner-24 to aligner-26,
# with clock wires split in series and with clocks from M5). A leaf wider
# than 40 um gets a second leaf buffer for its far half (75 leaves), which
# left no flop over 60 ps at TT on the routed database of rtl-aligner-4.
set clock_leaf_width 40

# GLOBAL ROUTE
# Clocks are routed from M5, as in the lane
set clock_bottom_layer M5

# ECO
# Hold is repaired to 2 ps here. At the stage's default of 10 ps the ECO
# added 284 hold buffers and took the core to 53.03% against 53%, while the
# aligner's own hold read no worse inside the flat session of route-top-1
# (+2.4 ps) than alone (+2.2 ps).
set eco_hold_margin 2
