package require json

proc give_up {text} {
  puts "ir_spread: ERROR $text"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

# inputs
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set odb_file [readable [setting IR_SPREAD_ODB ""]]
set toml_file [readable [setting IR_SPREAD_TOML $root/signoff/gbx_top.toml]]
set top_report [readable [setting IR_SPREAD_TOP_REPORT $root/build/signoff/gbx_top/report.json]]
set port_report [readable [setting IR_SPREAD_PORT_REPORT $root/build/signoff/gbx_port/report.json]]
set instance_power [readable [setting IR_SPREAD_INSTANCES $root/build/signoff/gbx_top/power/instances.tsv]]
set liberty [readable [setting IR_SPREAD_LIBERTY $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]]
set out [setting IR_SPREAD_OUT $root/build/ir_spread]
set tap_step [setting IR_SPREAD_TAP_STEP 10.0]
# Sources are 0.8 um squares. Against run top-5's sign-off with the
# three-point model, 0.8 um read 43.7 and 53.9 mV where sign-off read 43.4 and
# 53.2 mV, and 1.0 to 1.6 um read up to 2.5 mV lower on VDD.
set bump_size [setting IR_SPREAD_BUMP_SIZE 0.8]
set nets [setting IR_SPREAD_NETS "VDD VSS"]
set supply 0.7
file mkdir $out

# sign-off tables
# Tcl has no TOML reader, so Python's reads the file and the one it includes,
# and hands back the three tables as Tcl lists.
set reader {
import sys, tomllib, pathlib
path = pathlib.Path(sys.argv[1])
main = tomllib.loads(path.read_text())
included = {}
if "include" in main:
    included = tomllib.loads((pathlib.Path(sys.argv[2]) / main["include"]).read_text())
def table(key):
    for document in (main, included):
        node = document
        for part in key.split("."):
            node = node.get(part, {}) if isinstance(node, dict) else {}
        if node:
            return node
    return {}
sources = table("power.sources")
for net in ("VDD", "VSS"):
    print("sources." + net, "{" + " ".join("{%s %r %r}" % tuple(point) for point in sources.get(net, [])) + "}")
print("macro_mw", "{" + " ".join("%s %r" % item for item in table("power.macro_mw").items()) + "}")
print("limit", table("limits").get("ir_drop_pct", "{}"))
}
if {[catch {exec python3 -c $reader $toml_file $root} tables]} {
  give_up "cannot parse $toml_file: $tables"
}
set tables [join [split $tables "\n"] " "]
set limit [dict get $tables limit]
if {![string is double -strict $limit]} {
  give_up "no limits.ir_drop_pct in $toml_file or its include"
}
set limit [setting IR_SPREAD_LIMIT $limit]
set macro_mw [dict get $tables macro_mw]
foreach net_name $nets {
  if {![dict exists $tables sources.$net_name] || [llength [dict get $tables sources.$net_name]] == 0} {
    give_up "no power.sources.$net_name in $toml_file"
  }
}

proc figure {path name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {::json::json2dict $text} report]} {
    give_up "cannot parse $path: $report"
  }
  if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
    give_up "no figures.$name in $path"
  }
  return [dict get $report figures $name]
}
set port_mw [figure $port_report power_mw]
set top_mw [figure $top_report power_mw]
set top_macro_mw [figure $top_report macro_power_mw]

# sign-off power run, per instance
set instance_w [dict create]
set channel [open $instance_power]
gets $channel header
if {[lsearch -exact [split $header \t] total_w] != 5} {
  give_up "$instance_power has no total_w column"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set instance_w [lindex $fields 0] [lindex $fields 5]
}
close $channel

# database and units
if {[catch {read_db $odb_file} message]} {
  give_up "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "gbx_top"} {
  give_up "$odb_file does not hold gbx_top"
}
set dbu [$block getDbUnitsPerMicron]
if {[catch {read_liberty $liberty} message]} {
  give_up "cannot read $liberty: $message"
}
set unit [sta::unit_scale resistance]

# layer resistance
# set_layer_rc takes Liberty units per um, and PSM multiplies by the layer's
# minimum width to get a sheet figure. The extraction figures of M8 and M9
# (0.336 and 0.356 ohm/sq) are replaced by M7's 0.401 ohm/sq, which is what
# the sign-off's solver uses on all three.
source [readable $platform/setRC.tcl]
set sheet_ohm 0.401
foreach name {M7 M8 M9} {
  set width [expr {double([[[ord::get_db_tech] findLayer $name] getWidth]) / $dbu}]
  set_layer_rc -layer $name -resistance [expr {$sheet_ohm / $width / $unit}]
}
if {[info exists ::env(IR_SPREAD_DEBUG)]} {
  set_debug_level PSM resistance 1
}

# loads
# Placed cells would otherwise take activity-based power from the Liberty
# file read for units, on top of the figures set here.
set_power_activity -global -density 0 -duty 0
set copies {}
set macros [dict create]
set cell_w [dict create]
set logic {}
set taps {}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq "gbx_port"} {
    lappend copies $inst
    set watts [expr {$port_mw / 1000.0}]
  } elseif {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      give_up "no power.macro_mw for [$master getName] ($name)"
    }
    if {![dict exists $instance_w $name]} {
      give_up "$name is missing from $instance_power"
    }
    set watts [expr {[dict get $macro_mw [$master getName]] / 1000.0 + [dict get $instance_w $name]}]
  } else {
    if {![$inst isPlaced]} continue
    # the power run names instances without the database's escapes
    set plain [string map {\\ {}} $name]
    if {[dict exists $instance_w $plain]} {
      dict set cell_w $name [dict get $instance_w $plain]
    } elseif {[$master getType] eq "CORE"} {
      lappend logic $inst
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps $inst
    }
    continue
  }
  dict set macros $name 1
  set_pdnsim_inst_power -inst $name -power $watts
  puts [format "ir_spread: %-36s %-16s %7.2f mW" $name [$master getName] [expr {$watts * 1000.0}]]
  set macro_total [expr {$macro_total + $watts * 1000.0}]
}
if {[llength $copies] == 0} {
  give_up "no gbx_port copies in $odb_file"
}
if {abs($macro_total - $top_macro_mw) > 0.1} {
  give_up [format "macro power %.2f mW differs from the sign-off's %.2f mW" $macro_total $top_macro_mw]
}

# top cells
# Cells found in the sign-off power run take their own figure. The rest of the
# sign-off's cell power is shared by area over the placed logic cells that the
# run did not see, and over the tap cells where there are none (a floorplan).
set cells_mw [expr {$top_mw - $top_macro_mw}]
set known [dict size $cell_w]
set known_mw 0.0
dict for {name watts} $cell_w {
  set known_mw [expr {$known_mw + $watts * 1000.0}]
}
set rest_mw [expr {max(0.0, $cells_mw - $known_mw)}]
set kind [expr {[llength $logic] ? "logic" : "tap"}]
set carriers [expr {[llength $logic] ? $logic : $taps}]
set carrier_area 0.0
foreach inst $carriers {
  set carrier_area [expr {$carrier_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
if {$rest_mw > 0.001 && $carrier_area == 0.0} {
  give_up [format "no placed standard cells to carry %.2f mW of the top's cells" $rest_mw]
}
foreach inst $carriers {
  set name [$inst getName]
  set share [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $carrier_area}]
  set own [expr {[dict exists $cell_w $name] ? [dict get $cell_w $name] : 0.0}]
  dict set cell_w $name [expr {$own + $rest_mw / 1000.0 * $share}]
}
set total_mw $macro_total
dict for {name watts} $cell_w {
  set_pdnsim_inst_power -inst $name -power $watts
  set total_mw [expr {$total_mw + $watts * 1000.0}]
}
puts [format "ir_spread: top cells %.2f mW, %.2f mW on %d cells as in the sign-off power run" $cells_mw $known_mw $known]
if {$rest_mw > 0.001} {
  puts [format "ir_spread: top cells %.2f mW by area over %d %s cells" $rest_mw [llength $carriers] $kind]
}
puts [format "ir_spread: %.2f mW in all" $total_mw]

# tap shapes along the copies' pin straps
# The abstract's master is edited in memory only, so every copy gets the same
# taps. PSM ties a macro's sink node to both ends and the centre of each pin
# shape, and a narrow shape every tap step spreads the copy's current along
# its straps as the partition's own grid does.
# A tap step of 0 keeps the abstract's three-point model (as in sign-off).
set master [[ord::get_db] findMaster gbx_port]
set m6 [[ord::get_db_tech] findLayer M6]
set step [expr {round($tap_step * $dbu)}]
set added 0
foreach mterm [$master getMTerms] {
  if {$step <= 0 || [$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    set straps {}
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6 && [$box xMax] - [$box xMin] > 2 * $step} {
        lappend straps $box
      }
    }
    foreach box $straps {
      for {set x [expr {[$box xMin] + $step}]} {$x < [$box xMax] - $step / 2} {incr x $step} {
        odb::dbBox_create $mpin $m6 $x [$box yMin] [expr {$x + [$m6 getWidth]}] [$box yMax]
        incr added
      }
    }
  }
}
if {$step > 0 && $added == 0} {
  give_up "no M6 pin straps on gbx_port to tap"
}
if {$step > 0} {
  puts "ir_spread: $added tap shapes every $tap_step um on the gbx_port pin straps"
} else {
  puts "ir_spread: gbx_port pin straps left untapped"
}

# bump sources
proc top_shapes {net} {
  set top ""
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        set top $layer
        set shapes {}
      }
      if {$layer eq $top} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $top $shapes]
}

set failed 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    give_up "no net $net_name in $odb_file"
  }
  set points [dict get $tables sources.$net_name]
  lassign [top_shapes $net] layer shapes
  if {$layer eq ""} {
    give_up "$net_name has no special wires"
  }
  set rail [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
  set source_file $out/$net_name.src
  set channel [open $source_file w]
  set half [expr {$bump_size / 2.0 * $dbu}]
  set astray {}
  foreach point $points {
    lassign $point layer_name x y
    if {$layer_name ne [$layer getName]} {
      give_up "source $point of $net_name is not on the net's top layer [$layer getName]"
    }
    set touched 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x * $dbu + $half > $x0 && $x * $dbu - $half < $x1 && $y * $dbu + $half > $y0 && $y * $dbu - $half < $y1} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend astray "($x, $y)"
    }
    puts $channel "$x,$y,$bump_size,$rail"
  }
  close $channel
  # A source off the grid would leave its bump out without a word, so the
  # table and the grid must match.
  if {[llength $astray]} {
    give_up "[llength $astray] of [llength $points] $net_name sources touch no [$layer getName] shape of the net, first [join [lrange $astray 0 2] " "]"
  }
  puts "ir_spread: $net_name fed at [llength $points] points of $bump_size um on [$layer getName]"

  # solve
  set_pdnsim_net_voltage -net $net_name -voltage $rail
  set voltage_file $out/$net_name.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file} message]} {
    give_up "analyze_power_grid on $net_name: $message"
  }
  if {![file exists $voltage_file]} {
    give_up "analyze_power_grid wrote no voltages for $net_name"
  }

  # worst node
  set worst -1.0
  set macro_drops {}
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal node_layer x y voltage
    set drop [expr {abs($rail - $voltage)}]
    if {[dict exists $macros $instance]} {
      lappend macro_drops [list $instance $drop]
    }
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $channel
  if {$worst < 0.0} {
    give_up "$voltage_file holds no nodes"
  }
  foreach item [lsort -real -decreasing -index 1 $macro_drops] {
    puts [format "ir_spread: %s %-36s %6.2f mV (%.3f %%)" $net_name [lindex $item 0] \
      [expr {[lindex $item 1] * 1000.0}] [expr {100.0 * [lindex $item 1] / $supply}]]
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent > $limit ? "over the limit" : "within the limit"}]
  puts [format "ir_spread: %s %.2f mV (%.3f %%) at %s, %s of %s %%" \
    $net_name [expr {$worst * 1000.0}] $percent $where $verdict $limit]
  if {$percent > $limit} {
    set failed 1
  }
}

exit $failed
