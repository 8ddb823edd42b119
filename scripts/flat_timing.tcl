# flat timing of gbx_top with its four copies, one mode and one corner per
# session: sta -exit scripts/flat_timing.tcl, with the inputs in the
# environment

proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc must_exist { path } {
  if { ![file exists $path] } {
    puts "flat_timing: $path is missing"
    exit 1
  }
  return $path
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set report_dir [input FLAT_REPORTS]
set platform [input PLATFORM_DIR]
set copies {u_port0 u_port1 u_port2 u_port3}
file mkdir $report_dir

# libraries of the corner
set corner_tags {slow SS fast FF}
set tag [dict get $corner_tags $corner]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeregfile_128x64 fakeram7_256x256 fakeram7_256x32} {
  read_liberty [must_exist $platform/lib/NLDM/$macro.lib]
}

# both levels' final netlists, each copy with its own parasitics
read_verilog [must_exist [input FLAT_PORT_NETLIST]]
read_verilog [must_exist [input FLAT_TOP_NETLIST]]
link_design gbx_top
read_spef [must_exist [input FLAT_TOP_SPEF]]
foreach copy $copies {
  read_spef -path $copy [must_exist [input FLAT_PORT_SPEF]]
}

# the top's constraints of the mode
set ::clock_tree_built 1
read_sdc [must_exist constraints/gbx_top/$mode.sdc]

# The partition's own exceptions hold inside each copy. Its ports become the
# copy's pins, and its cells and pins take the copy's path.
proc in_copy { copy text } {
  set result ""
  while { [regexp -indices {\[get_(cells|pins|ports) +(\{[^\}]*\}|[^\]\s]+)\]} $text match] } {
    lassign $match first last
    regexp {\[get_(cells|pins|ports) +(\{[^\}]*\}|[^\]\s]+)\]} [string range $text $first $last] -> kind patterns
    set names {}
    foreach pattern [string trim $patterns "{}"] {
      lappend names $copy/$pattern
    }
    if { $kind eq "ports" } {
      set kind pins
    }
    append result [string range $text 0 [expr { $first - 1 }]] "\[get_$kind {$names}\]"
    set text [string range $text [expr { $last + 1 }] end]
  }
  return $result$text
}

set source [open [must_exist constraints/gbx_port/$mode.sdc]]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set exceptions 0
foreach line [split $text "\n"] {
  if { ![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line] } {
    continue
  }
  # a port of the partition is a hierarchical pin here, which can be passed
  # through but can't start or end a path
  regsub -all {\-(from|to)(\s+\[get_ports\s)} $line {-through\2} line
  foreach copy $copies {
    eval [in_copy $copy $line]
    incr exceptions
  }
}
puts "flat_timing: $exceptions partition exceptions applied in the copies"

# The top's constraints end the scan links at the copies' scan inputs, which
# the copies' views make endpoints; here those pins are hierarchical, so in
# the modes that bound the links (func, mbist) the same bound passes through
# them.
if { $mode in {func mbist} } {
  set scan_inputs [get_pins u_port*/test_scan_in*]
  set_max_delay -ignore_clock_latency 10000 -through $scan_inputs
  set_false_path -hold -through $scan_inputs
  puts "flat_timing: the copies' [llength $scan_inputs] scan inputs bounded as links"
}

# timing
set_propagated_clock [all_clocks]
set prefix $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $prefix.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]

set summary [open $prefix.summary w]
set line "flat_timing $mode $corner: setup WNS [format %.1f $setup] ps, TNS [format %.1f $setup_total] ps, hold WNS [format %.1f $hold] ps"
puts $line
puts $summary $line
close $summary

# Insertion delay and skew at the port registers across the levels (func
# only): each copy's registers behind its ports, and the top's registers
# that face the copies. Each group's mean must lie within 30 ps of the
# copies' mean, the bound the kit's sign-off sets on port registers within
# one level.
proc clock_pin_of { data_pin } {
  set cell [get_cells -of_objects $data_pin]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      return $pin
    }
  }
  return ""
}

proc arrival_figures { clock_pins } {
  set values {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      lappend values $arrival
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  set values [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] $mean [lindex $values 0] [lindex $values end]]
}

set skew_failed 0
if { $mode eq "func" } {
  set groups {}
  set copy_means {}
  foreach copy $copies {
    set inputs [get_pins -filter "direction == input" [list $copy/fab_* $copy/lane_* $copy/pool_*]]
    set outputs [get_pins -filter "direction == output" [list $copy/fab_* $copy/lane_* $copy/pool_*]]
    set inside {}
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      set clock_pin [clock_pin_of $pin]
      if { $clock_pin ne "" } {
        lappend inside $clock_pin
      }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      if { [get_property $pin is_clock] } {
        lappend inside $pin
      }
    }
    set figures [arrival_figures [lsort -unique $inside]]
    if { $figures eq "" } {
      puts "flat_timing: no port registers found in $copy"
      exit 1
    }
    dict set groups "$copy port registers" $figures
    lappend copy_means [lindex $figures 1]
  }
  set top_pins {}
  foreach copy $copies {
    foreach pin [get_fanin -to [get_pins -filter "direction == input" $copy/pool_*] -flat -startpoints_only] {
      if { [get_property $pin is_clock] } {
        lappend top_pins $pin
      }
    }
    foreach pin [get_fanout -from [get_pins -filter "direction == output" $copy/pool_*] -flat -endpoints_only] {
      set clock_pin [clock_pin_of $pin]
      if { $clock_pin ne "" } {
        lappend top_pins $clock_pin
      }
    }
  }
  set top_figures [arrival_figures [lsort -unique $top_pins]]
  if { $top_figures eq "" } {
    puts "flat_timing: no top registers face the copies' pool ports"
    exit 1
  }
  dict set groups "top registers at the pool ports" $top_figures
  set reference [expr { [tcl::mathop::+ {*}$copy_means] / [llength $copy_means] }]
  set summary [open $prefix.clocks w]
  dict for {group figures} $groups {
    lassign $figures count mean low high
    set off [expr { $mean - $reference }]
    set line "flat_timing clocks $corner: $group: $count, mean [format %.1f $mean] ps (min [format %.1f $low], max [format %.1f $high]), [format %+.1f $off] ps from the copies' mean"
    puts $line
    puts $summary $line
    if { abs($off) > 30.0 } {
      set skew_failed 1
    }
  }
  close $summary
}

if { $setup < 0 || $hold < 0 || $skew_failed } {
  exit 1
}
