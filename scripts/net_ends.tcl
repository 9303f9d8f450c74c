# Groups the nets named in a file by the cells and pins they join, with
# indices and generated numbers masked. LEVEL, DB (a database) and NETS (a
# file of net names, one a line) are given in the environment.
set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level.tcl
read_views $hardened_modules {}
read_db $::env(DB)
set block [ord::get_db_block]

set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] \n]
close $channel

set kinds {}
set missing 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port [$bterm getName]"
  }
  set key [join [lsort -unique [lmap end $ends {regsub -all {\[[0-9]+\]|_[0-9]+_|[0-9]+} $end {#}}]] " "]
  dict incr kinds $key
}
foreach key [lsort -command {apply {{a b} {upvar kinds kinds; expr {[dict get $kinds $b] - [dict get $kinds $a]}}}} [dict keys $kinds]] {
  puts [format "%5d  %s" [dict get $kinds $key] $key]
}
puts "nets: [llength $names], not found: $missing"
if {$missing} {
  exit 1
}
