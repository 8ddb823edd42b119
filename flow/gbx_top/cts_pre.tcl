source $::env(FLOW_COMMON)/clock_tree.tcl

# The pool macros leave the net until the register tree is built. The copies
# keep their clock pins on the port's own net, which the builder buffers
# without their insertion delay; the post-tree hooks bring the top's
# registers to the copies' registers.
detach_macro_clocks fakeram7_*

# The AHB registers stay near their pins, so that their own tree is short.
source $::env(FLOW_LEVEL)/clock_balance.tcl
gather_port_registers {ahb_*} 90

# The fabric pins over the pool pair have their port buffers in the fabric
# band beside their copy pins, fixed and dont_touch with both their nets
# (fabric_band.tcl).
