# the fabric band's free stretches take filler like every other row (fabric_band.tcl)
if { $::env(TOP_FABRIC_BAND_ROWS) > 0 } {
  source $::env(FLOW_LEVEL)/fabric_band.tcl
  clear_fabric_band_blockages
}
