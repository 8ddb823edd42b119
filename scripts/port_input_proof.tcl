# Every functional input of the partition reaches, through combinational
# cells, only scan registers' data inputs (SDF*/D) and clock gates' enables
# (ICG*/ENA), or output ports. In shift, test_scan_en holds every SE pin at 1
# (make scan-enable-proof): each scan register takes its SI, and each clock
# gate passes its clock whatever its enable. The top's shift constraints cut
# the copies' functional inputs on this proof, since the copies' views carry
# the checks of those data inputs against tck for the capture mode.
# Functional inputs are all inputs but test_*, tck, clk_* and rst_*.
#   ODB=build/gbx_port/results/6_final.odb openroad -exit -no_splash -threads 1 scripts/port_input_proof.tcl
# EDIT names a script run first on the database in memory (bad inputs).

proc give_up { text } {
  puts "port_input_proof: $text"
  exit 1
}

if { ![info exists ::env(ODB)] || $::env(ODB) == "" } {
  give_up "ODB is not set"
}
if { [catch { read_db $::env(ODB) } message] } {
  give_up "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" || [$block getName] != "gbx_port" } {
  give_up "$::env(ODB) does not hold gbx_port"
}
if { [info exists ::env(EDIT)] && $::env(EDIT) != "" } {
  source $::env(EDIT)
}

set sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)}
set allowed {^(SDF[^/]*/D|ICG[^/]*/ENA)$}

set inputs 0
set endpoints [dict create]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || [regexp {^(test_|tck|clk_|rst_)} $name] } {
    continue
  }
  if { [$bterm getNet] == "NULL" } {
    continue
  }
  incr inputs
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp $sequential $master] } {
        regsub {x[0-9].*$} $master {} kind
        set key "$kind/[[$iterm getMTerm] getName]"
        dict incr endpoints $key
        if { ![regexp $allowed $key] } {
          lappend wrong "$name -> [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

dict for {key count} $endpoints {
  puts "port_input_proof: $count $key"
}
if { $inputs == 0 } {
  give_up "no functional input found"
}
if { [llength $wrong] > 0 } {
  puts "port_input_proof: $inputs functional inputs, [llength $wrong] failed: [lrange $wrong 0 9]"
  exit 1
}
puts "port_input_proof: $inputs functional inputs, 0 failed: each reaches only scan data inputs and clock gate enables"
