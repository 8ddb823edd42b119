# CLOCK_ODB=... CLOCK_MODE=capture CLOCK_CORNER=SS openroad -exit -threads 4 flow/gbx_top/clock_measure.tcl
# Wires come from CLOCK_SPEF, an extraction (CLOCK_EXTRACT=1), a global route
# (CLOCK_GLOBAL_ROUTE=1, kept with CLOCK_WRITE_SPEF) or else placement.

proc input { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "clock_measure: $name is not set"
  exit 1
}

proc figure { args } {
  puts "clock_measure [join $args { }]"
  flush stdout
}

set root [file normalize [file dirname [info script]]/../..]
set platform [input PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set mode [input CLOCK_MODE]
set corner [input CLOCK_CORNER]
set views [input PORT_ABSTRACT $root/build/gbx_port/abstract]

# one corner's libraries
set port_view [dict get {SS slow TT typical FF fast} $corner]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $views/gbx_port_$port_view.lib
read_db [input CLOCK_ODB]

# parasitics
source $platform/setRC.tcl
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
} elseif { [input CLOCK_EXTRACT 0] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # the extraction is read back from its SPEF, as the flow's final report does
  set extracted [file join [pwd] clock_measure_[pid].spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
} elseif { [input CLOCK_GLOBAL_ROUTE 0] } {
  source $root/flow/common/grt_pre.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  global_route -congestion_iterations 10 -allow_congestion
  if { [info exists ::env(CLOCK_WRITE_SPEF)] } {
    estimate_parasitics -global_routing -spef_file $::env(CLOCK_WRITE_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
cd $root
read_sdc constraints/gbx_top/$mode.sdc
set_propagated_clock [all_clocks]

# register arrivals as sign-off reads them, macros left out
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

# registers at ports: those that capture from an input, and those that
# launch to an output, on paths that no delay bound covers. In shift the
# search from the inputs did not end within 70 minutes, so there the
# registers are traced through the netlist alone, false paths included,
# which judges more registers than sign-off does.
set at_ports {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs $port
}
if { $mode eq "shift" } {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    catch {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        dict set at_ports [get_full_name $clock_pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set at_ports [get_full_name $pin] 1
  }
} else {
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if { ![$end is_path_delay] && [$end is_check] } {
      dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if { [$end is_output_delay] && ![$end is_path_delay] } {
      lappend outputs [$end pin]
    }
  }
  # only register clock pins among these are judged below
  if { [llength $outputs] > 0 } {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set at_ports [get_full_name $pin] 1
    }
  }
}

# port-register skew of each clock
set scale 1e12
dict for {clock pins} $latencies {
  set total 0.0
  set count 0
  dict for {pin corners} $pins {
    set total [expr { $total + [lindex $corners 1] }]
    incr count
  }
  set mean [expr { $total / $count }]
  set worst 0.0
  set worst_pin ""
  set over 0
  set ports 0
  set bar [expr { max(0.05 * [get_property [get_clocks $clock] period], 30.0) }]
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if { ![dict exists $at_ports $name] } {
      continue
    }
    incr ports
    set off [expr { abs([lindex $corners 1] - $mean) * $scale }]
    if { $off > $bar } {
      incr over
    }
    if { $off > $worst } {
      set worst $off
      set worst_pin "$name at [format %.1f [expr { [lindex $corners 1] * $scale }]]"
    }
  }
  figure $mode $corner port_skew $clock [format %.1f $worst] bar [format %.1f $bar] mean [format %.1f [expr { $mean * $scale }]] \
    over $over of $ports registers $count worst $worst_pin
}

# worst hold, apart from removal, and worst setup
set worst ""
set misses 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [[$end path] pin]]
  if { [regexp {/(RESETN|SETN)$} $pin] } {
    continue
  }
  incr misses
  if { $worst eq "" } {
    set worst "[format %.1f [sta::time_sta_ui [$end slack]]] $pin"
  }
}
if { $worst eq "" } {
  set end [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set worst "[format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [[$end path] pin]]"
}
figure $mode $corner hold_wns {*}$worst misses $misses
figure $mode $corner setup_wns [format %.1f [worst_slack -max]]

# clock pin slew
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [string match u_port* $name] || [string match u_pool.u_pool_ram* $name] } {
    continue
  }
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  incr count
  if { $slew > 60.0 } {
    incr over
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
}
figure $mode $corner clock_slew [format %.1f $worst] $worst_pin over_60 $over of $count

# the copies' clock pins and the top's register roots
foreach clock_pin {clk_port tck} {
  set arrivals {}
  foreach copy {u_port0 u_port1 u_port2 u_port3} {
    set arrival [get_property [get_pins $copy/$clock_pin] arrival_max_rise]
    lappend arrivals [format %.1f [expr { $arrival eq "" ? -1 : $arrival }]]
  }
  figure $mode $corner copies $clock_pin {*}$arrivals
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [string match u_port* $name] || [string match u_pool.u_pool_ram* $name] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $arrival
  }
}
dict for {clock values} $arrivals {
  figure $mode $corner registers $clock [llength $values] mean [format %.1f [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]] \
    min [format %.1f [tcl::mathfunc::min {*}$values]] max [format %.1f [tcl::mathfunc::max {*}$values]]
}

