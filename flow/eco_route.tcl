# Detailed route of the ECO stage in a session of its own, so that the
# stage can run it again. The router can stop with DRT-1231 (a pin without
# an access point) on a net that the repair did not touch but whose pins
# sit beside a new or moved cell. The stage then lists that pin in
# PINS_FILE, and this session destroys the wire of its net as well, so that
# the router draws it again from its guide.
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

# ECO_OUT names the database that the round writes, 5_2_eco by default
set eco_out 5_2_eco
if {[info exists ::env(ECO_OUT)]} {
  set eco_out $::env(ECO_OUT)
}
read_views $hardened_modules
read_db $build_dir/${eco_out}_unrouted.odb
set block [ord::get_db_block]

set channel [open $::env(PINS_FILE)]
set pins [split [string trim [read $channel]] "\n"]
close $channel
foreach pin $pins {
  if {$pin eq ""} {
    continue
  }
  # The router prints the database's name, escapes and all
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "ECO route: pin $pin is not in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO route: pin $pin has no net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "ECO route: wire of [$net getName] destroyed for $pin"
  }
}

if {![info exists route_end_iter]} {
  set route_end_iter 64
}
# Clock nets from M4 unless the level names another bottom layer
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M4
}
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt \
  -droute_end_iter $route_end_iter -drc_report_iter_step 5 -verbose 1
global_connect

# DETOURS
# Reported, not judged: the signal nets whose routed wire is longer than
# three times their pins' half-perimeter plus 50 um, and over 100 um. On
# rtl-top-4 the detailed route had none and the ECO rounds' reroutes
# through the overflowed spine left 72 and then 89, up to 608 um long.
# The router's report gives each net's routed length; nets without a
# detailed route (supplies) are left out of it.
set lengths_file $build_dir/reports/${eco_out}_wire_lengths.csv
suppress_message GRT 239
suppress_message GRT 240
report_wire_length -net [get_nets *] -detailed_route -file $lengths_file
set dbu [$block getDbUnitsPerMicron]
set detours {}
set measured 0
set channel [open $lengths_file]
foreach line [split [read $channel] \n] {
  if {![regexp {^drt:\s+(\S+)\s+([0-9.eE+-]+)\s+\d+} $line -> name length]} {
    continue
  }
  incr measured
  if {$length <= 100.0} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: net $name of the length report is not in the database"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$length > 3.0 * $span + 50.0} {
    lappend detours [list $name $length $span]
  }
}
close $channel
if {!$measured} {
  error "ECO route: no routed length in $lengths_file"
}
set channel [open $build_dir/reports/${eco_out}_detours.txt w]
puts $channel "# net, routed length and pins' half-perimeter in um"
foreach detour [lsort -real -decreasing -index 1 $detours] {
  puts $channel [format "%s %.1f %.1f" {*}$detour]
}
close $channel
puts "Detoured nets (wire over 3 x span + 50 um and 100 um): [llength $detours] of $measured routed"

write_db $build_dir/$eco_out.odb
