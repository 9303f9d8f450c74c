# Mean and spread of the clock arrival at SS of each register group of a
# level: free registers, each clock gate's registers, the port registers of
# each interface prefix, and each block's registers (its clock pin plus the
# latency its view states). Reads ODB and SPEF given in the environment.
set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
source flow/clock_gates.tcl
source flow/block_clocks.tcl
set_thread_count $::env(THREADS)

read_views $hardened_modules SS
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

proc stats {values} {
  set n [llength $values]
  if {!$n} { return [list 0 0 0 0] }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($n)}]
  return [list $n $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Port at the root of a clock net, through buffers, inverters and gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  set arrival [expr {[clock_arrival $inst]}]
  set clock [clock_port $net]
  if {$clock eq ""} { continue }
  set gate [gate_above $net]
  set name [$inst getName]
  if {$gate eq ""} {
    dict lappend groups "$clock free" $arrival
  } else {
    dict lappend groups "$clock gate [$gate getName]" $arrival
  }
  foreach prefix {ing_ egr_ spl_ ring_ lane_in_ aligner_in_} {
    if {[string match "${prefix}*_reg" $name]} {
      dict lappend groups "$clock port $prefix" $arrival
    }
  }
}
foreach master $hardened_modules {
  set latency [block_latency $master SS]
  foreach inst [instances_of $master] {
    set pin [get_pins [$inst getName]/core_clk]
    dict lappend groups "core_clk block [$inst getName]" [expr {[get_property $pin arrival_max_rise] + $latency}]
  }
}
puts [format "%-48s %6s %8s %8s %8s" group count mean min max]
foreach key [lsort [dict keys $groups]] {
  lassign [stats [dict get $groups $key]] n mean low high
  puts [format "%-48s %6d %8.1f %8.1f %8.1f" $key $n $mean $low $high]
}

# Earliest and latest registers of one group, with their leaf buffer
if {[info exists ::env(DUMP)]} {
  set rows {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_port $net] ne "core_clk" || [gate_above $net] ne ""} { continue }
    set driver [net_driver $net]
    set chain {}
    set walk $net
    for {set i 0} {$i < 12 && $walk ne "NULL"} {incr i} {
      set d [net_driver $walk]
      if {$d eq ""} { break }
      lappend chain [$d getName]
      set input [$d findITerm A]
      if {$input eq "NULL"} { break }
      set walk [$input getNet]
    }
    lassign [$inst getLocation] x y
    lappend rows [list [clock_arrival $inst] [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $chain] [lrange $chain 0 5]]
  }
  set rows [lsort -real -index 0 $rows]
  foreach row [concat [lrange $rows 0 14] [lrange $rows end-14 end]] {
    puts [format "%7.1f %-40s %7.1f %7.1f depth %d %s" {*}$row]
  }
}
