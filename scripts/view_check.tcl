# VIEW CHECK
# The top times a partition through its timing view, whose input pins carry
# setup and hold constraints against the clock pin. This check times the
# partition's own final database at one corner, with its SDC, its extracted
# wires and its derates, and derives the same constraints: each data input
# gets an input delay of 0 against the clock, the uncertainty is set to 0,
# and for each edge at the pin the setup constraint is the period less the
# worst setup slack through it, the hold constraint the negated worst hold
# slack. A constraint that is a table over the input transition is derived
# at each of its index points, a scalar one at 0 ps. A view whose
# constraint is smaller than the derived one by more than TOLERANCE_PS lets
# the top pass paths that the partition's own timing fails, and the check
# fails.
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

# Constraints of the view: pin -> type/edge -> {transition value ...}
proc read_view_constraints {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found [dict create]
  set templates [dict create]
  set template ""
  set pin ""
  set type ""
  set edge ""
  set index ""
  foreach line [split $text \n] {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {variable_1\s*:\s*(\w+)} $line -> variable]} {
      dict set templates $template variable $variable
    } elseif {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> values]} {
      dict set templates $template index [split [string map {" " ""} $values] ,]
      set template ""
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> value]} {
      set type $value
    } elseif {$type in {setup_rising hold_rising} && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> value table]} {
      set edge $value
      if {$table eq "scalar"} {
        set index 0
      } elseif {[dict exists $templates $table variable] && [dict get $templates $table variable] eq "constrained_pin_transition"} {
        set index [dict get $templates $table index]
      } else {
        error "view_check: constraint of $pin ($type, $edge) uses table $table, which is not over the input transition"
      }
    } elseif {$edge ne "" && [regexp {index_1\("([^"]*)"\)} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$edge ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {[llength $values] != [llength $index]} {
        error "view_check: constraint of $pin ($type, $edge) has [llength $values] values for [llength $index] index points"
      }
      set points {}
      foreach transition $index value $values {
        if {![string is double -strict $transition] || ![string is double -strict $value]} {
          error "view_check: constraint of $pin ($type, $edge) is unreadable: $line"
        }
        lappend points $transition $value
      }
      dict set found $pin "$type/$edge" $points
      set edge ""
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
puts $report "pin check edge transition view derived view-derived"
set transitions {}
dict for {pin checks} $expected {
  dict for {key points} $checks {
    lappend transitions {*}[dict keys $points]
  }
}
set transitions [lsort -real -unique $transitions]
foreach transition $transitions {
  set_input_transition $transition $ports
  foreach pin $pins port $ports {
    foreach edge {rise fall} {
      foreach {type property sign offset} [list setup_rising slack_max_$edge -1 $period hold_rising slack_min_$edge -1 0] {
        set key "$type/$edge"
        if {![dict exists $expected $pin $key]} {
          continue
        }
        set points [dict get $expected $pin $key]
        if {![dict exists $points $transition]} {
          continue
        }
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          error "view_check: no $property through $pin"
        }
        set derived [expr {$offset + $sign * $slack}]
        set value [dict get $points $transition]
        set difference [expr {$value - $derived}]
        puts $report [format "%s %s %s %s %.2f %.2f %.2f" $pin $type $edge $transition $value $derived $difference]
        incr count
        if {$difference < -$tolerance} {
          incr over
        }
        if {$difference < $worst} {
          set worst $difference
          set worst_item "$pin $type $edge at $transition ps (view [format %.2f $value], derived [format %.2f $derived])"
        }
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
