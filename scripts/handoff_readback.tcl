proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "handoff_readback: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc must_exist { path } {
  if { ![file exists $path] } {
    puts "handoff_readback: $path is missing"
    exit 1
  }
  return $path
}

set handoff [input HANDOFF]
set mode [input HANDOFF_MODE]
set corner [input HANDOFF_CORNER]
set report [must_exist [input HANDOFF_SIGNOFF]/report.json]
set tolerance [input HANDOFF_TOLERANCE]
set platform [input PLATFORM_DIR]
set tag [dict get {slow SS typical TT fast FF} $corner]
set label "handoff_readback $mode $corner"

# sign-off's figures, and the layout and constraints it judged
set source [open $report]
set text [read $source]
close $source
foreach {side key} {setup setup_slack hold hold_slack} {
  if { ![regexp "\"${key}_${mode}_${tag}_ns\": (\[-0-9.e+\]+)" $text -> value] } {
    puts "$label: sign-off has no $key for $mode at $tag in $report"
    exit 1
  }
  set signoff($side) [expr { $value * 1000.0 }]
}

proc digest { path } {
  lindex [exec sha256sum $path] 0
}

set judged {}
foreach {name pattern} [list layout {[^"]*gbx_top/results/6_final\.odb} constraints "constraints/gbx_top/$mode\\.sdc"] {
  if { ![regexp "\"($pattern)\": \"(\[0-9a-f\]+)\"" $text -> path hash] } {
    puts "$label: $report names no $name"
    exit 1
  }
  dict set judged $name $hash
}
set layout_matches [expr { [digest [must_exist $handoff/gbx_top.odb]] eq [dict get $judged layout] }]
set constraints_match [expr { [digest [must_exist $handoff/gbx_top_$mode.sdc]] eq [dict get $judged constraints] }]

# technology and abstracts
read_lef [must_exist $platform/lef/asap7_tech_1x_201209.lef]
foreach threshold {R L SL} {
  read_lef [must_exist $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef]
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
  read_lef [must_exist $platform/lef/$macro.lef]
}
read_lef [must_exist $handoff/gbx_port.lef]
read_lef [must_exist $handoff/gbx_top.lef]

# libraries of the corner
# Where sign-off timed a kit library from its own copy, the copy is read.
# Sign-off's copies of the sequential libraries drop the condition on the
# clock gates' clock arcs, without which OpenSTA passes no edge through a
# gate whose SE is held at 1, and the registers behind the gates then leave
# the mean clock arrival in shift and capture (8 ps on run top-11).
set signoff_dir [file dirname $report]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]] {
  set copy $signoff_dir/liberty[file normalize $library]
  if { [file extension $copy] eq ".gz" } {
    set copy [file rootname $copy]
  }
  if { [file exists $copy] } {
    set library $copy
  }
  read_liberty $library
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty [must_exist $platform/lib/NLDM/$macro.lib]
}
read_liberty [must_exist $handoff/gbx_port_$corner.lib]

read_verilog [must_exist $handoff/gbx_top.v]
link_design gbx_top

# The top's LEF and Liberty must show exactly the netlist's ports.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
set lef_pins {}
set supplies {}
set master [[ord::get_db] findMaster gbx_top]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]

# The timing model lists each bus beside its bits, and the supplies as
# plain inputs.
read_liberty [must_exist $handoff/gbx_top_$corner.lib]
set liberty_pins {}
foreach pin [get_lib_pins gbx_top_$corner/gbx_top/*] {
  set name [lindex [split [get_full_name $pin] /] end]
  if { ![$pin is_bus] && $name ni $supplies } {
    lappend liberty_pins $name
  }
}
set liberty_pins [lsort $liberty_pins]
set views_match [expr { $lef_pins eq $ports && $liberty_pins eq $ports }]
puts "$label: [llength $ports] ports in the netlist, [llength $lef_pins] in the LEF, [llength $liberty_pins] in the Liberty;\
  LEF outline [format %.3f [ord::dbu_to_microns [$master getWidth]]] by [format %.3f [ord::dbu_to_microns [$master getHeight]]] um"

# the mode's constraints on the extracted wires
set spef [must_exist $handoff/gbx_top_$corner.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc [must_exist $handoff/gbx_top_$mode.sdc]
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# a load that the SDC sets is timed only once the SPEF is read again
read_spef $spef

set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
set setup_off [expr { $setup - $signoff(setup) }]
set hold_off [expr { $hold - $signoff(hold) }]
set passed [expr { $layout_matches && $constraints_match && $views_match
  && abs($setup_off) <= $tolerance && abs($hold_off) <= $tolerance }]

set notes {}
if { !$layout_matches } {
  lappend notes "the database is not the one sign-off judged"
}
if { !$constraints_match } {
  lappend notes "the constraints are not the ones sign-off read"
}
if { !$views_match } {
  lappend notes "the LEF or Liberty pins differ from the netlist's ports"
}
puts [format "%s: setup %.1f ps (sign-off %.1f, %+.1f), hold %.1f ps (sign-off %.1f, %+.1f): %s%s" \
  $label $setup $signoff(setup) $setup_off $hold $signoff(hold) $hold_off \
  [expr { $passed ? "PASS" : "FAIL" }] [expr { [llength $notes] ? ", [join $notes {, }]" : "" }]]
if { !$passed } {
  exit 1
}
