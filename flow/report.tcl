set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_views $hardened_modules
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Warnings while the SDC is read mean a name that matches nothing
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
read_sdc constraints/$level.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set_wire_parasitics
estimate_parasitics -placement

file mkdir $build_dir/reports
set prefix $build_dir/reports/${stage}_$mode
set failures {}

set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]
if {$unmatched} {
  lappend failures "$unmatched SDC names match nothing"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set channel [open $prefix.unconstrained w]
puts -nonewline $channel $unconstrained
close $channel
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints, see $prefix.unconstrained"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies unconnected supply pins"
}

# LEGALITY
if {[catch {check_placement} message]} {
  lappend failures "illegal placement: $message"
}

# TIMING
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $prefix.paths
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 > $prefix.endpoints
report_checks -path_delay min -group_path_count 3 -digits 1 > $prefix.hold_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical

# GATED REGISTERS
# Registers behind a clock gate get figures of their own, so that shift
# timing shows them apart from the free ones
source flow/clock_gates.tcl
set gated_pins {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set gate [gate_above [$clock getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  foreach name {D SI} {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend gated_pins [sta::find_pin "[$inst getName]/$name"]
    }
  }
}
set gated_figures {}
if {[llength $gated_pins]} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -to $gated_pins -path_delay $side -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      lappend failures "no $check path into the [llength $gated_pins] inputs of gated registers"
      continue
    }
    lappend gated_figures [format "gated_%s_wns_ps %.1f" $check [get_property $path slack]]
    lappend gated_figures "gated_${check}_endpoint [get_full_name [get_property $path endpoint]]"
  }
}

# CELLS AND AREA
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0
set macro_area 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
if {$slvt > 0.25 * $cells} {
  lappend failures "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all, above 25%"
}

set channel [open $prefix.summary w]
puts $channel [format "setup_wns_ps %.1f" $setup_wns]
puts $channel [format "setup_tns_ps %.1f" $setup_tns]
puts $channel [format "hold_wns_ps %.1f" $hold_wns]
puts $channel "gated_register_inputs [llength $gated_pins]"
foreach line $gated_figures {
  puts $channel $line
}
puts $channel "cells $cells"
puts $channel "cells_by_vt $counts"
puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel "failures [llength $failures]"
foreach failure $failures {
  puts $channel "failure $failure"
}
close $channel
puts [read [open $prefix.summary]]

# PICTURE
if {$mode eq "func" && $stage eq "3_place"} {
  set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
  if {[catch {save_image -resolution 0.25 {*}$hidden $build_dir/$level.png} message]} {
    puts "No picture: $message"
  }
}

if {[llength $failures] && [info exists ::env(STRICT)]} {
  puts stderr "Checks failed:\n[join $failures \n]"
  exit 1
}
