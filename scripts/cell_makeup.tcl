proc give_up { text } {
  puts "cell_makeup: $text"
  exit 1
}

if { ![info exists ::env(ODB)] || $::env(ODB) == "" } {
  give_up "ODB is not set"
}
set odb $::env(ODB)
if { ![file readable $odb] || [catch { read_db $odb } message] } {
  give_up "cannot read $odb"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  give_up "$odb holds no design"
}

if { [info exists ::env(EDIT)] && $::env(EDIT) != "" } {
  source $::env(EDIT)
}

# A buffer or inverter is sorted by the name that the step inserting it gave
# (repair, the tree builder, the clock and hold hooks, the partition's ECO).
# Synthesis names a cell _N_ or by its flattened RTL path, which holds a dot or
# an escaped bracket.
set flow_names {
  {^(clkbuf_|clkload[0-9]+$|delaybuf_)} clock_buffer
  {^(hold[0-9]+$|eco_hold_)} hold_buffer
  {^((input|output|place|load_slew|max_cap|max_length|wire|split|rebuffer|clone)[0-9]*|shift_port_.*)$} repeater
  {^(_[0-9]+_$|.*[.\[])} synthesis
}

# kit families
set families {
  {^(DFF|DFH|SDF|ASYNC_DFF|DHL|DLL)} register
  {^ICG} clock_gate
  {^HB[1-4]x} hold_buffer
  {^(BUF|INV|CKINVDC)x} buffer
  {^TIE(HI|LO)x} tie
  {^(AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|AOI?[0-9]+|OAI?[0-9]+|A2O1A1O?1?I|O2A1O1I|MAJI?|FA|HA)x} logic
}

proc classify { inst } {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    return macro
  }
  if { $type == "CORE_WELLTAP" } {
    return tap
  }
  if { $type == "CORE_SPACER" } {
    return filler
  }
  set family ""
  foreach { pattern class } $::families {
    if { [regexp $pattern [$master getName]] } {
      set family $class
      break
    }
  }
  if { $family == "" } {
    give_up "[$inst getName]: master [$master getName] ($type) is not classified"
  }
  if { $family != "buffer" } {
    return $family
  }
  foreach { pattern class } $::flow_names {
    if { [regexp $pattern [$inst getName]] } {
      if { $class == "synthesis" } {
        return [expr { [regexp {^BUF} [$master getName]] ? "synthesis_buffer" : "logic" }]
      }
      return $class
    }
  }
  give_up "[$inst getName]: [$master getName] was named by no step of the flow"
}

set classes {
  register registers
  clock_gate {clock gates}
  logic logic
  tie {tie cells}
  synthesis_buffer {buffers from synthesis}
  repeater repeaters
  clock_buffer {clock buffers}
  hold_buffer {hold buffers}
}
set counts [dict create]
foreach class {register clock_gate logic tie synthesis_buffer repeater clock_buffer hold_buffer macro tap filler} {
  dict set counts $class 0
}
foreach inst [$block getInsts] {
  dict incr counts [classify $inst]
}

set cells 0
foreach { class label } $classes {
  incr cells [dict get $counts $class]
}
if { $cells == 0 } {
  give_up "$odb holds no standard cells"
}

puts "cell makeup of [$block getName] in $odb"
puts [format "%-24s %8s %7s" class cells share]
foreach { class label } $classes {
  set count [dict get $counts $class]
  puts [format "%-24s %8d %6.1f%%" $label $count [expr { 100.0 * $count / $cells }]]
}
puts [format "%-24s %8d" "standard cells" $cells]
puts [format "%-24s %8d" "macros, not counted" [dict get $counts macro]]
puts [format "%-24s %8d" "taps, not counted" [dict get $counts tap]]
puts [format "%-24s %8d" "fillers, not counted" [dict get $counts filler]]
