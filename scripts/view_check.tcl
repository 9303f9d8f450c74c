# VIEW CHECK
# The top times a partition through its timing view, whose input pins carry
# setup and hold constraints against the clock pin. This check times the
# partition's own final database at one corner, with its SDC, its extracted
# wires and its derates, and derives the same constraints: each data input
# gets an input delay of 0 against the clock, the uncertainty is set to 0,
# and for each edge at the pin the setup constraint is the period less the
# worst setup slack through it, the hold constraint the negated worst hold
# slack. The input transition is the view's own (no driving cell, as
# flow/abstract.tcl writes it). A view whose constraint is smaller than the
# derived one by more than TOLERANCE_PS lets the top pass paths that the
# partition's own timing fails, and the check fails.
#
# Environment: LEVEL, BUILD_DIR, CORNER, VIEW (the Liberty file to check),
# TOLERANCE_PS. Exit status 0 passes, 1 fails; any error exits non-zero.
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set view $::env(VIEW)
set tolerance $::env(TOLERANCE_PS)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count 2

# Constraint values of the view: pin -> {setup_rise setup_fall hold_rise hold_fall}
proc read_view_constraints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [dict create]
  set pin ""
  set type ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> value]} {
      set type $value
    } elseif {[regexp {(rise|fall)_constraint} $line -> value]} {
      set edge $value
    } elseif {[regexp {values\("\s*([-\d.]+)\s*"\)} $line -> value] && $type in {setup_rising hold_rising} && $edge ne ""} {
      dict set found $pin "$type/$edge" $value
      set edge ""
    } elseif {[regexp {values\(} $line] && $type in {setup_rising hold_rising} && $edge ne ""} {
      error "view_check: constraint of $pin ($type, $edge) is not a scalar: $line"
    }
  }
  return $found
}

set expected [read_view_constraints $view]
if {![dict size $expected]} {
  error "view_check: no setup or hold constraint in $view"
}

read_views {} $corner
read_db $build_dir/6_final.odb
set ::env(TIMING_MODEL) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_clock_uncertainty 0 [all_clocks]
set pins [dict keys $expected]
set ports {}
foreach pin $pins {
  set port [get_ports -quiet $pin]
  if {$port eq ""} {
    error "view_check: the view's pin $pin is no port of $level"
  }
  lappend ports $port
}
set_input_delay 0 -clock $clock $ports

set worst 0.0
set worst_item ""
set count 0
set over 0
set report [open $build_dir/view_check_$corner.txt w]
puts $report "pin check edge view derived view-derived"
foreach pin $pins port $ports {
  foreach edge {rise fall} {
    foreach {type property sign offset} [list setup_rising slack_max_$edge -1 $period hold_rising slack_min_$edge -1 0] {
      set key "$type/$edge"
      if {![dict exists $expected $pin $key]} {
        continue
      }
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "view_check: no $property through $pin"
      }
      set derived [expr {$offset + $sign * $slack}]
      set value [dict get $expected $pin $key]
      set difference [expr {$value - $derived}]
      puts $report [format "%s %s %s %.2f %.2f %.2f" $pin $type $edge $value $derived $difference]
      incr count
      if {$difference < -$tolerance} {
        incr over
      }
      if {$difference < $worst} {
        set worst $difference
        set worst_item "$pin $type $edge (view [format %.2f $value], derived [format %.2f $derived])"
      }
    }
  }
}
close $report
puts [format "view_check %s %s: %d constraints compared, %d smaller than derived by more than %.1f ps, worst %.2f ps: %s" \
  $level $corner $count $over $tolerance $worst $worst_item]
if {$over} {
  puts "view_check: FAIL"
  exit 1
}
puts "view_check: passed"
