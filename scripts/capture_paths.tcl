# The capture constraints must time the paths between the clk_fab and
# clk_port domains, because every capture pulse clocks both. Each group below
# must have a hold path from a register of one side to a register of the
# other: openroad -exit scripts/capture_paths.tcl, with the inputs in the
# environment (CAPTURE_SDC defaults to the top's capture constraints).

proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "capture_paths: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc must_exist { path } {
  if { ![file exists $path] } {
    puts "capture_paths: $path is missing"
    exit 1
  }
  return $path
}

set platform [input PLATFORM_DIR]
set sdc constraints/gbx_top/capture.sdc
if { [info exists ::env(CAPTURE_SDC)] } {
  set sdc $::env(CAPTURE_SDC)
}

# libraries of the slow corner, the copies as their view
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_liberty [must_exist $platform/lib/NLDM/$macro.lib]
}
read_liberty [must_exist [input CAPTURE_PORT_LIB]]
read_db [must_exist [input CAPTURE_TOP_ODB]]
read_sdc [must_exist $sdc]

# configuration copy, request and acknowledge, counter request and
# acknowledge, and the counter snapshot
set groups {
  {configuration copy}   {u_cfg.copy[*}           {u_cfg.applied[*}
  {configuration request} {u_cfg.request*}        {u_cfg.u_sync_request.stage[0]*}
  {configuration ack}    {u_cfg.ack*}             {u_cfg.u_sync_ack.stage[0]*}
  {counter request}      {u_sts.request*}         {u_sts.u_sync_request.stage[0]*}
  {counter ack}          {u_sts.ack*}             {u_sts.u_sync_ack.stage[0]*}
  {counter snapshot}     {u_sts.snapshot*}        {u_sts.g_copy[*}
}

set failures 0
foreach {name from_pattern to_pattern} $groups {
  set from [get_cells -quiet $from_pattern]
  set to [get_cells -quiet $to_pattern]
  if { [llength $from] == 0 || [llength $to] == 0 } {
    puts "capture_paths: FAIL $name: no cells match $from_pattern or $to_pattern"
    incr failures
    continue
  }
  set ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts "capture_paths: FAIL $name: no hold path is timed from $from_pattern to $to_pattern"
    incr failures
    continue
  }
  set end [lindex $ends 0]
  set launch [get_name [get_property $end startpoint_clock]]
  set capture [get_name [get_property $end endpoint_clock]]
  set slack [get_property $end slack]
  if { $launch eq $capture || [lsort [list $launch $capture]] ne {tck_fab tck_port} } {
    puts "capture_paths: FAIL $name: timed from $launch to $capture, not between tck_fab and tck_port"
    incr failures
    continue
  }
  puts [format "capture_paths: %s timed from %s to %s, hold slack %.1f ps (ideal clocks)" $name $launch $capture $slack]
}

if { $failures > 0 } {
  puts "capture_paths: FAIL ($failures groups)"
  exit 1
}
puts "capture_paths: PASS"
