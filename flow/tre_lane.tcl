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
# The payload macros stand in a row along the north edge near the east
# corner, pins facing west, each with a channel on its pin side for its
# registers and hold buffers. The output register keeps a column of its
# own at the east edge. With the row centred (commit ffac1b1) the logic lay
# on both sides of it, the memories block M1 to M4, and the clock nets of
# the channels detoured round the row: a branch came about 190 ps late and
# hold stood at -268.3 ps at global route. Flush with the north edge, the
# channels open to the south only and nothing needs to cross the row.
set payload_channel 7.56
set output_column 12.96

# The bitmap macros continue the row to the west, pins facing west, each
# with a channel of the same width. Stacked inside the logic (commit
# c58b0ee) they stood as a wall in its middle, the area round them stayed
# above 100% of the routing resource at global route, and detailed routing
# took 8 passes. In the row, global route used 29.7% instead of 32.3% and
# ended at +8.4 ps instead of -3.5 ps after repair, and detailed routing
# took 5 passes (runs/routing.rst).
set macro_orientations {
  fakeram_256x128 R0
  fakeregfile_128x64 R0
}

proc place_level_macros {core} {
  global payload_channel output_column site_width row_height
  lassign $core x0 y0 x1 y1
  set payload [instances_of fakeram_256x128]
  set bitmap [instances_of fakeregfile_128x64]

  set x $x1
  set x [expr {$x - $output_column}]
  foreach inst [concat [lreverse $payload] [lreverse $bitmap]] {
    lassign [macro_size $inst] width height
    set x [expr {$x - $width}]
    set y [expr {$y1 - $height - $row_height}]
    place_macro_at $inst $x $y R0
    set x [expr {$x - $payload_channel}]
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
# started with 23,352 violations (commit 3dd80ad). With the memory row
# centred, 0.55 still packed the west of the row above 100% of the routing
# resource in the congestion map and left 20,569 violations after the
# first routing pass (commit ffac1b1). With the row on the north edge,
# 0.50 spreads the cells over the rest of the core; it ended global route
# at -4.6 ps after repair against -10.4 ps at 0.55, both with clock nets
# from M4 (runs/routing.rst).
set repair_utilization_limit 70
set place_density 0.50
set scan_chains {core_clk {0 1 2}}
set spare_anchors {}
set place_regions {}

# GLOBAL ROUTE
# The tree builder estimates clock wires on M5. Routed from M4 with the
# signals, the nets between the levels of the contexts' gated trees
# wandered round congestion on M3 and M4 (one of 12 leaf buffers over
# 70 x 80 um took 524 um of guides) and their far leaves came up to 170 ps
# late, hold -110.4 ps at global route. From M5 the same database read
# -62.1 ps. Hold is repaired at global route: from M5, 612 hold buffers
# took it from -88.8 ps to +3.6 ps in 7 minutes.
set clock_bottom_layer M5

# The lane's inbound pins lie on M4 along its west edge, which faces the
# top's spine. Routed freely, the lane took M6 inward from them, and the
# top's nets that cross the lanes on M7 found no M6 track left beside the
# spine: the top's first global route overflowed by 5,827, 5,027 of it on
# M6 (rtl-top-3). With the lane's M6 wires left out of the top's
# obstructions within 25 um of that edge it overflowed by 2,021
# (trial-top-21). The lane therefore keeps its own routes off M6 within
# 25 um of its west edge, over its whole height; trial-lane-1 routed so
# with no global-route overflow and 1 router marker (runs/repairs.rst).
set route_keepouts {{M6 0.0 0.0 25.0 176.58}}
# With the keep-out the router was down to one marker by pass 33, an M2
# short among the hold and input buffers beside the inbound pins, and held
# it to pass 53, where each pass on that tile took over four minutes. It
# stops after 40 passes, and the ECO rounds route again.
set route_end_iter 40

# CLOCK TREE
# The tree builder chooses its own leaf clusters. Held to 20 um across, it
# chose clusters of up to 30 flops, and the nets above the leaves reached
# up to 15 leaf buffers over 57 x 29 um: on the lane of commit f90eb40 their
# leaf buffers saw up to 258 ps of clock slew at TT and 27 flops exceeded
# the 60 ps of sign-off. With its own clustering the same placement showed
# no flop over 60 ps at TT on estimated wires (893 tree buffers against
# 756). The memories' clock pins get leaf buffers of their own.
set cts_cluster_args {}
set memory_clock_buffers 1
set memory_clock_lead 0
# The output register's gate clocked its 298 registers 16 ps before the
# ungated mean on rtl-lane-1's routed database, and its earliest leaf 67 ps
# before it, where the grants' paths from the input ports missed setup by
# up to 38.7 ps. One buffer at the gate's clock pin (24 ps) took the
# lane's final setup from -37.7 to -14.9 ps (rtl-lane-2).
set gate_delays {u_output.u_beat_gate.u_icg 1}

# ECO
# The routed lane of rtl-lane-2 missed setup only on paths from its input
# ports: by 14.9 ps from csr_valid into u_csr.request_wdata through three
# hold buffers on the trunk (99.2 ps at SS), the first of them put there
# by the first ECO round, which times its new nets as bare pins and read
# +3.2 ps before routing; and by 14.4 ps from out_spill_grant into
# out_seq, whose registers the output gate still clocked 46.5 ps before
# the mean arrival. Holding the nets of paths with less than 20 ps of
# setup slack through the first round's hold repair did not serve: on
# bare pins it put 867 hold buffers on other branches, and the lane read
# -104.2 ps once they were routed (rtl-lane-3). The lane therefore runs a
# late round (mk/flow.mk), which estimates its new nets from the placement
# and reads the SDC on the extracted wires, as the final report does
# (flow/eco.tcl). The round
# - takes out each hold buffer on a failing setup path whose hold slack
#   exceeds its own delay and the hold margin (eco_unbuffer, which finds
#   none to take in the first round at twice the delay): 12 on rtl-lane-5;
# - holds the nets of paths with less than 20 ps of setup slack through
#   hold repair, and repairs setup again after hold;
# - gives the output gate one more buffer at its clock pin;
# - moves the one register that the tree left on a trunk net onto a leaf.
# With that alone it ended at -4.8 ps (rtl-lane-4), on csr_valid into
# u_csr.request_wdata, whose registers hang on clock leaves 1 and 2 at the
# west edge, clocked 46 ps before the mean arrival at SS: each of these
# two leaf buffers gets one buffer at its input as well (rtl-lane-5).
# Sign-off run lane-27 on rtl-lane-5 passed setup and missed hold by
# 0.4 ps at FF on one scan input, from u_csr.count_value[18]_reg, where
# the round had repaired hold to 10 ps on its estimates: that pin gets a
# hold buffer of its own after the repairs (rtl-lane-6).
set eco_late_sdc_on_spef 1
set eco_unbuffer 1
set eco_late_unbuffer_factor 1
set eco_late_hold_guard 20
set eco_late_setup_after_hold 1
set eco_late_gate_delays {
  u_output.u_beat_gate.u_icg 1
  clkbuf_leaf_1_core_clk_regs 1
  clkbuf_leaf_2_core_clk_regs 1
}
set eco_late_trunk_sink_distance 20
set eco_late_hold_pins {u_in_buffer.entry[627]_reg/SI BUFx2_ASAP7_75t_R}

# CLOSING ECO ROUND
# With the M6 keep-out the late round's routes stretched the input nets
# beside the inbound pins, and the lane of rtl-lane-7 ended at -34.1 ps of
# setup (three endpoints, from in_mask and in_beat through their hold
# buffers) and -0.4 ps of hold at FF, where the late round had repaired
# to +2.4 ps and +10 ps on its estimates. The lane therefore runs a
# closing round on the late round's routes (CLOSING_ECO_LEVELS in
# mk/flow.mk), which repairs again on the extracted wires.
