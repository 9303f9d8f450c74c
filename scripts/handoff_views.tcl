set level $::env(LEVEL)
set view $::env(VIEW)
set input_dir $::env(INPUT_DIR)
set views_dir $::env(VIEWS_DIR)
set output_dir $::env(OUTPUT_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# READ
# The hardened levels come from the hand-off of the same revision, not
# from the build folder that read_views takes them from
switch $view {
  lib {set corners [list $::env(CORNER)]}
  sdc {set corners {SS FF}}
  spef {set corners {}}
  default {error "unknown view $view"}
}
read_views {} $corners
foreach module $hardened_modules {
  read_lef $views_dir/$module/$module.lef
  foreach corner $corners {
    read_liberty -corner $corner $views_dir/$module/${module}_$corner.lib
  }
}
read_db $input_dir/6_final.odb

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output_dir/6_final.spef
  exit
}

# CONSTRAINTS OF ONE MODE
# Read after the SPEF, as sign-off reads them, so that the port budgets
# refer to the register nearest the mean clock arrival on extracted wires
set ::clock_tree_built 1
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::env(SIGNOFF_MODE) $mode
  foreach corner $corners {
    read_spef -corner $corner $input_dir/6_final.spef
  }
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  write_sdc $output_dir/${level}_$mode.sdc
  exit
}

# TIMING MODEL AND ABSTRACT
# As in flow/abstract.tcl, one corner a session and the SDC ahead of the
# SPEF. The top's SDC sets a driving cell even for a timing model, where
# it would be counted into every input arc, so the command is skipped
# while the SDC is read.
set corner $::env(CORNER)
set ::env(TIMING_MODEL) 1
set ::env(SIGNOFF_MODE) func
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $input_dir/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $output_dir/${level}_$corner.lib

# The top keeps every obstruction, because the chip routes over it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$level.lef
}

# CLOCK LATENCY
# Mean arrival at the level's own flops for each clock, then at the flops
# of each hardened instance, its clock pin plus its own tree
set channel [open $output_dir/${level}_latency_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals]} {
    puts $channel [format "%s %.1f" $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
foreach module $hardened_modules {
  set latency_file [open $views_dir/$module/${module}_latency_$corner.txt]
  set line [gets $latency_file]
  close $latency_file
  if {![regexp {^core_clk ([0-9.]+)$} $line -> own_tree]} {
    error "unreadable clock latency of $module at $corner: $line"
  }
  foreach inst [instances_of $module] {
    set pin [get_pins [$inst getName]/core_clk]
    puts $channel [format "core_clk %s %.1f" [$inst getName] [expr {[get_property $pin arrival_max_rise] + $own_tree}]]
  }
}
close $channel
