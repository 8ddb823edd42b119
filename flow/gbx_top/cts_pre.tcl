source $::env(FLOW_COMMON)/clock_tree.tcl

# The pool macros leave the net until the register tree is built. The copies
# keep their clock pins on the port's own net, which the builder buffers
# without their insertion delay; the post-tree hooks bring the top's
# registers to the copies' registers.
detach_macro_clocks fakeram7_*

# The AHB registers stay near their pins, so that their own tree is short.
source $::env(FLOW_LEVEL)/clock_balance.tcl
gather_port_registers {ahb_*} 90

# Fabric inputs over the pool pair
# Without the fabric band (TOP_FABRIC_BAND_ROWS = 0, fabric_band.tcl) no
# row stands under a pin over the pair, so its port buffer sits at the
# pair's top corner, and the placement's repair added wire buffers further
# out on the rows beside the pair: in run top-18's repaired global route
# the 20 worst setup paths were such inputs of copies 1 and 2
# (fab1_tx_data[432]: BUFx12f at x 246.8 um for a pin and copy pin at
# 262.3 um, a wire buffer at 238.5 um, 103.7 ps of wire at 311 ps of slew).
# Those wire buffers go and the net from the port buffer to the copy stays
# whole, so that it runs back over the macros on M5 and M7. A buffer in the
# band stands within 5 um of its pin and is passed over here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held 0
set removed {}
foreach bterm [$block getBTerms] {
  if { ![string match fab* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } continue
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } { set port_buffer [$iterm getInst] }
  }
  if { $port_buffer eq "" } continue
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  lassign [$port_buffer getLocation] buffer_x buffer_y
  if { abs($buffer_x - $pin_x) <= 5 * $dbu } continue
  set output [[$port_buffer findITerm Y] getNet]
  while { 1 } {
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } { lappend loads [$iterm getInst] }
    }
    set next [lindex $loads 0]
    if { [llength $loads] != 1 || ![regexp {^BUF} [[$next getMaster] getName]] || [[$next getMaster] isBlock] } break
    lappend removed [$next getName]
    remove_buffers [get_cells [$next getName]]
    set output [[$port_buffer findITerm Y] getNet]
  }
  set_dont_touch [get_nets [$output getName]]
  incr held
}
utl::info FLW 861 "Clock tree: $held fabric inputs over the pool pair held whole, [llength $removed] wire buffers removed"
