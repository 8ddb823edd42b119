# The top's test clock and its AHB registers. Needs the procedures of
# flow/common/clock_tree.tcl.

# clock pins below a net, through any buffer (the repair's wire buffers
# stand on the tck tree as well as the builder's)
proc clock_loads_below { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL" } {
      lappend loads {*}[clock_loads_below [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# register clock pins below a net, through buffers, inverters and clock
# gates (the flow clones clock inverters beside their registers, and the
# repair's buffers carry no clkbuf_ name)
proc clock_registers_below { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [is_register_clock $iterm] } {
      lappend registers $iterm
      continue
    }
    set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
    if { [regexp {^(BUF|INV|CKINV|ICG)} $master] && $output != "NULL" && [$output getNet] != "NULL" } {
      lappend registers {*}[clock_registers_below [$output getNet]]
    }
  }
  return $registers
}

proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]
    && [[$iterm getMTerm] getSigType] == "CLOCK" }]
}

# A buffer is destroyed once its output drives nothing, and so on up the
# tree.
proc prune_clock_buffers { net } {
  while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(clkbuf_|clkload|wire|max_length)} [[$driver getInst] getName]] } {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc new_clock_stage { master name x y input } {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block $master clkbuf_$name]
  place_on_row $stage $x $y
  $stage setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $output
  return $output
}

proc pin_centre { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { ([tcl::mathop::+ {*}$xs]) / [llength $xs] }] [expr { ([tcl::mathop::+ {*}$ys]) / [llength $ys] }]]
}

# Registers of one group leave their leaves for a tree of their own: one
# leaf buffer for every cluster of at most size registers, fed from a chain
# that starts on the given net and runs to the group, one stage every 40 um,
# and is lengthened at the group until the registers' mean arrival comes
# within tolerance of the target. A target below the mean leaves the chain
# at its least.
proc group_clock_tree { name pins feed target leaf_master buffer size tolerance } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf [[ord::get_db] findMaster $leaf_master]
  set master [[ord::get_db] findMaster $buffer]
  estimate_clock_parasitics
  set before [mean_sink_arrival $pins]
  lassign [pin_centre $pins] gx gy
  set index [free_stage_index ${name}_ 0]

  # Run a second time (after global routing), the group keeps its tree and
  # only its chain grows.
  set first_leaf [$block findInst clkbuf_${name}_leaf_0]
  if { $first_leaf != "NULL" } {
    set chain_head [[[[$first_leaf findITerm A] getNet] getFirstOutput] getInst]
    lengthen_chain [$chain_head findITerm A] $pins $target $master ${name}_ $gx $gy $tolerance
    puts "Clock tree: $name at [format %.1f [mean_sink_arrival $pins]] against [format %.1f $target] (was [format %.1f $before])"
    return
  }

  # clusters by halving the longer side
  set clusters [list $pins]
  set done {}
  while { [llength $clusters] > 0 } {
    set cluster [lindex $clusters 0]
    set clusters [lrange $clusters 1 end]
    if { [llength $cluster] <= $size } {
      lappend done $cluster
      continue
    }
    set points {}
    foreach iterm $cluster {
      lappend points [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr { [llength $sorted] / 2 }]
    lappend clusters [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]
  }

  # chain from the feed to the group's centre
  set driver [$feed getFirstOutput]
  if { $driver != "NULL" } {
    lassign [[$driver getInst] getLocation] fx fy
  } else {
    set box [[lindex [[lindex [$feed getBTerms] 0] getBPins] 0] getBBox]
    set fx [$box xMin]
    set fy [$box yMin]
  }
  set distance [expr { double(abs($gx - $fx) + abs($gy - $fy)) / $dbu }]
  set count [expr { int(ceil($distance / 40.0)) + 1 }]
  set input $feed
  for { set k 1 } { $k <= $count } { incr k } {
    set x [expr { $fx + ($gx - $fx) * double($k) / $count }]
    set y [expr { $fy + ($gy - $fy) * double($k) / $count }]
    set input [new_clock_stage $master ${name}_$index $x $y $input]
    incr index
  }
  set trunk $input

  # leaves
  set old_nets {}
  set leaf_index 0
  foreach cluster $done {
    lassign [pin_centre $cluster] lx ly
    set output [new_clock_stage $leaf ${name}_leaf_$leaf_index $lx $ly $trunk]
    foreach iterm $cluster {
      set old [$iterm getNet]
      if { $old ni $old_nets } {
        lappend old_nets $old
      }
      $iterm disconnect
      $iterm connect $output
    }
    incr leaf_index
  }
  foreach net $old_nets {
    prune_clock_buffers $net
  }

  set added [lengthen_chain [[[$trunk getFirstOutput] getInst] findITerm A] $pins $target $master ${name}_ $gx $gy $tolerance]
  puts "Clock tree: $name, [llength $pins] registers on [llength $done] leaves behind [expr { $count + $added }] stages,\
    at [format %.1f [mean_sink_arrival $pins]] against [format %.1f $target] (was [format %.1f $before])"
}

# stages ahead of a chain's last stage, beside the group, until the
# registers' mean arrival comes within tolerance of the target
proc lengthen_chain { head pins target master prefix x y tolerance } {
  estimate_clock_parasitics
  set added 0
  while { $added < 40 && [mean_sink_arrival $pins] < $target - $tolerance } {
    set input [$head getNet]
    $head disconnect
    set output [new_clock_stage $master $prefix[free_stage_index $prefix 0] $x $y $input]
    $head connect $output
    incr added
    estimate_clock_parasitics
  }
  return $added
}

# Stages ahead of one pin until the pin's arrival comes within tolerance of
# the target.
proc delay_clock_pin { iterm target buffer tolerance } {
  set master [[ord::get_db] findMaster $buffer]
  set name [string map {. _ / _} [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
  lassign [[$iterm getInst] getLocation] x y
  estimate_clock_parasitics
  set pin [get_pins [$iterm getName]]
  set before [get_property $pin arrival_max_rise]
  set added 0
  while { $added < 40 && [get_property $pin arrival_max_rise] < $target - $tolerance } {
    set input [$iterm getNet]
    $iterm disconnect
    set output [new_clock_stage $master ${name}_[free_stage_index ${name}_ 0] $x $y $input]
    $iterm connect $output
    incr added
    estimate_clock_parasitics
  }
  puts "Clock tree: [$iterm getName] on $added stages, [format %.1f [get_property $pin arrival_max_rise]]\
    against [format %.1f $target] (was [format %.1f $before])"
}

# In the test modes every register of the top runs on tck, and the copies'
# registers on tck come the block's insertion delay after their tck pins.
# The top's own tck registers get a tree of their own at that arrival, and
# the tck input of each clock multiplexer is delayed until the registers
# behind it would come there too. Those registers run on the functional
# clock in this session, so the multiplexer's tck input is brought to its
# functional input's arrival plus the registers' distance from the target.
proc balance_test_clock { port block_master clock_pin insertion leaf_master buffer tolerance } {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  estimate_clock_parasitics
  set target [block_register_arrival $block_master $clock_pin $insertion]
  set registers {}
  set multiplexers {}
  foreach iterm [clock_loads_below $root] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    } elseif { [is_register_clock $iterm] } {
      lappend registers $iterm
    } elseif { ![string match clkload* [[$iterm getInst] getName]] && [[$iterm getInst] findITerm Y] != "NULL"
      && [[[$iterm getInst] findITerm Y] getNet] != "NULL" } {
      lappend multiplexers $iterm
    }
  }
  puts "Clock tree: $port's registers and [llength $multiplexers] multiplexers to [format %.1f $target]"
  if { [llength $registers] > 0 } {
    group_clock_tree ${port}_registers $registers $root $target $leaf_master $buffer 24 $tolerance
  }
  foreach iterm $multiplexers {
    set inst [$iterm getInst]
    set behind [clock_registers_below [[$inst findITerm Y] getNet]]
    set functional ""
    foreach other [$inst getITerms] {
      if { $other == $iterm || ![$other isInputSignal] || [$other getNet] == "NULL" } {
        continue
      }
      foreach clock [get_property [get_pins [$other getName]] clocks] {
        if { [get_name $clock] ne $port } {
          set functional $other
        }
      }
    }
    if { $functional eq "" || [llength $behind] == 0 } {
      puts "Clock tree: [$iterm getName] left as it is"
      continue
    }
    set mean [mean_sink_arrival $behind]
    set wanted [expr { [get_property [get_pins [$functional getName]] arrival_max_rise] + $target - $mean }]
    puts "Clock tree: [llength $behind] registers behind [$inst getName] at [format %.1f $mean]"
    delay_clock_pin $iterm $wanted $buffer $tolerance
  }
}

# the clock pins of the registers that capture from or launch to the ports
proc port_registers { patterns } {
  set pins {}
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set ends {}
  if { [llength $inputs] > 0 } {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if { [llength $outputs] > 0 } {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  # odb escapes the brackets in instance names, so each cell is taken over
  # from the timer rather than found by name
  set insts {}
  foreach pin $ends {
    if { [catch { set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]] }] } {
      continue
    }
    if { [[$inst getMaster] isBlock] || $inst in $insts } {
      continue
    }
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if { [is_register_clock $iterm] && [$iterm getNet] != "NULL" } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A port's registers that lie further than reach um from the centre of the
# port pins move to the nearest row point at that distance, so that their
# tree stays short; legalizing follows.
proc gather_port_registers { patterns reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        break
      }
    }
  }
  set cx [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set cy [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set limit [expr { $reach * $dbu }]
  set moved 0
  set farthest 0.0
  set pins [port_registers $patterns]
  foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr { double(abs($x - $cx) + abs($y - $cy)) }]
    set farthest [expr { max($farthest, $distance / $dbu) }]
    if { $distance <= $limit } {
      continue
    }
    set share [expr { $limit / $distance }]
    place_on_row $inst [expr { $cx + ($x - $cx) * $share }] [expr { $cy + ($y - $cy) * $share }]
    incr moved
  }
  puts "Placement: [llength $pins] registers at the ports $patterns, the farthest [format %.1f $farthest] um from their pins, $moved moved within $reach um"
}

# A clock buffer whose loads stray far from it (run top-11: a spill leaf at
# x = 328 um drove two registers at x = 210 and 228 um, 290 ps of slew at
# TT) gets a twin, fed from its own input, beside the strays.
proc split_far_clock_loads { reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if { ![regexp {^clkbuf_} [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set strays {}
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] || ![is_register_clock $iterm] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      if { abs($lx - $x) + abs($ly - $y) > $reach * $dbu } {
        lappend strays $iterm
      }
    }
    if { [llength $strays] == 0 } {
      continue
    }
    lassign [pin_centre $strays] sx sy
    set twin [new_clock_stage [$inst getMaster] split_[free_stage_index split_ 0] $sx $sy [[$inst findITerm A] getNet]]
    foreach iterm $strays {
      $iterm disconnect
      $iterm connect $twin
    }
    incr split
  }
  puts "Clock tree: $split buffers split for loads over $reach um away"
}

# The registers of a port group get a tree of their own, brought to the
# mean arrival of the clock's other registers, where sign-off measures the
# port registers from.
proc balance_port_group { name patterns root_net leaf_master buffer tolerance } {
  set block [ord::get_db_block]
  set root [$block findNet $root_net]
  set below [clock_registers_below $root]
  set group {}
  foreach iterm [port_registers $patterns] {
    if { $iterm in $below } {
      lappend group $iterm
    }
  }
  set others [lmap iterm $below { expr { $iterm in $group ? [continue] : $iterm } }]
  estimate_clock_parasitics
  set target [mean_sink_arrival $others]
  group_clock_tree $name $group $root $target $leaf_master $buffer 24 $tolerance
}

# The port budgets count from the mean clock arrival at the top's own
# registers (sign-off's at_mean_arrival leaves the copies out as blocks),
# while the copies' port registers stand the block's insertion delay after
# their clock pins. The steps above bring the ungated registers and each
# gated group to the copies within their tolerances, but each group late by
# up to its tolerance moves the mean late: in run top-17's global route the
# port budgets' reference register stood at 908.7 ps against the copies'
# registers at 885.9 ps, and every fabric input into a copy lost the
# difference. Each copy's clock pin whose registers stand more than
# tolerance ahead of the top registers' mean gets one more buffer a round,
# every copy in the same round, until none does (at most rounds).
proc follow_register_mean { root_net block_master clock_pin insertion buffer tolerance rounds } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [$block findNet $root_net]
  if { $root == "NULL" } {
    utl::error FLW 814 "no clock net $root_net"
  }
  set registers [clock_registers_below $root]
  if { [llength $registers] == 0 } {
    utl::error FLW 816 "no register below $root_net"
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
  set mean [mean_sink_arrival $registers]
  set before {}
  foreach iterm $copies {
    lappend before [format %.1f [expr { [get_property [get_pins [$iterm getName]] arrival_max_rise] + $insertion }]]
  }
  set added 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set late {}
    foreach iterm $copies {
      if { [get_property [get_pins [$iterm getName]] arrival_max_rise] + $insertion < $mean - $tolerance } {
        lappend late $iterm
      }
    }
    if { [llength $late] == 0 } {
      break
    }
    foreach iterm $late {
      set index [lsearch -exact $copies $iterm]
      lassign [$iterm getAvgXY] found x y
      set suffix [free_stage_index follow_${clock_pin}_${index}_ 0]
      set input [$iterm getNet]
      $iterm disconnect
      set output [new_clock_stage $master follow_${clock_pin}_${index}_$suffix $x $y $input]
      $iterm connect $output
      incr added
    }
    estimate_clock_parasitics
    set mean [mean_sink_arrival $registers]
  }
  set after {}
  foreach iterm $copies {
    lappend after [format %.1f [expr { [get_property [get_pins [$iterm getName]] arrival_max_rise] + $insertion }]]
  }
  puts "Clock tree: the copies' registers follow the top's [llength $registers] registers' mean\
    ([format %.1f $mean]) by $added buffers, at $after (were $before)"
}
