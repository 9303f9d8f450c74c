# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# The first threshold voltage gives the flops, ties and clock buffers
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set memory_masters {fakeram_256x128 fakeregfile_128x64}
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# CELLS
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set plain_buffer {BUFx2_ASAP7_75t_L A Y}

# Only DFFHQNx1 has a scan twin (SDFHx1), so the larger flops stay out
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* DHL* DLL*
}

# Liberty files of one corner (SS, TT or FF), every threshold voltage
proc liberty_files {corner} {
  global lib_dir vt_tags vt_names
  set files {}
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# SYNTHESIS
# 941 ps less 28 ps uncertainty, 5% derate, clock-to-Q and setup
set abc_delay 700
set abc_load 3.9

# VIEWS
# Slow corner for setup, fast corner for hold; the memories and hardened
# levels bring their own views of each corner
proc read_views {hardened {corners {SS FF}}} {
  global tech_lef cell_lefs lef_dir lib_dir memory_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $memory_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach module $hardened {
    read_lef build/$module/$module.lef
  }
  if {![llength $corners]} {
    return
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    foreach module $hardened {
      read_liberty -corner $corner build/$module/${module}_$corner.lib
    }

    # The memories have a typical view only, which serves both corners
    foreach master $memory_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# Parasitic estimates from the kit's layer values, with clock nets on M5
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros sit on the site grid and on whole row pairs. place_macro puts the
# pins of R0 and mirrored macros on tracks, but takes no R90, which is set
# through the database. An R90 memory has its M4 pins along the bottom edge,
# and an x of 0.216 um past a multiple of 0.432 um puts them on M5 tracks.
proc place_macro_at {inst x y orientation} {
  global site_width row_height
  set y [snap $y [expr {2 * $row_height}]]
  if {$orientation ne "R90"} {
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    return
  }
  set x [expr {[snap [expr {$x - 0.216}] 0.432] + 0.216}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient R90
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# PARTITION ARC DERATES
# A partition's timing view gives each output one arc, its latest arrival
# without derates, and its earliest arrival comes earlier: on rtl-top-4
# lane 1's out_data[240] into the merge read +5.6 ps of hold at FF in the
# top's final report and -8.1 ps flat. flow/abstract.tcl writes beside each
# view the partition's own derated arrivals as multiples of the arc. A level
# that sets arc_derates derates each partition instance's arcs by the
# smallest early and the largest late multiple at SS and FF, but never less
# than the SDC's 0.95 and 1.05, before its timing repairs, so that they
# repair what flat timing reads. Reports and sign-off read the SDC alone.
proc apply_arc_derates {} {
  global arc_derates hardened_modules
  if {![info exists arc_derates] || !$arc_derates} {
    return
  }
  foreach module $hardened_modules {
    set early 0.95
    set late 1.05
    foreach corner {SS FF} {
      set file build/$module/${module}_arc_derates_$corner.txt
      set channel [open $file]
      set first [gets $channel]
      close $channel
      if {![regexp {^derates early ([0-9.]+) late ([0-9.]+)$} $first -> file_early file_late]} {
        error "arc derates: none in $file"
      }
      set early [expr {min($early, $file_early)}]
      set late [expr {max($late, $file_late)}]
    }
    set insts [instances_of $module]
    if {![llength $insts]} {
      error "arc derates: no instance of $module"
    }
    foreach inst $insts {
      set cell [get_cells [$inst getName]]
      set_timing_derate -early -cell_delay $early $cell
      set_timing_derate -late -cell_delay $late $cell
    }
    puts [format "Arc derates of %s: early %.4f, late %.4f on %d instances" $module $early $late [llength $insts]]
  }
}

