# Holds every scan flop's SE pin, and at the top every copy's test_scan_en
# pin, to the level's test_scan_en port through buffers and an even number of
# inverters. The scan links' false hold paths in func and mbist, and the
# scan registers' unheld data inputs in shift, rest on it.
#   ODB=build/gbx_port/results/6_final.odb LEVEL=gbx_port \
#     openroad -exit -no_splash -threads 1 scripts/scan_enable_proof.tcl
# EDIT names a script run first on the database in memory (bad inputs).

proc give_up { text } {
  puts "scan_enable_proof: $text"
  exit 1
}

foreach name {ODB LEVEL} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
if { [catch { read_db $::env(ODB) } message] } {
  give_up "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" || [$block getName] != $level } {
  give_up "$::env(ODB) does not hold $level"
}

if { [info exists ::env(EDIT)] && $::env(EDIT) != "" } {
  source $::env(EDIT)
}

# buffer and inverter functions
# The database carries no cell functions, so they are taken from the
# platform's INVBUF Liberty files. A cell found in none of them never counts
# as a buffer or inverter.
set platform /opt/orfs/flow/platforms/asap7
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
}
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_*_TT_nldm_*.lib*]
if { [llength $libraries] == 0 } {
  give_up "no INVBUF Liberty files under $platform/lib/NLDM"
}
foreach library $libraries {
  read_liberty $library
}

# {input inversions} for a buffer or inverter master, else an empty list
set stages [dict create]
proc stage { master } {
  set name [$master getName]
  if { [dict exists $::stages $name] } {
    return [dict get $::stages $name]
  }
  set pins [dict create INPUT {} OUTPUT {} INOUT {}]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      dict lappend pins [$mterm getIoType] [$mterm getName]
    }
  }
  set inputs [dict get $pins INPUT]
  set outputs [dict get $pins OUTPUT]
  set stage {}
  if { [llength $inputs] == 1 && [llength $outputs] == 1 && [llength [dict get $pins INOUT]] == 0 } {
    set input [lindex $inputs 0]
    set pin [get_lib_pins -quiet */$name/[lindex $outputs 0]]
    if { [llength $pin] == 1 } {
      switch -exact -- [$pin function] \
        $input { set stage [list $input 0] } \
        !$input { set stage [list $input 1] }
    }
  }
  dict set ::stages $name $stage
  return $stage
}

proc plain { name } {
  string map {\\ {}} $name
}

# {port NAME INVERSIONS STAGES} or {fail REASON}
proc trace_enable { iterm } {
  set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  set inversions 0
  set depth 0
  set visited [dict create]
  while { 1 } {
    if { $net == "NULL" } {
      return [list fail [expr { $depth == 0 ? "unconnected" : "$pin is unconnected" }]]
    }
    set net_name [plain [$net getName]]
    if { [dict exists $visited $net_name] } {
      return [list fail "loop through net $net_name"]
    }
    dict set visited $net_name 1

    set drivers {}
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        lappend drivers [list pin $driver]
      }
    }
    foreach driver [$net getBTerms] {
      if { [$driver getIoType] in {INPUT INOUT} } {
        lappend drivers [list port $driver]
      }
    }
    if { [llength $drivers] != 1 } {
      return [list fail "net $net_name has [llength $drivers] drivers"]
    }

    lassign [lindex $drivers 0] kind driver
    if { $kind == "port" } {
      return [list port [$driver getName] $inversions $depth]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set stage [stage $master]
    if { $stage == {} } {
      return [list fail "net $net_name is driven by [plain [$inst getName]] ([$master getName])"]
    }
    lassign $stage input inverts
    incr inversions $inverts
    incr depth
    set pin "[plain [$inst getName]]/$input"
    set net [[$inst findITerm $input] getNet]
  }
}

# scan flops and, at the top, the copies
set pins {}
set flops 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SE] != "NULL" && [$master findMTerm SI] != "NULL" } {
    lappend pins [$inst findITerm SE]
    incr flops
  } elseif { $level == "gbx_top" && [$master getName] == "gbx_port" } {
    set pin [$inst findITerm test_scan_en]
    if { $pin == "NULL" } {
      give_up "copy [$inst getName] has no test_scan_en pin"
    }
    lappend pins $pin
    incr copies
  }
}
if { $flops == 0 } {
  give_up "$level: no scan flop found"
}
if { $level == "gbx_top" && $copies == 0 } {
  give_up "$level: no gbx_port copy found"
}

# one trace a net
set proved 0
set failures {}
set deepest 0
set sources [dict create]
foreach pin $pins {
  set net [$pin getNet]
  if { $net == "NULL" || ![dict exists $sources $net] } {
    set source [trace_enable $pin]
    if { $net != "NULL" } {
      dict set sources $net $source
    }
  } else {
    set source [dict get $sources $net]
  }

  set name "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
  lassign $source kind detail inversions depth
  if { $kind == "fail" } {
    lappend failures "$name: $detail"
  } elseif { $detail != "test_scan_en" } {
    lappend failures "$name: reaches port $detail"
  } elseif { $inversions % 2 != 0 } {
    lappend failures "$name: odd inversion count ($inversions) from test_scan_en"
  } else {
    incr proved
    set deepest [expr { max($deepest, $depth) }]
  }
}

set summary "scan_enable_proof $level: $proved of [llength $pins] pins proved, [llength $failures] failed"
append summary " ($flops scan flops"
if { $level == "gbx_top" } {
  append summary ", $copies copies"
}
append summary ", longest path $deepest buffers and inverters)"
if { [llength $failures] > 0 } {
  append summary "; first: [join [lrange $failures 0 4] {; }]"
}
puts $summary
exit [expr { [llength $failures] > 0 }]
