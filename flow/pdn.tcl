set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)

read_views $hardened_modules {}
read_db $build_dir/2_1_floorplan.odb

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. Both strap layers also cross the
# memories, whose supply pins lie on M4. The M6 pitch of 5.4 um makes each
# net cross every turned memory (8.36 um high) at least once.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$pdn_top_layer eq "M7"} {
  # V6 vias at the default pitch break the cut spacing rule
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MEMORY GRIDS
# Upright memories have horizontal M4 supply pins, which the core's M5
# straps cross. On turned ones the pins run upright and meet the M6 straps.
set present {}
foreach master $memory_masters {
  if {[llength [instances_of $master]]} {
    lappend present $master
  }
}
if {[llength $present]} {
  define_pdn_grid -name memories -macro -cells $present -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid memories -layers {M4 M5}

  define_pdn_grid -name turned_memories -macro -cells $present -voltage_domains CORE \
    -orient {R90 R270 MXR90 MYR90} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid turned_memories -layers {M4 M6}
}

# HARDENED LEVELS
# Their M6 supply pins are joined from the top's M7 straps. A level may
# give a block denser M7 straps over it, at a pitch that divides the core
# grid's 10.8 um and in step with it, so that every core strap over the
# block is one of the block's.
foreach module $hardened_modules {
  define_pdn_grid -name $module -macro -cells $module -voltage_domains CORE
  if {[info exists block_strap_pitch] && [dict exists $block_strap_pitch $module]} {
    # The block grid's straps start 24 nm east of the core grid's at the
    # same offset
    add_pdn_stripe -grid $module -layer M7 -width 0.544 -spacing 0.096 \
      -pitch [dict get $block_strap_pitch $module] -offset 1.976
  }
  add_pdn_connect -grid $module -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# BLOCK STRAPS AS PINS
# pdngen makes pins only of the core grid's straps, and those stop at the
# edge of a block grid with straps of its own. The block's straps join the
# supply pins, or the block is fed from the channels alone: the aligner
# dropped by 39.8% so on route-top-2.
if {[info exists block_strap_pitch]} {
  set block [ord::get_db_block]
  foreach module [dict keys $block_strap_pitch] {
    foreach inst [instances_of $module] {
      set outline [$inst getBBox]
      foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
        set added 0
        foreach wire [$net getSWires] {
          foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pdn_top_layer} {
              continue
            }
            if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
                [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
              odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
              incr added
            }
          }
        }
        if {!$added} {
          error "no $pdn_top_layer straps of $net_name over [$inst getName]"
        }
        puts "[$inst getName]: $added $net_name straps added to the supply pins"
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_2_pdn.odb
