set corner $::env(VIEWS_CORNER)
set level $::env(VIEWS_LEVEL)
set output $::env(VIEWS_OUTPUT)
set work $::env(VIEWS_WORK)
file mkdir $output $work

set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set libraries $::env([dict get $library_lists $corner])
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
if { $level eq "gbx_top" } {
  lappend libraries $::env(VIEWS_PORT_ABSTRACT)/gbx_port_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_SOURCE)/6_final.odb

if { $level eq "gbx_top" && $corner eq "slow" } {
  # abstract
  # Every layer that the block uses is blocked over the whole outline, except
  # the M7 reservation bands, which the floorplan drew as M7 obstructions and
  # which the chip routes its fabric buses in. The block's own M7 shapes must
  # all lie outside them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] eq "M7" } {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if { [llength $bands] == 0 } {
    puts "views: no M7 reservation bands in the database"
    exit 1
  }

  proc in_band { low high } {
    foreach band $::bands {
      if { $low < [lindex $band 1] && $high > [lindex $band 0] } {
        return 1
      }
    }
    return 0
  }

  set decoder [odb::dbWireDecoder]
  set m7_half_width [expr { [$m7 getWidth] / 2 }]
  set intruders {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] eq "M7" && [in_band [$box xMin] [$box xMax]] } {
          lappend intruders [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $decoder begin $wire
    set previous {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $odb::dbWireDecoder_PATH } {
        set previous {}
      } elseif { $op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        # The router writes one path for each segment. A branch, as extraction
        # leaves the wires, would need its junction's point, which is not read.
        puts "views: [$net getName] has a branched wire"
        exit 1
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        if { $previous ne {} && [[$decoder getLayer] getName] eq "M7" } {
          set low [expr { min([lindex $previous 0], [lindex $point 0]) - $m7_half_width }]
          set high [expr { max([lindex $previous 0], [lindex $point 0]) + $m7_half_width }]
          if { [in_band $low $high] } {
            lappend intruders [$net getName]
          }
        }
        set previous $point
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA && $previous ne {} } {
        foreach box [[$decoder getTechVia] getBoxes] {
          set layer [$box getTechLayer]
          if { $layer ne "NULL" && [$layer getName] eq "M7"
               && [in_band [expr { [lindex $previous 0] + [$box xMin] }] [expr { [lindex $previous 0] + [$box xMax] }]] } {
            lappend intruders [$net getName]
          }
        }
      } elseif { $op == $odb::dbWireDecoder_RECT && $previous ne {} && [[$decoder getLayer] getName] eq "M7" } {
        # a patch, taken as four wire widths about its point
        if { [in_band [expr { [lindex $previous 0] - 4 * $m7_half_width }] [expr { [lindex $previous 0] + 4 * $m7_half_width }]] } {
          lappend intruders [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] eq "M7" && [in_band [$box xMin] [$box xMax]] } {
          lappend intruders [$bterm getName]
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  if { [llength $intruders] } {
    puts "views: [llength $intruders] nets on M7 in the reservation bands: [lrange $intruders 0 9]"
    exit 1
  }

  write_abstract_lef -bloat_occupied_layers $work/gbx_top_full.lef

  # The writer covers each layer with one rectangle, which ends at the last
  # band on the east, so each is taken out to the outline, and on M7 the
  # rectangles between the bands take its place.
  set spans {}
  set x [$die xMin]
  foreach band $bands {
    if { [lindex $band 0] > $x } {
      lappend spans [list $x [lindex $band 0]]
    }
    set x [expr { max($x, [lindex $band 1]) }]
  }
  if { $x < [$die xMax] } {
    lappend spans [list $x [$die xMax]]
  }
  set height [expr { [$die yMax] / double($dbu) }]

  set source [open $work/gbx_top_full.lef]
  set lines [split [read $source] "\n"]
  close $source
  set lef [open $output/gbx_top.lef w]
  set in_obstruction 0
  set replaced 0
  for { set i 0 } { $i < [llength $lines] } { incr i } {
    set line [lindex $lines $i]
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
    }
    if { $in_obstruction && [regexp {^\s*RECT\s+0 0 \S+ \S+ ;} $line] } {
      puts $lef [format "     RECT  0 0 %.3f %.3f ;" [expr { [$die xMax] / double($dbu) }] $height]
      continue
    }
    if { $in_obstruction && [regexp {^\s*LAYER M7 ;} $line] } {
      puts $lef $line
      foreach span $spans {
        puts $lef [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr { [lindex $span 0] / double($dbu) }] 0.0 \
          [expr { [lindex $span 1] / double($dbu) }] $height]
      }
      incr i
      incr replaced
      continue
    }
    puts $lef $line
  }
  close $lef
  if { $replaced != 1 } {
    puts "views: expected one M7 obstruction in the abstract, found $replaced"
    exit 1
  }
  puts "views: M7 open in [llength $bands] bands, blocked in [llength $spans] spans"
}

# parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction, as in sign-off.
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/${level}_$corner.spef
if { $level ne "gbx_top" } {
  exit
}

# timing constraints of the view
# As for the partition's views, the ports' driving cells are left out,
# because write_timing_model would count them into every arc, and test mode
# and scan enable stay free, so that the view carries the arcs of clk_port,
# clk_fab and tck alike.
set source [open $::env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc_file $work/gbx_top_$corner.sdc
set sdc [open $sdc_file w]
foreach line [split $text "\n"] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    continue
  }
  if { [regexp {^\s*set_case_analysis\s.*(test_mode|test_scan_en)} $line] } {
    continue
  }
  puts $sdc $line
}
close $sdc

set ::clock_tree_built 1
read_spef $output/gbx_top_$corner.spef
read_sdc $sdc_file
read_spef $output/gbx_top_$corner.spef

# derates
# The chip derates the whole block by 5%, as the top derates its copies, so
# the view carries no derate of its own but 5% on the pool macros, which
# then get their 10%.
unset_timing_derate
set_timing_derate -early 0.95 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

report_wns -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name gbx_top_$corner -cell_name gbx_top $output/gbx_top_$corner.lib
