yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl

# LIBRARIES
foreach file [liberty_files SS] {
  read_liberty -lib $file
}
foreach master $memory_masters {
  read_liberty -lib $lib_dir/$master.lib
}

# ABC reads no compressed Liberty, so the mapping views are unpacked here
file mkdir $build_dir/lib
set map_libs {}
foreach file [liberty_files SS] {
  if {![string match *_[dict get $vt_names [lindex $vt_tags 0]]_* [file tail $file]]} {
    continue
  }
  set target $build_dir/lib/[file rootname [file tail $file]]
  if {[file extension $file] eq ".gz"} {
    exec zcat $file > $target
  } else {
    file copy -force $file $target
  }
  lappend map_libs $target
}

# READ
set rtl_files [glob rtl/*.sv]
foreach dir $::env(RTL_DIRS) {
  lappend rtl_files {*}[lsort [glob $dir/*.sv]]
}

# Hardened levels are read for their ports only
set blackbox_args {}
foreach module $hardened_modules {
  lappend blackbox_args --blackboxed-module $module
}
# The level is flattened as it is read, except for the hardened levels
read_slang --top $top_module {*}$blackbox_args {*}$rtl_files
hierarchy -check -top $top_module

# A generate loop's variable in a hardened level comes through as a
# parameter of its instances, which no netlist reader downstream takes
foreach module $hardened_modules {
  tee -q -o $build_dir/blackbox_cells.txt dump t:$module
  set channel [open $build_dir/blackbox_cells.txt]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# GENERIC SYNTHESIS
# No adder map and no ABC pass inside synth, so the delay-driven ABC
# run below sees every adder as plain gates and restructures it
synth -top $top_module -noabc
opt_clean -purge

# Flops are named after their registers so that constraints can find them
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $map_libs {
  lappend liberty_args -liberty $file
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# LOGIC
set constraints_file $build_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell [lindex $plain_buffer 0]"
puts $channel "set_load $abc_load"
close $channel

abc -D $abc_delay -constr $constraints_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND ASSIGNMENTS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
opt_clean -purge
insbuf -buf {*}$plain_buffer
check

# OUTPUT
tee -o $build_dir/1_synth_stat.txt stat -top $top_module {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
