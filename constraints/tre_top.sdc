# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 941
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# RING CLOCK
if {$mode eq "shift"} {
  set ring_period 10000
} else {
  set ring_period 5000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
if {$mode eq "shift"} {
  # The chains shift. The enable is held at the scan flops' SE pins and not
  # at the port, because a clock gate whose test enable is held high passes
  # no clock edge in the timer and would leave its registers untimed.
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  if {[llength $scan_enables]} {
    # Shift paths only into the scan flops
    set_case_analysis 1 $scan_enables
  }
  # Reset pins drive every flop directly, past both synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # No shift in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # Resets pass through their synchronizers in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PARTITION PINS
# The partitions' timing views give their input pins no slew limit, and
# their setup tables end far below a slow top net's slew. On route-top-7's
# final database 564 partition input pins took more than the cells' 320 ps
# (csr_wdata[22] of the aligner 1,246 ps), which the top's own timing and
# repair never saw, while flat timing read the same nets 142.9 ps short of
# setup. The cells' limit holds on every pin of the design, partition pins
# included, so repair buffers those nets too.
set_max_transition 320 [current_design]

# CLOCK CROSSINGS
# The two clocks share no edge. Each synchronizer input is bounded to one
# core period, so a crossing never costs more than one cycle beyond its
# synchronizer.
set synchronizer_inputs [get_pins {*stage1_q*_reg/D}]
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
# No hold check into a synchronizer, whose input may change at any time
set_false_path -hold -to $synchronizer_inputs

# Address, data and response bits cross beside the handshake and are held
# for at least two cycles of the receiving clock before the synchronized
# request or acknowledge uses them, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound for the response from the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The held bits are sampled only once stable, so no hold check either way
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Likewise for the response
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RESETS
# Both reset pins assert asynchronously into their reset synchronizers and,
# through them, gate the port handshakes. One core period bounds them.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Release is synchronized, so the pins need no hold check
set_false_path -hold -from $reset_ports

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Ingress
set_input_delay {*}$core_outside -max 376 [get_ports {ing_valid ing_data* ing_ctx* ing_seq* ing_count* ing_eor}]
set_input_delay {*}$core_outside -min 0 [get_ports {ing_valid ing_data* ing_ctx* ing_seq* ing_count* ing_eor}]
set_output_delay {*}$core_outside -max 376 [get_ports {ing_ready ing_fill_warn}]
set_output_delay {*}$core_outside -min 0 [get_ports {ing_ready ing_fill_warn}]

# Egress
set_output_delay {*}$core_outside -max 470 [get_ports {egr_valid egr_data* egr_ctx* egr_seq* egr_count* egr_eor}]
set_output_delay {*}$core_outside -min 0 [get_ports {egr_valid egr_data* egr_ctx* egr_seq* egr_count* egr_eor}]
set_input_delay {*}$core_outside -max 470 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]

# Spill
set_output_delay {*}$core_outside -max 518 [get_ports {spl_valid spl_data* spl_ctx* spl_seq* spl_count* spl_eor}]
set_output_delay {*}$core_outside -min 0 [get_ports {spl_valid spl_data* spl_ctx* spl_seq* spl_count* spl_eor}]
set_input_delay {*}$core_outside -max 518 [get_ports spl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports spl_ready]

# Ring
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Test
# Scan ports carry data in shift only. A quarter of the period outside
# still holds their wires across the die to a cycle in the functional mode.
# Chain 15 is the top's own ring_clk chain, every other chain runs on core_clk.
set core_scan_in [lsearch -all -inline -not -exact [get_ports scan_in*] [get_ports {scan_in[15]}]]
set core_scan_out [lsearch -all -inline -not -exact [get_ports scan_out*] [get_ports {scan_out[15]}]]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
