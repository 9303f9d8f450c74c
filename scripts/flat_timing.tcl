source flow/kit.tcl
sta::set_thread_count 4

# SETTINGS
# PARASITICS is a folder, or none for a run on plain netlists. One corner
# and one mode a session: with several corners loaded, a generated clock's
# latency mixes them.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set stage [setting STAGE 6_final]
set parasitics [setting PARASITICS build]
set corner [setting CORNER SS]
set mode [setting MODE func]
set netlist_dir [setting NETLIST_DIR build]
set report_dir [setting REPORT_DIR build/own-checks/flat_timing]
set levels {tre_top tre_lane tre_aligner}
set copies {
  tre_top {{}}
  tre_lane {u_lane0 u_lane1 u_lane2 u_lane3}
  tre_aligner {u_aligner}
}
set label "$corner $mode $stage"
set failures {}
set figures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# A check that cannot run stops here with a failure
proc stop {message} {
  global label failures
  fail $message
  puts "flat_timing $label: [llength $failures] failures, not run to the end"
  exit 1
}

if {$corner ni {SS FF}} {
  stop "corner $corner is not SS or FF"
}
if {$mode ni {func shift}} {
  stop "mode $mode is not func or shift"
}

# FILES
# The flow extracts one SPEF a level with the kit's single rule set, so
# both corners may read the same file. A per-corner file is taken first.
proc spef_file {level} {
  global parasitics stage corner
  foreach candidate [list \
      $parasitics/$level/parasitics/$corner.spef \
      $parasitics/$level/${stage}_$corner.spef \
      $parasitics/$level/$stage.spef] {
    if {[file exists $candidate]} {
      return $candidate
    }
  }
  return ""
}

foreach level $levels {
  set netlist $netlist_dir/$level/$stage.v
  if {![file exists $netlist]} {
    stop "netlist $netlist is missing"
  }
  if {$parasitics ne "none"} {
    dict set spef_files $level [spef_file $level]
    if {[dict get $spef_files $level] eq ""} {
      stop "no SPEF for $level $corner under $parasitics"
    }
  }
}

# LIBRARIES
foreach file [liberty_files $corner] {
  if {![file exists $file]} {
    stop "Liberty file $file is missing"
  }
  read_liberty $file
}
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
}

# NETLISTS
# The blocks are read as netlists, never as their timing views, so that
# every path inside them is timed in place
foreach level $levels {
  set netlist $netlist_dir/$level/$stage.v
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist cannot be read: $message"
  }
}

sta::redirect_string_begin
set linked [catch {link_design tre_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked} {
  stop "tre_top does not link: $message"
}
# Taps and fillers have no timing view and stay black boxes
set physical_only [list $tap_cell FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*]
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  set allowed 0
  foreach pattern $physical_only {
    if {[string match $pattern $module]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    fail "cell or module $module is not found, so tre_top does not link"
  }
}
if {[llength $failures]} {
  stop "tre_top links with unresolved cells"
}
foreach level {tre_lane tre_aligner} {
  foreach path [dict get $copies $level] {
    set inst [get_cells -quiet $path]
    if {![llength $inst] || [get_property $inst ref_name] ne $level} {
      stop "instance $path of $level is not in the linked top"
    }
  }
}

# PARASITICS
if {$parasitics eq "none"} {
  puts "Parasitics: none. Wires count as zero load, so no figure below is final."
} else {
  foreach level $levels {
    set file [dict get $spef_files $level]
    foreach path [dict get $copies $level] {
      sta::redirect_string_begin
      if {$path eq ""} {
        set result [catch {read_spef $file} message]
      } else {
        set result [catch {read_spef -path $path $file} message]
      }
      set spef_log [sta::redirect_string_end]
      if {$result} {
        stop "SPEF $file cannot be read for [expr {$path eq "" ? $level : $path}]: $message"
      }
      set spef_warnings [regexp -all -line {^Warning} $spef_log]
      puts "Parasitics of [expr {$path eq "" ? $level : $path}]: $file ($spef_warnings warnings)"
      if {$spef_warnings} {
        fail "SPEF $file gives $spef_warnings warnings for [expr {$path eq "" ? $level : $path}]"
        puts -nonewline $spef_log
      }
    }
  }
}

# CONSTRAINTS
# From the tree stage on, the port budgets count from the registers' mean
# clock arrival, which the SDC measures only on a built tree
set tree_built [expr {$stage ni {3_1_global 3_place}}]
set ::clock_tree_built $tree_built
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set result [catch {read_sdc constraints/tre_top.sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$result} {
  stop "constraints/tre_top.sdc cannot be read: $message"
}

# The top holds no memory, so its constraints lack the extra derate that
# the partitions give their typical-only memory views. It is added here.
set memories [get_lib_cells [lmap master $memory_masters {format */%s $master}]]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Clock trees exist from 4_cts on
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# TIMING
file mkdir $report_dir
set prefix $report_dir/${stage}_${corner}_$mode

# Every endpoint is timed in both modes
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  fail "unconstrained endpoints: [lindex [split $unconstrained \n] 0]"
}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no constrained $check path"
    continue
  }
  dict set figures $check [format "%.1f" $worst]
  puts [format "Worst %s slack %.1f ps, total negative %.1f ps" $check $worst $total]
  foreach path [lrange $paths 0 4] {
    set clock [get_property $path endpoint_clock]
    puts [format "  %8.1f ps  %s -> %s (%s)" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]]
  }
  report_checks -path_delay $side -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $prefix.$check
  if {$worst < 0 && $parasitics ne "none"} {
    fail [format "worst %s slack %.1f ps at %s %s" $check $worst $corner $mode]
  }
}

# GATED REGISTERS
# Registers whose clock comes through a clock gate, traced back from the
# clock pin through the tree's buffers and inverters, get figures of their
# own for each level
proc clock_gate_above {pin} {
  while 1 {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set gated_inputs {}
foreach clock_pin [get_pins -hierarchical -filter "name == CLK"] {
  set cell [get_cells -of_objects $clock_pin]
  if {![string match SDFH* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]]} {
    continue
  }
  if {[clock_gate_above $clock_pin] eq ""} {
    continue
  }
  set path [get_full_name $cell]
  set level tre_top
  if {[regexp {^u_lane\d/} $path]} {
    set level tre_lane
  } elseif {[string match u_aligner/* $path]} {
    set level tre_aligner
  }
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_name $input] in {D SI}} {
      dict lappend gated_inputs $level $input
    }
  }
}
foreach level {tre_top tre_lane tre_aligner} {
  if {![dict exists $gated_inputs $level]} {
    fail "no gated register found in $level"
    continue
  }
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -to [dict get $gated_inputs $level] -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no $check path into the gated registers of $level"
      continue
    }
    set slack [get_property $path slack]
    dict set figures gated_${check}_$level [format "%.1f" $slack]
    puts [format "Gated registers of %s: worst %s slack %.1f ps at %s (%d inputs)" $level $check $slack \
      [get_full_name [get_property $path endpoint]] [llength [dict get $gated_inputs $level]]]
    if {$slack < 0 && $parasitics ne "none"} {
      fail [format "worst %s slack %.1f ps into gated registers of %s at %s %s" $check $slack $level $corner $mode]
    }
  }
}

# SUMMARY
# Without parasitics the run ends with exit 3, which no make target takes
# as a pass
set summary [open $prefix.summary w]
dict for {check value} $figures {
  puts $summary "${check}_wns_ps $value"
}
puts $summary "parasitics $parasitics"
puts $summary "failures [llength $failures]"
close $summary

if {[llength $failures]} {
  puts "flat_timing $label: [llength $failures] failures"
  exit 1
}
if {$parasitics eq "none"} {
  puts "flat_timing $label: NOT FINAL, no parasitics (setup [dict get $figures setup] ps, hold [dict get $figures hold] ps)"
  exit 3
}
puts "flat_timing $label: passed (setup [dict get $figures setup] ps, hold [dict get $figures hold] ps)"
