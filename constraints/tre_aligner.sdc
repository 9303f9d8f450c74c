# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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
  # Reset bypass on, as on the tester
  set_case_analysis 1 [get_ports test_mode]
} else {
  # No shift in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # No reset bypass in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ENVIRONMENT
# Timing models are written without the driver, or every arc would carry it
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port lands in a flop inside the aligner, so 60% of the period is left
# outside for the top's flop and the channel
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.6 * $period}]
set data_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
