set level $::env(LEVEL)
set database $::env(DATABASE)
set out $::env(OUT)
source flow/kit.tcl
source flow/$level.tcl

proc stop {message} {
  puts "outlines: $message"
  exit 1
}

# READ
if {![file exists $database]} {
  stop "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# OUTLINES
# Same table as the one congestion_map.tcl writes beside its gcells
set outlines [list [list die $level [$block getDieArea]] [list core $level [$block getCoreArea]]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] in $hardened_modules ? "block" : "macro"}]
    lappend outlines [list $kind [$inst getName] [$inst getBBox]]
  }
}

file mkdir [file dirname $out]
set shapes [open $out w]
puts $shapes "kind,x0,y0,x1,y1,name"
foreach outline $outlines {
  lassign $outline kind name box
  puts $shapes [join [list $kind [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $name] ,]
}
close $shapes
puts [format "Wrote %s with %d outlines" $out [llength $outlines]]
