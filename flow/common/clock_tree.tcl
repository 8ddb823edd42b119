# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers they talk to. Their clock pins leave the net before
# the tree is built and join the nearest leaf of the register tree after.

proc detach_macro_clocks { {masters *} } {
  set ::detached_macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $masters [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [[$iterm getMTerm] getSigType] != "CLOCK" } {
        continue
      }
      lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Clock tree: [llength $::detached_macro_clocks] macro clock pins detached"
}

# The hooks time the tree on placement parasitics in the tree step. After
# global routing they run again on the router's parasitics, where the clock
# nets' detours show (run top-5: nets to the copies routed at 1.4 to 2 times
# their Steiner length). The flow sources its hooks inside a procedure, so
# the setting is global by name.
set ::clock_parasitics -placement

# The router takes the hooks' edits in an incremental pass, which must be
# closed before the parasitics are estimated and opened again after. New
# stages are legalized before they are routed: legalizing them after the
# last estimate moved cells on the copies' feed net, and its new route moved
# copy 3's clk_port pin by 27 ps.
proc estimate_clock_parasitics { } {
  if { $::clock_parasitics eq "-global_routing" } {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# first free index of a stage name, so that hooks can run a second time
proc free_stage_index { prefix start } {
  set block [ord::get_db_block]
  set index $start
  while { [$block findInst clkbuf_$prefix$index] != "NULL" || [$block findNet clknet_$prefix$index] != "NULL" } {
    incr index
  }
  return $index
}

# the net a clock net is buffered from, through the tree's own buffers only
# (the builder's delay buffers among them)
proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(clkbuf_|clkload|delaybuf_)} [$inst getName]] } {
      return $net
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return $net
    }
    set net [$input getNet]
  }
}

# mean clock arrival at the clock's registers, in the session's time unit
proc register_latency { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  return [expr { $total / max($count, 1) }]
}

# Each macro gets a chain of buffers beside its clock pins, fed from the
# nearest leaf of the register tree, and lengthened until the macro's clock
# comes lag after the registers' mean. Write data from the registers gains
# the lag, and read data has the slack to give it.
#
# With feed = tree, the first stage is fed instead from the net of the tree
# whose predicted arrival at the macro (38 ps a stage at SS, one stage
# every 40 um) comes nearest below the target, over a chain of stages: at
# the top the leaves beside the pool macros arrive late (run top-4's tree
# step: macros 72 to 105 ps past the target on one stage from the nearest
# leaf, and 525 write-data pins short of hold; at 30 ps a stage the chains
# came 48 to 55 ps past it).
proc attach_macro_clocks { clock lag buffer {feed leaf} } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set dbu [$block getDbUnitsPerMicron]
  estimate_clock_parasitics
  set target [expr { [register_latency $clock] + $lag }]
  set leaves {}
  foreach inst [$block getInsts] {
    if { [string match clkbuf_leaf_* [$inst getName]] } {
      set output [$inst findITerm Y]
      lappend leaves [list [$output getNet] [[clock_root [$output getNet]] getName] {*}[$inst getLocation]]
    }
  }

  # one chain for each macro, first stage on the nearest leaf
  set chains {}
  foreach entry $::detached_macro_clocks {
    lassign $entry inst_name pin_name root_name
    dict lappend pins_of $inst_name $pin_name
    dict set root_of $inst_name $root_name
  }
  set index 0
  dict for {inst_name pin_names} $pins_of {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set nearest ""
    set best 1e12
    foreach leaf $leaves {
      lassign $leaf net leaf_root leaf_x leaf_y
      if { $leaf_root != [dict get $root_of $inst_name] } {
        continue
      }
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < $best } {
        set best $distance
        set nearest $net
      }
    }
    if { $nearest == "" } {
      utl::error FLW 810 "no leaf of the tree from [dict get $root_of $inst_name] for $inst_name"
    }
    set tap_x $x
    set tap_y $y
    set count 1
    if { $feed == "tree" } {
      # the tree net whose predicted arrival comes nearest below the target
      set best ""
      set best_predicted -1e9
      foreach net [clock_tree_nets [$block findNet [dict get $root_of $inst_name]]] {
        set driver [$net getFirstOutput]
        if { $driver == "NULL" || ![regexp {^(clkbuf_|delaybuf_)} [[$driver getInst] getName]] } {
          continue
        }
        set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
        if { $arrival eq "" } {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr { double(abs($dx - $x) + abs($dy - $y)) / $dbu }]
        set stages [expr { int(ceil($distance / 40.0)) + 1 }]
        set predicted [expr { $arrival + $stages * 38.0 }]
        if { $predicted <= $target && $predicted > $best_predicted } {
          set best [list $net $dx $dy $stages]
          set best_predicted $predicted
        }
      }
      if { $best ne "" } {
        lassign $best nearest tap_x tap_y count
      }
    }
    set input $nearest
    for { set k 1 } { $k <= $count } { incr k } {
      set sx [expr { int($tap_x + ($x - $tap_x) * double($k) / $count) }]
      set sy [expr { int($tap_y + ($y - $tap_y) * double($k) / $count) }]
      set stage [odb::dbInst_create $block $master clkbuf_macro_${index}_[expr { $k - 1 }]]
      place_on_row $stage $sx $sy
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_macro_${index}_[expr { $k - 1 }]]
      $output setSigType CLOCK
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      set input $output
    }
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $output
    }
    dict set chains $inst_name [list $index $count $output $x $y]
    incr index
  }

  # lengthen the chains that arrive early, one stage a round
  estimate_clock_parasitics
  for { set round 0 } { $round < 16 } { incr round } {
    set added 0
    dict for {inst_name chain} $chains {
      lassign $chain index stages output x y
      set inst [$block findInst $inst_name]
      set pin_names [dict get $pins_of $inst_name]
      set pin [get_pins [[$inst findITerm [lindex $pin_names 0]] getName]]
      if { [get_property $pin arrival_max_rise] >= $target } {
        continue
      }
      set stage [odb::dbInst_create $block $master clkbuf_macro_${index}_$stages]
      place_on_row $stage $x $y
      $stage setPlacementStatus PLACED
      set next [odb::dbNet_create $block clknet_macro_${index}_$stages]
      $next setSigType CLOCK
      foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $next
      }
      [$stage findITerm A] connect $output
      [$stage findITerm Y] connect $next
      dict set chains $inst_name [list $index [expr { $stages + 1 }] $next $x $y]
      incr added
    }
    if { $added == 0 } {
      break
    }
    estimate_clock_parasitics
  }

  dict for {inst_name chain} $chains {
    lassign $chain index stages
    set inst [$block findInst $inst_name]
    set pin [[$inst findITerm [lindex [dict get $pins_of $inst_name] 0]] getName]
    puts "Clock tree: $inst_name on $stages buffers, [format %.1f [get_property [get_pins $pin] arrival_max_rise]] against a target of [format %.1f $target]"
  }
}

# clock sinks below a net of the tree, through the tree's own buffers
proc clock_sinks_below { net } {
  set sinks {}
  if { $net == "NULL" } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(clkbuf_|clkload|delaybuf_)} [$inst getName]] } {
      set output [$inst findITerm Y]
      if { $output != "NULL" } {
        lappend sinks {*}[clock_sinks_below [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# mean late arrival at a list of clock pins (odb terminals)
proc mean_sink_arrival { iterms } {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $total / $count }]
}

# The tree builder balances each clock gate's branch on its own and gives the
# gate's clock pin no weight for the branch below it, so the registers behind
# different gates arrive tens of picoseconds apart, and every path between
# them needs hold buffers. Each gate whose registers arrive early gets a
# chain of buffers ahead of its clock pin, lengthened until its registers'
# mean comes within tolerance of the latest group's mean. The registers on
# the ungated tree form one group of their own.
proc balance_gated_clocks { root_net buffer tolerance } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 811 "no clock net $root_net to balance"
  }
  set gates {}
  set ungated {}
  foreach iterm [clock_sinks_below $root] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    } elseif { ![[$inst getMaster] isBlock] } {
      lappend ungated $iterm
    }
  }
  estimate_clock_parasitics
  set target [mean_sink_arrival $ungated]
  set sinks_of {}
  foreach gate $gates {
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    dict set sinks_of [$gate getName] $sinks
    set mean [mean_sink_arrival $sinks]
    if { $mean ne "" && ($target eq "" || $mean > $target) } {
      set target $mean
    }
  }
  puts "Clock tree: [llength $gates] gates, registers balanced to a mean of [format %.1f $target]"
  set stages_of {}
  for { set round 0 } { $round < 12 } { incr round } {
    set added 0
    foreach gate $gates {
      set name [$gate getName]
      set mean [mean_sink_arrival [dict get $sinks_of $name]]
      if { $mean eq "" || $mean >= $target - $tolerance } {
        continue
      }
      set index [llength [dict keys $stages_of]]
      if { [dict exists $stages_of $name] } {
        lassign [dict get $stages_of $name] index stages
      } else {
        set stages 0
      }
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      lassign [$gate getLocation] x y
      set stage [odb::dbInst_create $block $master clkbuf_gate_${index}_$stages]
      place_on_row $stage $x $y
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_gate_${index}_$stages]
      $output setSigType CLOCK
      $clock_pin disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      $clock_pin connect $output
      dict set stages_of $name [list $index [expr { $stages + 1 }]]
      incr added
    }
    if { $added == 0 } {
      break
    }
    estimate_clock_parasitics
  }
  foreach gate $gates {
    set name [$gate getName]
    set stages [expr { [dict exists $stages_of $name] ? [lindex [dict get $stages_of $name] 1] : 0 }]
    puts "Clock tree: $name on $stages buffers, registers at [format %.1f [mean_sink_arrival [dict get $sinks_of $name]]]"
  }
}

# insertion delay of a hardened block's clock pin from its Liberty view: the
# first max_clock_tree_path of the pin, rise
proc liberty_insertion_delay { liberty_file pin_name } {
  set stream [open $liberty_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  if { $start < 0 } {
    set start [string first "pin($pin_name)" $text]
  }
  if { $start < 0 } {
    utl::error FLW 812 "no pin $pin_name in $liberty_file"
  }
  set rest [string range $text $start end]
  if { ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} \
         $rest -> delay] } {
    utl::error FLW 813 "no max_clock_tree_path for $pin_name in $liberty_file"
  }
  return $delay
}

# The top's registers talk to registers inside the copies, whose clock comes
# the block's insertion delay after its clock pin. A chain of buffers at the
# root of the top's register tree (after the clock multiplexer) is lengthened
# until the top's registers arrive, on average, with the copies' registers.
proc delay_register_root { root_net block_master clock_pin insertion buffer tolerance } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 814 "no clock net $root_net"
  }
  set registers {}
  foreach iterm [clock_sinks_below $root] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] } {
      lappend registers $iterm
    }
  }
  set copies {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $block_master } {
      lappend copies [$inst findITerm $clock_pin]
    }
  }
  if { [llength $copies] == 0 } {
    utl::error FLW 815 "no instance of $block_master"
  }
  estimate_clock_parasitics
  set target [expr { [mean_sink_arrival $copies] + $insertion }]
  set driver [$root getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set stages 0
  for { set round 0 } { $round < 24 } { incr round } {
    set mean [mean_sink_arrival $registers]
    if { $mean >= $target - $tolerance } {
      break
    }
    # the new stage goes between the driver and the chain's first stage
    set suffix [free_stage_index root_ $stages]
    set stage [odb::dbInst_create $block $master clkbuf_root_$suffix]
    place_on_row $stage $x $y
    $stage setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_root_$suffix]
    $output setSigType CLOCK
    foreach iterm [$root getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      $iterm disconnect
      $iterm connect $output
    }
    [$stage findITerm A] connect $root
    [$stage findITerm Y] connect $output
    incr stages
    estimate_clock_parasitics
  }
  puts "Clock tree: $stages buffers at the root of $root_net, registers at\
    [format %.1f [mean_sink_arrival $registers]] against the copies' [format %.1f $target]"
}

# mean arrival at a hardened block's registers: at the copies' clock pins,
# plus the block's insertion delay
# The taps that the gated branches take from the root chain load it, and
# legalizing moves the chain's cells: in run top-5's tree step the top's
# registers came to 912 ps against the copies' 813 ps once all hooks had run,
# and the fabric inputs into the copies missed setup by 270 ps. Stages come
# off the chain's head, next to the root's driver, until the registers'
# mean arrival is within tolerance of the copies' registers.
proc trim_register_root { root_net block_master clock_pin insertion tolerance } {
  set block [ord::get_db_block]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 814 "no clock net $root_net"
  }
  set registers {}
  foreach iterm [clock_sinks_below $root] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] } {
      lappend registers $iterm
    }
  }
  estimate_clock_parasitics
  set target [block_register_arrival $block_master $clock_pin $insertion]
  set before [mean_sink_arrival $registers]
  set removed 0
  while { [mean_sink_arrival $registers] > $target + $tolerance } {
    set head ""
    foreach iterm [$root getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^clkbuf_root_} [[$iterm getInst] getName]] } {
        set head [$iterm getInst]
      }
    }
    if { $head eq "" } {
      break
    }
    set output [[$head findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] == $head } {
        continue
      }
      $iterm disconnect
      $iterm connect $root
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
    incr removed
    estimate_clock_parasitics
  }
  puts "Clock tree: $removed stages off the head of $root_net, registers at\
    [format %.1f [mean_sink_arrival $registers]] against the copies' [format %.1f $target] (was [format %.1f $before])"
}

proc block_register_arrival { block_master clock_pin insertion } {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $block_master } {
      lappend copies [$inst findITerm $clock_pin]
    }
  }
  if { [llength $copies] == 0 } {
    utl::error FLW 815 "no instance of $block_master"
  }
  return [expr { [mean_sink_arrival $copies] + $insertion }]
}

# the nets of a tree, from its root through the tree's own buffers
proc clock_tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(clkbuf_|delaybuf_)} [$inst getName]] } {
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets {*}[clock_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# A clock gate named in GATE_CLOCK_LEADS ({pattern lead_ps ...}) is
# balanced to the target less its lead. The units' spill registers capture
# from the copies a few um away, and on the copies' arrival they missed hold
# by the clocks alone (run top-18: 1,183 endpoints, mean -22.4 ps at FF).
proc gate_clock_lead { name } {
  if { ![info exists ::env(GATE_CLOCK_LEADS)] } {
    return 0.0
  }
  foreach { pattern lead } $::env(GATE_CLOCK_LEADS) {
    if { [string match $pattern $name] } {
      return $lead
    }
  }
  return 0.0
}

# A clock gate hung on a leaf puts its registers a gate and a branch behind
# the others (run top-3: the pool's bus gates' registers came 170 to 320 ps
# after the rest). Each gate is fed instead from the net of the tree that
# lets its registers reach the target: a chain of buffers runs from that
# net's driver to the gate, one stage every 40 um at most, and more stages
# beside the gate bring its registers' mean to the target. A gate whose
# registers come no nearer the target keeps its leaf.
proc retap_gated_clocks { root_net target buffer tolerance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 816 "no clock net $root_net"
  }
  set gates {}
  foreach iterm [clock_sinks_below $root] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  estimate_clock_parasitics
  # each net of the tree driven by one of its buffers, with its arrival
  set taps {}
  foreach net [clock_tree_nets $root] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(clkbuf_|delaybuf_)} [[$driver getInst] getName]] } {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $arrival $x $y]
  }
  set step 40.0
  set stage_delay 30.0
  set index 0
  foreach gate $gates {
    set name [$gate getName]
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    set clock_pin [$gate findITerm CLK]
    set before [mean_sink_arrival $sinks]
    set pin_arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
    set branch [expr { $before - $pin_arrival }]
    set gate_target [expr { $target - [gate_clock_lead $name] }]
    set wanted [expr { $gate_target - $branch }]
    lassign [$gate getLocation] gx gy
    # the tap whose predicted arrival at the gate comes nearest below the
    # wanted one, or else the earliest predicted
    set best ""
    set best_predicted -1e9
    set early ""
    set early_predicted 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr { double(abs($x - $gx) + abs($y - $gy)) / $dbu }]
      set stages [expr { int(ceil($distance / $step)) + 1 }]
      set predicted [expr { $arrival + $stages * $stage_delay }]
      if { $predicted <= $wanted && $predicted > $best_predicted } {
        set best $tap
        set best_predicted $predicted
      }
      if { $predicted < $early_predicted } {
        set early $tap
        set early_predicted $predicted
      }
    }
    if { $best eq "" } {
      set best $early
    }
    if { $best eq "" } {
      utl::error FLW 817 "no net of $root_net to feed $name"
    }
    lassign $best net arrival tx ty
    set distance [expr { double(abs($tx - $gx) + abs($ty - $gy)) / $dbu }]
    set count [expr { int(ceil($distance / $step)) + 1 }]
    set original [$clock_pin getNet]
    set added_insts {}
    set added_nets {}
    set input $net
    $clock_pin disconnect
    for { set k 1 } { $k <= $count } { incr k } {
      set x [expr { int($tx + ($gx - $tx) * double($k) / $count) }]
      set y [expr { int($ty + ($gy - $ty) * double($k) / $count) }]
      set stage [odb::dbInst_create $block $master clkbuf_tap_${index}_[llength $added_insts]]
      place_on_row $stage $x $y
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_tap_${index}_[llength $added_nets]]
      $output setSigType CLOCK
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      lappend added_insts $stage
      lappend added_nets $output
      set input $output
    }
    $clock_pin connect $input
    estimate_clock_parasitics
    while { [llength $added_insts] < $count + 12 && [mean_sink_arrival $sinks] < $gate_target - $tolerance } {
      set stage [odb::dbInst_create $block $master clkbuf_tap_${index}_[llength $added_insts]]
      place_on_row $stage $gx $gy
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_tap_${index}_[llength $added_nets]]
      $output setSigType CLOCK
      $clock_pin disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      $clock_pin connect $output
      lappend added_insts $stage
      lappend added_nets $output
      set input $output
      estimate_clock_parasitics
    }
    set after [mean_sink_arrival $sinks]
    if { abs($after - $gate_target) > abs($before - $gate_target) } {
      $clock_pin disconnect
      $clock_pin connect $original
      foreach inst $added_insts {
        odb::dbInst_destroy $inst
      }
      foreach added $added_nets {
        odb::dbNet_destroy $added
      }
      estimate_clock_parasitics
      puts "Clock tree: $name stays on [$original getName], registers at\
        [format %.1f [mean_sink_arrival $sinks]] against [format %.1f $gate_target] (fed anew: [format %.1f $after])"
    } else {
      puts "Clock tree: $name from [$net getName] over [format %.0f $distance] um on [llength $added_insts]\
        buffers, registers at [format %.1f $after] against [format %.1f $gate_target] (was [format %.1f $before])"
    }
    incr index
  }
}

# After global routing the gated branches are only lengthened: each clock
# gate below the root whose registers arrive early gets one more stage at
# its clock pin a round, until its registers come within tolerance of the
# target. retap_gated_clocks, run a second time, would leave the first
# run's chains behind without loads. In the study of run top-5's global
# route, re-balancing the copies and the register root left the spill
# registers 61 (west) and 72 ps (east) ahead of the copies' registers.
proc delay_gated_clocks { root_net target buffer tolerance } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 816 "no clock net $root_net"
  }
  set gates {}
  foreach iterm [clock_sinks_below $root] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  estimate_clock_parasitics
  set before [dict create]
  foreach gate $gates {
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    dict set before [$gate getName] [mean_sink_arrival $sinks]
  }
  set added 0
  for { set round 0 } { $round < 8 } { incr round } {
    set stages 0
    foreach gate $gates {
      set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
      if { [mean_sink_arrival $sinks] >= $target - [gate_clock_lead [$gate getName]] - $tolerance } {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      lassign [$gate getLocation] gx gy
      set suffix [free_stage_index gate_ 0]
      set stage [odb::dbInst_create $block $master clkbuf_gate_$suffix]
      place_on_row $stage $gx $gy
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_gate_$suffix]
      $output setSigType CLOCK
      $clock_pin disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      $clock_pin connect $output
      incr stages
    }
    if { $stages == 0 } {
      break
    }
    incr added $stages
    estimate_clock_parasitics
  }
  foreach gate $gates {
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    puts "Clock tree: [$gate getName]'s registers at [format %.1f [mean_sink_arrival $sinks]]\
      against [format %.1f [expr { $target - [gate_clock_lead [$gate getName]] }]]\
      (was [format %.1f [dict get $before [$gate getName]]])"
  }
  puts "Clock tree: $added stages at [llength $gates] gates below $root_net"
}

# A gated branch that comes late on the global route's parasitics gives
# back the last stage of its own feed chain (the retap's or the delay's
# buffers, each driving this gate alone) a round, until it comes within
# tolerance or has no such stage left. Run top-18's global route found the
# groups 890.6 to 984.2 ps against the copies' 894.8 ps, and the delay
# alone could not bring them back.
proc shorten_gated_clocks { root_net target tolerance } {
  set block [ord::get_db_block]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 816 "no clock net $root_net"
  }
  set gates {}
  foreach iterm [clock_sinks_below $root] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  estimate_clock_parasitics
  set removed 0
  for { set round 0 } { $round < 8 } { incr round } {
    set stages 0
    foreach gate $gates {
      set gate_target [expr { $target - [gate_clock_lead [$gate getName]] }]
      set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
      if { [mean_sink_arrival $sinks] <= $gate_target + $tolerance } {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set feed [$clock_pin getNet]
      set driver [$feed getFirstOutput]
      if { $driver == "NULL" || [llength [$feed getITerms]] != 2 } {
        continue
      }
      set stage [$driver getInst]
      if { ![regexp {^clkbuf_(tap|gate)_} [$stage getName]] } {
        continue
      }
      set input [[$stage findITerm A] getNet]
      $clock_pin disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $feed
      $clock_pin connect $input
      incr stages
    }
    if { $stages == 0 } {
      break
    }
    incr removed $stages
    estimate_clock_parasitics
  }
  foreach gate $gates {
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    puts "Clock tree: [$gate getName]'s registers at [format %.1f [mean_sink_arrival $sinks]]\
      against [format %.1f [expr { $target - [gate_clock_lead [$gate getName]] }]] after the shortening"
  }
  puts "Clock tree: $removed stages taken off [llength $gates] gates below $root_net"
}

# A clock gate placed by its enable logic may stand far from its branch,
# and an ICGx1 then drives the branch's first buffer over a long wire (run
# top-3: 29 fF, 454 ps of slew and 180 ps at a pool bus gate). After the
# tree, each gate stands beside its branch's first buffer, in the given
# size; detailed placement then makes it legal.
proc gates_to_branches { master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 818 "no master $master_name"
  }
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm GCLK]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set first ""
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^clkbuf_} [[$iterm getInst] getName]] } {
        set first [$iterm getInst]
        break
      }
    }
    if { $first eq "" } {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    lassign [$first getLocation] x y
    $inst swapMaster $master
    place_on_row $inst $x $y
    puts "Clock tree: [$inst getName] as $master_name beside [$first getName],\
      [format %.1f [expr { double(abs($x - $old_x) + abs($y - $old_y)) / [$block getDbUnitsPerMicron] }]] um away"
  }
}

# The copies' clock pins hang on the port clock's own tree, whose builder
# gives them no insertion delay: in run top-4's tree step copies 1 and 2,
# nearer the root, came about 60 ps before copies 0 and 3 at FF, and all
# 1,019 of their lane transmit outputs missed output hold while those of
# copies 0 and 3 met it. Each copy whose pin arrives early gets a chain of
# buffers beside its pin, lengthened until it comes within tolerance of the
# latest copy.
proc balance_block_clocks { block_master clock_pin buffer tolerance } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $block_master } {
      lappend pins [$inst findITerm $clock_pin]
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 815 "no instance of $block_master"
  }
  estimate_clock_parasitics
  set target -1e9
  foreach iterm $pins {
    set target [expr { max($target, [get_property [get_pins [$iterm getName]] arrival_max_rise]) }]
  }
  set index 0
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set before [get_property [get_pins [$iterm getName]] arrival_max_rise]
    lassign [$iterm getAvgXY] found x y
    set stages 0
    while { $stages < 12 && [get_property [get_pins [$iterm getName]] arrival_max_rise] < $target - $tolerance } {
      set input [$iterm getNet]
      set suffix [free_stage_index block_${clock_pin}_${index}_ $stages]
      set stage [odb::dbInst_create $block $master clkbuf_block_${clock_pin}_${index}_$suffix]
      place_on_row $stage $x $y
      $stage setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_block_${clock_pin}_${index}_$suffix]
      $output setSigType CLOCK
      $iterm disconnect
      [$stage findITerm A] connect $input
      [$stage findITerm Y] connect $output
      $iterm connect $output
      incr stages
      estimate_clock_parasitics
    }
    puts "Clock tree: $name's $clock_pin on $stages buffers, [format %.1f [get_property [get_pins [$iterm getName]] arrival_max_rise]]\
      against the latest copy's [format %.1f $target] (was [format %.1f $before])"
    incr index
  }
}

# A clock cell goes to the nearest point of a row: a point on a straight
# line between two cells can lie over a macro, and legalizing then moves the
# cell to wherever the nearest free site is (run top-4: a pool bus gate and
# its first buffers in the band below the copies, 130 um from their loads).
proc place_on_row { inst x y } {
  set x [expr { int($x) }]
  set y [expr { int($y) }]
  set best_x $x
  set best_y $y
  set best -1
  foreach row [[ord::get_db_block] getRows] {
    # The top's fabric band holds its port buffers alone (flow/gbx_top/fabric_band.tcl).
    # In run top-21's first tree step the root buffers of clk_port, at the
    # median of their pins over the band, went there, were legalized to the
    # band below the copies, and put the copies' clock pins 285 ps later.
    if { [string match *_fabric_band [$row getName]] } continue
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 1) }]
    set row_y [expr { min(max($y, [$box yMin]), [$box yMax] - 1) }]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set best_x $row_x
      set best_y $row_y
    }
  }
  $inst setLocation $best_x $best_y
}
