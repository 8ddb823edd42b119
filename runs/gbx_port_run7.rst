=========================================
gbx_port, run port-7: rebuilt from RTL
=========================================

Run port-7 rebuilt the partition from synthesis with the flow of commits
7dd1e65 to 928c817 (RTL 8c1d5a7, frozen), on 8 threads. The changes answer
run port-6's sign-off misses (runs/gbx_port_signoff.rst):

.. list-table::
   :header-rows: 1

   * - Miss in run port-6
     - Change
   * - scan-shift hold -267 ps at SS (411 endpoints at FF) and output hold
       -139 ps at ``test_wso``: the flow repaired hold in the functional
       constraints only
     - ``flow/common/shift_hold.tcl``: after the tree, a session of its own
       in the shift mode's constraints repairs hold with a 20 ps margin;
       the routed ECO (``eco.tcl``) is no longer needed for it
   * - eight ``test_scan_in`` ports reached their chains with no buffer
     - the same session buffers each scan input beside its port
   * - func setup -21.6 ps, hold -8.7 ps at FF (no margins in the flow)
     - ``SETUP_SLACK_MARGIN`` 10 ps, ``HOLD_SLACK_MARGIN`` 15 ps
   * - eight pins over the slew limit at SS (343 ps against 320)
     - ``SLEW_MARGIN`` 15%
   * - static IR drop 1.16% (VDD) and 1.34% (VSS) at the bank macros,
       whose M4 supply pins met two core M5 straps of each net
     - the bank macros' grid adds its own M5 straps at 1.35 um, six of each
       net over each macro (checked on the floorplan: 300 vias of each net
       inside a macro), joined to the M4 pins and to the core's M6 straps;
       ``pins.tcl`` now keeps pins clear only of the M5 straps that reach
       the edge (the first floorplan stopped with FLW-0831, no pin slot
       left on the north edge)

Stages
======

- Synthesis: 32,464 cells (32,455 in run port-6).
- Placement with its repair: setup met on the placement estimate.
- Tree (``cts_post.tcl``): 27 gate groups balanced to a mean of 432 ps at
  SS; functional repair inserted 825 hold buffers with the 15 ps margin
  and ended at setup -1.5 ps, hold -10.5 ps (bank write data at FF,
  within the macros' 50 ps hold and the 30 ps clock lag).
- Shift hold (``shift_hold.tcl``): 8 scan inputs buffered; 569 endpoints
  short of hold, worst -273.2 ps; 448 hold buffers; worst hold after
  +20.0 ps (the margin) in the shift constraints.
- Global route: no overflow after 4 extra iterations. The first attempt
  repaired timing after global routing (205 hold buffers, 286 resized
  cells); detailed placement then grew the wire by 9% and the incremental
  route had not ended after 30 minutes on one thread (two earlier rounds
  had also dropped the tree's non-default rules one net at a time,
  GRT-0273). The rules now come off before global routing
  (``flow/common/grt_pre.tcl``) and the partition skips repair after global
  routing (``SKIP_INCREMENTAL_REPAIR``); the repair after the tree carries
  the margins.
