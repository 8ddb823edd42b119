=================================================================
gbx_top, run top-11: the shared configuration moved, and not kept
=================================================================

Run top-11 rebuilt the top from an empty build folder on a new machine,
beside run port-13 (runs/gbx_port_run13.rst), on 8 threads (run top-10: 6),
from the RTL of commit 8c1d5a7 (frozen). The partition views it read were
written one corner a session, as in run top-10:

.. list-table::
   :header-rows: 1

   * - Top stages
     - Partition views from
   * - synthesis to the tree step
     - run port-13's tree step, placement estimate
   * - global route and its repair, detailed route
     - run port-13's first route, extracted
   * - finish and sign-off
     - run port-13's finished layout

The trial: shared configuration at the centre of its loads
==========================================================

Run top-10's worst path after its repair at global route was
u_cfg.applied[21] into u_port3's configuration (-173.3 ps at SS). The
applied configuration is one register a bit that feeds all four copies, and
its wire length is the same for the placer wherever it stands between the
outermost copy pins, so the placer left it by the register file: on this
run's first placement the 74 applied registers stood at x = 52 to 72 um,
the copies' configuration pins at 57, 202, 347 and 492 um. A hook after
global placement (``TOP_CENTRE_SHARED=1``, place_global.tcl) takes each
register that feeds more than one copy, directly or through the inverter
that is its only load, takes off the buffers that timing-driven placement
had put on its net, and moves it and its inverter in x to the centre of
the loads' pins, before the chains are stitched. Its first two versions did
nothing (the nets reached the copies through the placement's buffers, and
the inverter's input net carries the register's own scan input until
stitching); the third moved 134 cells (the registers and inverters of 67
nets) by 214.9 um on average and took off 201 buffers. A version that
passed its buffer list to remove_buffers as one argument stripped every
buffer of a scratch copy (12,730), since remove_buffers takes names and
with none found strips all; the hook now checks that each name is found and
gone.

Both placements, on the same floorplan and views:

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Registers left in place
     - Moved to the centre
   * - placement, ideal clocks, worst arrival of the shared configuration
       at a copy
     - 158.0 ps (u_port2 and u_port3)
     - 96.1 ps
   * - tree step, after its functional repair
     - -102.3 ps (TNS -175.9 ns), 3,921 hold buffers
     - -29.2 ps (TNS -22.0 ns), 710 hold buffers
   * - tree step's shift session, before repair
     - hold -244.1 ps, 513 hold buffers
     - hold -183.1 ps, 1,320 hold buffers
   * - global route, after the clock balance
     - -297.5 ps (TNS -145.8 ns), overflow 250
     - -607.2 ps (TNS -129.5 ns), overflow 1,277
   * - the repair's own global route, before repair
     - -266.3 ps (TNS -50.2 ns)
     - -490.0 ps (TNS -93.7 ns), overflow 1,247

The moved cells stood where the legaliser put them, at the west end of the
pool macros (x = 240 to 260 um, y = 120 to 140 um), the mouth of the
corridor between the copies' north edge and the macros through which the
west spill bus, the refill broadcast and pool macro 0's read data pass: 872
of the 1,277 overflow units lay in that 20 by 20 um window, and its
congestion report names u_pool.u_spill_west.spill_data1 (855 entries) and
pool_refill_data (555) beside the moved nets. The detours on the global
route cost more than the shorter wires gained, so the trial was stopped
before its repair ended and the run went on from the placement with the
registers left in place; the hook stays in the flow, off by default. A
target outside the corridor (west or east of the pool macros) is not yet
tried.

Placement
=========

The placement kept (registers left in place) ended its repair at -1.8 ps
of setup at SS (TNS -1.8 ps), in the functional constraints with ideal
clocks at the top, on the copies' views from run port-13's tree step,
which carry the copies' insertion delay. This is within 5% of the period
(-47 ps); run top-1's placed figure had needed the views' clock latency set
to zero (runs/gbx_top_place.rst).

Global route and its repair
===========================

After the clock balance the copies' clk_port pins stood at 430.2 to 440.6
ps and their tck pins at 506.2 to 519.1 ps, the top's registers at 890.5
ps against the copies' 891.8 ps. The repair (``TOP_GRT_REPAIR=1``) read
-266.3 ps (TNS -50.2 ns) and hold -65.4 ps on its own global route;
repair_design mended 764 slew misses (395 cells resized, 311 buffers); the
setup repair visited 461 of 1,845 endpoints (507 cells resized, 301 of them
to a faster threshold voltage, 19 buffers, 4 clones, 18 buffers removed);
the hold repair put in 1,053 hold buffers for 731 endpoints. After it:
setup -181.4 ps (TNS -17.3 ns; run top-10: -173.3 ps, TNS -141.7 ns), hold
+1.4 ps, overflow 332, 1,566,749 um.

Detailed route
==============

The first detailed route started beside run port-13's second ECO round's
route. Eight minutes in, the partition's ECO route held 26.6 GB and the
top's 20.2 GB, with 2 GB of the machine's 47 GB left, so the top's route was
stopped by hand. It ran again alone from the saved global route (``make
top-route``, 8 threads, beside run top-12's early stages on 6), peaking at
22.9 GB, and stopped after its nine passes (``-droute_end_iter 8``) in 66
minutes with 45 markers left:

.. code-block:: text

   Completing 100% with 14654 violations.   (pass 0)
   ... 4353, 3162, 319, 221, 75, 46, 45
   Completing 100% with 45 violations.      (pass 8)

Of the 45, 37 are M5 spacing markers between VSS and a lane output pin at
the die's south edge (lane0_tx_data[473] at x = 127.8 um, among others):
each lane pin stands on M5, 0.4 um long, under its copy's pin, and the top's
M5 strap over the south channel's rows starts 0.517 um from the edge and
0.048 um beside the pin, so the wire that leaves the pin northward passes
the strap's end too close. The other 8 (3 shorts on M2 and M3, and end-of-line
and spacing markers on M3) lie in one spot at (331, 130) um, in the pool's
east spill multiplexers, whose gated data nets fan out to 64 and more
loads. Run top-10, built by the same floorplan and grid scripts, had ended with none, so
the pins are not new; its routes left them cleanly.

A scripted repair of the markers' 44 signal nets (their wires taken off,
global route of those nets alone, detailed route around the kept wires)
was tried on a copy of the routed database. Its first pass reached 100
markers at 30% and 21.2 GB, and the kernel ended it for memory 13 minutes
in, with the top's sign-off run and run top-12's global route beside it.
The script is not in the flow, and the layout was finished with the 45
markers: 41,181 standard cells (1,541 of the kit's hold buffers; 6,139 taps
and the fillers left out), the same netlist as after the repair at global
route.

Finish and sign-off
===================

The layout was finished to GDS on the views of run port-13's finished
layout. The whole ``signoff run`` (``-j 5 --record``, 120 minutes, beside
the top's netlist simulations and run top-12) read those views and the
partition's GDS, and ended SIGNOFF FAIL: 21 checks passed (DRC, equivalence,
bench, gate-level simulation, mutants, coverage, structure, grid, power,
macros, placement, parasitics, corners, size, constraints and goals among
them); routing and LVS failed on the router's markers, crossings on one
chain end, and levels on a stale pending row; slack, clocks, electrical and
IR drop are open.

.. list-table::
   :header-rows: 1

   * - Item
     - Run top-11
     - Run top-10 (partial run)
   * - func setup, SS
     - -254.9 ps (1,726 endpoints, TNS -51.4 ns)
     - -224.3 ps (2,205, TNS -73.9 ns)
   * - func setup, TT and FF
     - -116.8 and -28.3 ps (1 endpoint)
     - -77.0 ps at TT
   * - func hold, FF
     - -5.8 ps (88 endpoints, lane3_rx_data into u_port3)
     - -23.8 ps (1 endpoint)
   * - shift hold and output hold, worst
     - -17.7 and -15.7 ps at FF
     - -75.2 and -82.3 ps at SS
   * - capture hold and removal
     - -562.4 and -437.3 ps at SS
     - met
   * - slew, SS (every pin held to 320 ps now)
     - 2,009 pins, worst 1,484 ps at u_port3/test_mode
     - 259 pins, worst 841.8 ps
   * - clocks
     - clk_fab port skew 122.8 ps, tck in shift 548.6 ps, 12 clock pins
       over 60 ps of slew
     - not ended
   * - static IR drop, VDD and VSS (estimates)
     - 3.62% and 2.75%
     - 2.25% and 2.39%
   * - routing and LVS
     - 45 markers, 2 shorts
     - pass
   * - power at the peak-load workload (estimate)
     - 518.5 mW
     - 
   * - cells (synthesis, final)
     - 22,391 and 41,181
     - 22,398 and 37,075

The worst setup path runs from u_port3's status output sts_pool_spill into
the status counters across the strip, as in run top-10; the global route's
detours through the rows above the copies are described in
runs/gbx_top_run12.rst. In capture the port budgets are referred to the
clock pin of u_test.ir_shift[2] (191 ps at TT), a register on tck itself,
while the copies' capture registers sit behind their tck pins at 407 ps and
more, so every lane input into a copy misses hold by several hundred
picoseconds; run top-10's partial run met capture, and why the reference
moved was not traced. The capture hold at u_test.u_sync_run.stage[0]
(-562.4 ps) is a synchronizer's first stage fed from a tck register.

Crossings failed because chain 1 ended on u_sts.snapshot[133], whose
qualified crossing entry took the path into test_scan_out before the scan
path's own entry could; the entry now names its clk_fab destinations, and
``--only crossings`` on the same layout passes (20 of 20). The levels check
passed under its pending row, which is removed. A run of those checks with
LVS and routing on the same layout after these changes (``--only
crossings,levels,lvs,routing``) passed crossings and levels and read LVS
and routing open under their new pending rows.

Project checks on the final layout
==================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make sim-top``: four-state reset, scan flush through every chain
       (WS_INTEST and WS_EXTEST, each copy alone and all four, WS_BYPASS),
       wrapper, MBIST of all 39 macros with the stuck-macro run
     - pass
   * - ``make sim-faults-top``
     - each fault run fails as it must
   * - ``make scan-enable-proof`` and its fault
     - 4,170 of 4,170 pins at the top, 11,341 in the partition; the fault
       fails on its rewired flop
   * - ``make check-floorplan`` on both final layouts
     - 23 of 23 (top SLVT share 7.3%, partition 8.5%)
   * - ``make flat-timing``
     - fails: func setup -517.5 ps at SS, hold -46.0 ps at FF, capture
       hold -562.4 ps at SS (signoff/pending, flat_timing)
   * - ``make ir-maps``
     - runs/gbx_top_ir_vdd.png and runs/gbx_top_ir_vss.png
