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
- Detailed route: 0 violations after 6 passes (20,672, 4,668, 4,038, 206,
  10, 0), 41 minutes on 8 threads; finish and GDS, then the three views,
  each corner in a session of its own.

Sign-off
========

The whole ``signoff run signoff/gbx_port.toml -j 4 --record`` on the
finished layout took 86 minutes and ended::

  SIGNOFF OPEN gbx_port (not signed off): 24 passed; open: ir, slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - run port-6
     - run port-7
   * - func setup at SS
     - -21.6 ps (10 endpoints)
     - -124.6 ps (476 endpoints, TNS -17.85 ns)
   * - func hold at FF
     - -8.7 ps (262 endpoints)
     - -15.6 ps (5 endpoints)
   * - shift and capture hold at SS
     - -267 ps (77 endpoints; 411 at FF)
     - -43.3 ps (8 endpoints; 13 at FF)
   * - output hold at ``test_wso``
     - -139 ps
     - met
   * - pins over the slew limit at SS
     - 8 (343 ps)
     - 21 (343.5 ps); 38 at FF
   * - scan inputs without a port buffer
     - 8
     - 0
   * - static IR drop, VDD / VSS
     - 1.16% / 1.34%
     - 0.72% / 1.07% (estimate)
   * - standard cells in the final netlist
     - 46,512
     - 52,702 (12,960 ``HB4xp67``)
   * - cell area
     - 7,806 um2
     - 8,411 um2
   * - power at the workload (estimate)
     - 115.5 mW
     - 116.1 mW
   * - wire length
     - 377,225 um
     - 415,811 um

What the figures show:

- The shift session did what it was for: the shift misses fell from 77
  endpoints at -267 ps to 8 at -43 ps, all of them scan inputs from the
  ports (``test_scan_in[4]`` to the first register of its chain), whose new
  buffers the session placed beside the ports on its estimate.
- The hold margin of 15 ps cost far more than it gained. The repair after
  the tree found 12,876 endpoints under the margin, most of them scan links
  (the scan enable is left free in that repair so that shift paths are
  held), and the netlist ends with 12,960 ``HB4xp67``: the partition is
  over the specification's ceiling of 48,000 cells, and the worst setup
  path (``u_tx.u_buffer.head[2][0]`` to bank 4 ``raddr_in[1]``) runs
  through three hold buffers of 113 to 142 ps each. The bank macros need
  50 ps of hold and are clocked 30 ps after the registers, so their
  address and data paths take the buffers first. Run port-6, with no
  margin and a repair after global routing, missed setup by 21.6 ps.
- The slew margin acts in ``repair_design`` only, after placement and the
  tree; with no repair after global routing the routed slews stay.
- The bank macros' own straps cleared VDD and took VSS from 1.34% to
  1.07%. The worst drop now sits at (66.5, 83.7) um in the row that meets
  the macros' upper edges (``runs/gbx_port_ir_vss.png``), where the core's
  M5 straps stop at the macros' halos.

A trial tree from run port-7's placement with a 5 ps margin (stopped
during its repair) still found 9,371 endpoints under the margin, against
the 12,876 at 15 ps: the scan links themselves sit within a few ps of
their hold need.

A second trial from the same placement held the scan links out of the
repair after the tree (``set_false_path -hold -to */SI`` in that session
only, 15 ps margin on the rest) and gave the shift session a 5 ps margin:
4,188 functional endpoints under the margin, setup met and hold -3.3 ps on
the tree step's estimate, then 151 shift endpoints (worst -273.2 ps), +5.1
ps after; 5,432 ``HB4xp67`` and 45,173 cells after both sessions, against
12,960 and 52,702 in the final netlist of run port-7. It stopped there
(no route); the flow is unchanged by it.

Next for the partition: the repair after the tree with the scan links held
out (a false hold to the SI pins in that session only, with the shift
session holding them at a small margin) and the functional margin kept, the macros' clock lag looked at again against
their 50 ps hold, a functional ECO round on the routed database
(``make port-eco ECO_MODE=func``: slew, setup, hold) and M5 straps
continued through the macro channels.

The netlist runs passed on this final netlist (``make sim-port``: reset,
scan flush of all eight chains in WS_INTEST, WS_EXTEST and WS_BYPASS,
wrapper, MBIST with the faulty-macro run), and ``make sim-faults-port``
failed each planted fault as it must. ``make check-floorplan`` passed 23
of 23 on this layout and the top after its tree (SLVT 7.1%).
