# SYNTHESIS
set top_module tre_top
set hardened_modules {tre_lane tre_aligner}

# FLOORPLAN
# The lanes stand in two columns above the aligner. Every channel, between
# the blocks and to the die edge, is 11.88 um wide, under the 12 um limit.
# With the lane (168.48 x 176.58 um) and the aligner (190.26 x 48.6 um)
# the die is 3 x 11.88 + 2 x 168.48 = 372.6 um wide and
# 4 x 11.88 + 48.6 + 2 x 176.58 = 449.28 um high. The top's own cells,
# 2,630 um2 from synthesis and about 4,600 um2 once placed with scan, taps,
# spares and repair buffers, fill the channels and the south-east region of
# about 158 x 58 um beside the aligner.
set channel 11.88
set max_channel 12.0
set open_sides {{u_aligner east}}
set die_margin 1.08
set macro_halo 1.08

proc block_size {master} {
  set master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc die_size {} {
  global channel
  lassign [block_size tre_lane] lane_width lane_height
  lassign [block_size tre_aligner] aligner_width aligner_height
  return [list [expr {3 * $channel + 2 * $lane_width}] [expr {4 * $channel + $aligner_height + 2 * $lane_height}]]
}

# Blocks count as macros, so the top's figure is mostly theirs
set utilization_limit 85.0

# MACROS
# Lanes 0 and 2 form the west column and are mirrored, so that every lane
# has its in_ port on the spine and its out_ port on an outer channel.
set macro_orientations {
  u_lane0 MY
  u_lane2 MY
  u_lane1 R0
  u_lane3 R0
  u_aligner R0
}

proc place_level_macros {core} {
  global channel
  lassign [block_size tre_lane] lane_width lane_height
  lassign [block_size tre_aligner] aligner_width aligner_height

  set aligner [lindex [instances_of tre_aligner] 0]
  place_macro_at $aligner $channel $channel R0

  set row_y [list [expr {2 * $channel + $aligner_height}] [expr {3 * $channel + $aligner_height + $lane_height}]]
  set column_x [list $channel [expr {2 * $channel + $lane_width}]]
  foreach inst [instances_of tre_lane] {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set orientation [expr {$column ? "R0" : "MY"}]
    place_macro_at $inst [lindex $column_x $column] [lindex $row_y $row] $orientation
  }
}

# PINS
# The wide streams share the south edge, ingress under the aligner and
# egress then spill under the top's own region, each LSB first from the
# west. Everything else enters from the west edge.
set pin_sides {
  bottom {ing_* egr_* spl_*}
  left {ring_* core_clk core_rst_n scan_* test_mode}
}

# The ring's ports face the channel between the lane rows, which no lane
# uses for its own ports. Spread along the west edge by the pin placer
# they landed beside lane 0 at 218 to 231 um, the ring node followed them
# into the west channel, and some forty of its nets crossed lane 0 to the
# spine, where only M7 is the top's and it runs north-south: 8,195 of the
# 22,686 overflow of trial-top-13 lay over lane 0.
#
# Scan, test, clock and reset ports stand just north of the ring's, beside
# the same channel. Placed freely, scan_out[0] to [5] landed beside lane 0
# at 171 um, level with the lanes' scan ports on the spine, and their nets
# crossed lane 0 (trial-top-14).
set pin_spans {
  {ring_*} {left 240.0 270.0}
  {scan_* test_mode core_clk core_rst_n} {left 271.0 286.0}
}

# Ports of one interface in the order of the specification, each bus LSB first
proc interface_ports {prefix} {
  set names {}
  foreach field {valid data ctx seq count eor ready fill_warn} {
    set bits {}
    foreach port [get_ports -quiet ${prefix}_$field*] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spreads ports evenly over a stretch of the south edge on M5 tracks
proc spread_south {names x0 x1} {
  set pitch [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $pitch / 2}]
  foreach name $names {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.096} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_level_pins {die} {
  global channel
  lassign $die x0 y0 x1 y1
  lassign [block_size tre_aligner] aligner_width aligner_height
  set aligner_east [expr {$channel + $aligner_width}]
  set egress [interface_ports egr]
  set spill [interface_ports spl]
  set split [expr {$aligner_east + $channel + ($x1 - $channel - $aligner_east - $channel) * [llength $egress] / double([llength $egress] + [llength $spill])}]

  spread_south [interface_ports ing] $channel $aligner_east
  spread_south $egress [expr {$aligner_east + $channel}] $split
  spread_south $spill $split [expr {$x1 - $channel}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# POWER AND ROUTING
set pdn_top_layer M7
# The aligner draws 3.4 mW per 1,000 um2 against the lane's 1.3, mostly in
# its memories, and with M7 straps every 10.8 um its supplies dropped by
# 2.94% at its centre against 0.96% in the lanes (route-top-1), where on
# its own, fed over the whole of its M6 straps, it dropped by 0.82%. The
# drop between the feeds grows with the square of their distance, so the
# straps over it come every 2.7 um, and they are supply pins like the
# core grid's (doc/plan.rst).
set block_strap_pitch {tre_aligner 2.7}
set max_routing_layer M7
# The partitions' own top layer, which the floorplan obstructs over them
set partition_top_layer M6

# PLACEMENT
# The blocks count into the top's utilization, so repair gets more room
set repair_utilization_limit 90
set place_density 0.6

# Routability-driven placement inflated the top's cells by 389% in the
# 12 um channels and diverged (GPL-0305), so the top is placed for timing
set place_options {-timing_driven}
set scan_chains {core_clk {14} ring_clk {15}}

# The core reset synchronizer gates ing_ready, egr_valid and spl_valid from
# the moment reset asserts, so it is kept near those pins on the south edge.
#
# The steer has no region of its own. Its four entries spread up the lower
# spine and the aligner's outbound bus fanned out over lane 0 to reach
# them (90,060 overflow on the trial global route of commit c6b1907), but a
# region in the corner east of the aligner raised that to 152,951, and one
# in the channel above the aligner to 269,226 (runs/routing.rst).
#
# The merge's registers for the west outbound bus sit in the channel under
# the aligner, so that the bus comes down the west channel and runs east
# under the aligner. Placed freely they spread along the channel above the
# aligner, which also carries the aligner's outbound bus to the steer, and
# the trial global route overflowed there and over lane 0: 44,932 against
# 18,818 with the region (runs/routing.rst).
#
# The ring node sits in the channel between the lane rows, beside its
# ports, and the register bus at that channel's crossing with the spine,
# from where the csr_ bus goes up and down the spine to the lanes' ports
# and down to the aligner.
#
# The registers that take egr_ready and spl_ready for the merge stay near
# those pins, since the ports leave them 423 ps. Drawn up to the lanes'
# grant inputs, spill_fire_reg stood 380 um from spl_ready and missed
# setup by 51.7 ps in a trial.
#
# The broadcast register into the lanes has no region. Held on the spine
# under the crossing, it gained 53 to 68 ps into the lanes at placement,
# but the trial global route of route-top-4's tree stage overflowed by
# 23,923 against 3,414 without the region, mostly over lanes 0 and 1 and
# on the spine.
set place_regions {
  core_reset {200.0 1.08 260.0 25.0} {u_reset.u_core_sync.*}
  merge_west {1.08 1.08 60.0 11.5} {u_merge.west_beat_q*}
  ring_node {1.08 250.02 120.0 259.74} {u_ring_node.* u_reset.u_ring_sync.*}
  csr_regs {150.0 250.02 222.0 259.74} {u_regs.*}
  port_fire {262.0 1.08 371.5 30.0} {spill_fire_reg egress_fire_reg}
}

# Synthesis maps every constant to one tie cell, which at the top drove
# csr_addr[1:0] of all five partitions across the die (trial-top-14). Each
# load gets a tie cell of its own.
set split_ties 1

# The joint setup and hold repair stopped early at the top (RSZ-0064 after
# 7 hold buffers in trial-top-15), so hold is repaired once more alone
set hold_repair_alone 1

# The global router's overflow iterations took over two minutes each on
# the top once ten had run, so it stops after fifteen and leaves what
# overflow is left to the detailed router (367 in run route-top-1).
set groute_iterations 15
# The detailed router stops after 45 passes: on route-top-8 it had 24 to
# 37 markers from pass 25 on, and its 53rd pass ran for over 40 minutes
# on a few tiles; the ECO stage routes again and reports what is left
set route_end_iter 45
set groute_allow_congestion 1
# The ECO rounds' incremental route runs no overflow iteration: with the 15
# above, its maze router took the rounds' new nets round the overflowed
# spine, up to 608 um for a span of 75 um (rtl-top-4), while the detailed
# router had routed the same region with no such detour
set eco_groute_iterations 0

# The routes made the top's registers about 50 ps later than the tree
# stage's estimate and the blocks' pins 15 to 30 ps earlier; on the first
# route's estimates the top's registers read 678 ps, the lanes' 625 to
# 634 ps and the aligner's 660 ps (route-top-1). The global-route stage
# reads the SDC on these estimates, brings each block to the registers it
# exchanges data with, and repairs on the first route's estimates before
# routing again, since incremental routing took over 25 minutes for
# repair_design alone.
set groute_sdc_after_route 1
set groute_balance_blocks 1
set groute_repair 1
set groute_incremental 0
# Routing lost 10 to 35 ps against this stage's estimates in route-top-6,
# and repair on a fifth of the failing endpoints left 10 of them: repair
# every endpoint, to 30 ps of margin
set groute_setup_margin 30
set groute_repair_tns 100
# Repair on the extracted wires mends hold at FF, where the ingress port
# registers missed by 30 ps, and the 124 slew misses of route-top-2
set eco_repair 1
set eco_sdc_on_spef 1
set eco_repair_design 1
# The partitions' views read the paths from their outputs better than
# flat timing does: the tree, global-route and ECO stages derate the
# partitions' arcs by what their own timing gives (flow/kit.tcl)
set arc_derates 1
# Hold buffers from the earlier stages on the spill queue's paths from
# spl_ready cost 17.5 ps of setup where hold had 100 ps to spare
set eco_unbuffer 1

# Chains cross the die at the top, so the reorder's hops get slew and load
# repair
set repair_after_reorder 1

# One spare group sits beside the egress arbiter, the rest follow the cells
# channel by channel
set spare_anchors {u_merge.drain_*}
# The ring clock clocks only the ring node and the ring's side of the
# register crossing, so its spare flops stay in the groups near them
set spare_clock_reach {ring_clk 25.0}

# CLOCK TREE
# The builder's own wires are buffered every 60 um. Left to the repair of
# long clock nets after the tree, the buffers went onto the far branches
# alone, and the free registers' arrivals spread from 540 to 750 ps at the
# tree stage (route-top-2).
set cts_buffer_distance 60
# Four of the steer's registers sat on a trunk net of their gate's tree,
# 110 um from its buffer, with 212 ps of clock slew at TT (route-top-2)
set trunk_sink_distance 40
set memory_clock_lead 0
# Three of the steer's six gates sat 90 to 96 um from the first buffers of
# their trees (route-top-1)
set gate_output_distance 15.0
# Clock nets longer than the builder's buffer distance get buffers: the
# west merge gate's clock pin hung 135 um from its leaf buffer and came
# 209 ps late at the first global route (route-top-7)
set clock_wire_length 60

# spl_ready arrives 518 ps after the registers' mean clock and enables the
# spill port register's clock gate, whose clock pin sits 190 ps ahead of
# that mean and which needs 71 ps of setup: the tree stage of commit
# c6b1907 left this single endpoint at -44.6 ps. Buffers at the gate's
# clock pin move it and its port register later; the register then drives
# the spill outputs, whose budget is the same 518 ps. The port's hold
# budget is 0, so the gate must stay ahead of the mean: four buffers
# (86.6 ps) brought it close enough that hold repair put four buffers on
# spl_ready's path, and setup there fell to -74.4 ps. Two buffers.
set gate_delays {u_spill_queue.u_port_gate.u_icg 2}

# The ingress port registers hung on the far leaves of the free tree, and
# sign-off read their clock 109.5 ps after the mean of all registers,
# against 5% of the period (route-top-3). They get a tree of their own in
# the channel under the aligner.
# The registers behind egr_ready and spl_ready hung on the free tree after
# its mean, and the hold buffers that their zero hold budget then needed
# also delayed the port gates' enables, which missed setup by 45.1 ps in a
# trial. Each interface gets its own tree.
set port_clock_roots {core_clk {ing_*} core_clk {egr_*} core_clk {spl_*}}

# LATE ECO ROUND (mk/flow.mk, flow/eco.tcl)
# Route-top-8's first ECO round left 36 endpoints short of setup. Its hold
# repair put three buffers on the trunk from ing_valid (hold23252,
# hold23253 and hold23292, 42 to 62 ps each at SS), and the ingress port
# registers behind them missed setup by 69.1 ps, while hold on those paths
# had 50 to 75 ps to spare at FF, where each buffer gives 17 to 24 ps. The
# first round's rule, a hold slack over twice the buffer's delay, kept
# them all. The late round takes a buffer out when the hold slack exceeds
# its delay once plus the hold margin, measured again after each.
set eco_late_unbuffer_factor 1
# The rest of the misses end in the register bus's beat counters and the
# merge's pending counts, clocked 65 to 130 ps before egress_fire_reg,
# which launches them from beside egr_ready 250 um away. Each of them
# launches paths with 419 to 661 ps to spare and takes hold on its data
# input with 26 to 70 ps at FF: the late round clocks them later, with at
# most four BUFx2_ASAP7_75t_L in front of each clock pin, to 5 ps of setup
# margin and 10 ps of hold margin. A first try on route-top-8 stopped nine
# of them at their scan input's hold (under the margin with one buffer
# more), while the data inputs of the six read kept 32 to 70 ps, so a scan
# input gets hold buffers of its own (BUFx2_ASAP7_75t_R, the hold repair's
# cell).
#
# In late-top-8d the gate's enable read +7.4 ps before the route and
# -4.7 ps after it, and merge registers skewed to 5 ps ended at +0.3 ps,
# so the setup margin of the skew is 15 ps.
set eco_late_skew {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R 15 10 4}
# The egress port register's clock gate took egr_ready through the same
# trunk of hold buffers as egress_fire_reg and missed its enable's setup by
# 38.3 ps in sign-off of route-top-8, with 101 ps of hold to spare at FF.
# Its 300 registers launch the egr_ outputs, with 238 ps of setup and 29 ps
# of hold to spare, and their clock came about 38 ps before the port
# registers' mean: the late round clocks the gate later too.
set eco_late_gate_skew {u_egress_queue.u_port_gate.u_icg}
# Hold repair in the late round leaves the nets of paths with less than
# 20 ps of setup slack as they are (flow/eco.tcl), and wires that routing
# stretched over the slew limit get a buffer halfway
set eco_late_hold_guard 20
set eco_late_slew_buffer BUFx12f_ASAP7_75t_R
# Sign-off read the head of scan chain 14, spare_49_core_clk_flop_1, 92.0 ps
# after the port registers' mean clock arrival in late-top-8e, against 5% of
# the period (47.05 ps): scan_in[14] makes it a port register, and it hung
# on a leaf of its own behind a 95 ps wire stage to the west edge. The late
# round moves a port register more than 40 ps from the mean onto a buffer
# of the tree's cell on the nearest ungated leaf that brings it within
# 20 ps, and puts delay buffers in front of an early one.
set eco_late_port_skew {BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L 40 20}
