======================================
gbx_top, run top-4: rebuilt from RTL
======================================

Run top-4 rebuilt the top from synthesis with the flow of commits 7dd1e65
to the commit that records it (RTL 8c1d5a7, frozen), beside run port-7 of
the partition, on 6 threads (10 for the detailed route). The copies' views
were written from run port-7's database after its tree (``4_cts``) for
placement and the tree, and from its finished layout for the final report
and sign-off: the tree was balanced to views whose insertion delay is that
of the partition's placement estimate, not of its extraction.

Synthesis and placement
=======================

22,398 cells after synthesis; 35,440 placed (8,500 of them port buffers).

The placement repair's first attempt, with the views of run port-7's
placement, started at setup -5,937 ps and hold -2,662 ps and was stopped:

- setup: the flow's copy of the SDC, written after the floorplan, keeps
  none of the source's ``set_disable_timing`` on the copies' timing checks
  (no ``-from clk_port -to test_scan_*`` line in ``3_place.sdc``), so the
  copies' scan inputs were timed against ``clk_port``: -3,288 ps at
  ``u_port0/test_scan_in[7]`` once the views came from the partition's tree.
  ``place_repair_pre.tcl`` reads the source SDC again.
- hold: before the tree the clocks are ideal while the copies' views hold
  their inputs against the copies' own insertion delay, so every path into
  a copy reads as a hold miss (run top-3 took 2,029 hold buffers here).
  Placement now repairs setup only.

The repair then ended at -5.6 ps (TNS -6.1 ps, ``u_port3`` to
``u_pool.u_spill_east.beat_data[1]``) with no hold buffer.

Clock tree
==========

The copies' clock pins hang on the port clock's own tree. Before balancing
they arrived 92 ps apart at SS (copies 0 to 3: 355.7, 277.4, 263.2 and
326.4 ps); in a first trial of this run's tree all 1,019 lane transmit
outputs of copies 1 and 2 missed output hold (worst -51 ps at FF) while
those of copies 0 and 3 met it by 10 ps. ``balance_block_clocks`` now
brings each copy's pin to the latest (355.7 to 366.0 ps after 0 to 5
``BUFx4f``).

.. list-table::
   :header-rows: 1

   * - Group (SS, late, estimate)
     - Before the hooks
     - After
   * - copies' registers (target)
     -
     - 807.8
   * - ungated top registers
     -
     - 801.5 (14 root buffers)
   * - ``u_pool.u_refill_gate``
     - 1135.4
     - 827.8
   * - ``u_pool.u_spill_west``
     - 1167.3
     - 798.8
   * - ``u_pool.u_spill_east``
     - 1209.7
     - 815.1
   * - ``u_cfg.u_applied_gate``
     - 910.1
     - 836.4
   * - ``u_sts.u_snapshot_gate``
     - 949.2
     - 823.0
   * - pool macros (target 843.4)
     - 868.8 to 901.9 in the first trial (one stage from the nearest leaf)
     - 845.7, 914.2 and 850.5 (fed from the tree net predicted to suit)

The first trial's hold repair found 2,251 endpoints (1,019 of them lane
transmit outputs of copies 1 and 2, 525 pool-macro write-data pins, the
rest the pool's registers fed by the copies) and stopped at the resizer's
buffer limit (RSZ-0060) after 8,512 hold buffers. With the copies balanced
and the macros fed anew, hold repair found 995 endpoints and inserted
2,560 hold buffers. Setup repair ended at -147 ps, and the hold buffers
took it to -313.8 ps (TNS -124 ns) with hold at -11.9 ps, on the tree
step's estimate.

The shift session (``shift_hold.tcl``, shift constraints) found 1,856
endpoints short of hold, worst -519.3 ps at
``u_test.u_sync_run.stage[0]``: in scan shift every register runs on
``tck``, the test controller's registers on ``tck`` directly and the others
behind the clock multiplexers and the tree delayed to the copies'
arrival. It inserted 3,109 hold buffers (hold +9.9 ps after). The top then
held 42,117 cells.

Routing
=======

Global routing (``grt.tcl``, 6 threads, the tree's non-default rules off)
ended with 311 overflow after its 10 extra iterations (run top-3: 13,059)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1903631        401500           21.09%             4 /  1 / 28
  M3             2387168       1022646           42.84%             1 /  2 / 22
  M4             1824080        430060           23.58%             3 /  0 / 145
  M5             1814577        435852           24.02%             0 /  2 / 38
  M6             1209501        275759           22.80%             3 /  1 / 54
  M7              840297         88341           10.51%             0 /  3 / 24

With no repair after global routing, the global-route parasitics put the
top at setup -738 ps (TNS -527 ns) and hold -87 ps, in the flow's copy of
the constraints.

With the overflow a fortieth of run top-3's, the detailed route's cap went
from two passes to nine (``-droute_end_iter 8``). On 10 threads it took
72 minutes and ended with 101 violations::

  19,004  3,539  2,881  196  109  107  107  106  101

A first attempt on 10 threads was killed by the kernel for memory (22 GB)
while the detailed route of the earlier two-pass setting, whose process
the restart had not stopped, still ran beside it; the run above is the one that
followed. The flow's antenna check after the route found no violation (the
kit has no antenna rules) and took about 15 minutes.

Finishing
=========

The final report stopped in its drop analysis (PSM-0021: M8 and M9 have no
resistance in the platform); ``final_report_pre.tcl`` now gives them the
extraction rules' sheet figures. The GDS merges run port-7's partition
four times with the pool macros' views: 169.5 MB. The final netlist holds
42,117 cells besides the four copies and three pool macros (the flow's
cell report: 19,980 timing repair buffers, 606 clock buffers, 4,190
sequential cells, 6,139 taps). The flow's own static drop at the top was
12.1 mV on VDD and 9.0 mV on VSS (1.7% and 1.3% of 0.7 V, its own sources;
sign-off judges with the bumps).

Sign-off (first whole run of the top)
=====================================

``signoff run signoff/gbx_top.toml -j 10 --record`` on the finished layout,
the first whole run of the top, took 65 minutes (most of it in the timing
audits, port by port, and the DRC deck) and ended::

  SIGNOFF FAIL gbx_top (not signed off): 18 passed; failed: equiv,
  structure, crossings; open: routing, ir, drc, lvs, slack, clocks,
  electrical, levels; not applicable: frozen, antenna, rebuilt, faults,
  record

The three failures had no pending row when the run began (they are listed
now). Besides the passes (lock, size, placement, design, grid, coverage,
bench, gatesim, parasitics, corners, macros, power, mutants, rtl,
constrained, exceptions, sdc, goals), its findings were::

  PASS  size, placement, design, grid, coverage, bench, gatesim,
        parasitics, corners, macros, power
  FAIL  structure    24 unread inputs not listed under [[allow]]
  FAIL  crossings    6,668 crossings with no [[crossing]] entry
  FAIL  equiv        4,166 of 4,190 registers' next states and the eight
                     scan outputs differ from the synthesized netlist
  OPEN  slack        func setup -805.2 ps at SS (5,022 endpoints), hold
                     -133.1 ps at SS; shift hold -361.0 ps; output hold
                     -50.8 ps at FF on copy 2's lane outputs
  OPEN  electrical   5,224 pins over the slew limit at SS, worst 218.9 ns
                     at the SE pins of the unbuffered scan enable
  OPEN  ir           error: no bump source on an M9 strap
  OPEN  lvs          one short, VSS to two lane transmit pins
  OPEN  routing      101 markers, all on M5 at the south edge
  OPEN  drc          4 M5.AUX.3 markers (M5 bends) at the same pins
  OPEN  clocks       port skew clk_fab 136.4 ps at SS (against 100), tck
                     in shift 527.8 ps (against 500); 16 clock pins over
                     60 ps of slew at TT
  OPEN  levels       the partition's own run is OPEN, not PASS

What they show:

- The scan enable is unbuffered: the functional constraints hold
  ``test_scan_en`` at 0, and placement's repair leaves a net under case
  analysis alone. The partition frees it for that step
  (``place_resize_pre.tcl``); the top did not. The top now has the same
  hook; run top-4 predates it.
- Every routing marker lies on M5 at y = 0.5 um, between the VSS strap along
  the core's south edge and the lane transmit pins there: the top's pin
  script does not keep its M5 pins off the supply straps, as the
  partition's does.
- The bump sources of ``signoff/gbx_top.toml`` were written from the planned
  grid, but ``pdn.tcl`` draws the M9 pairs VSS first and 0.8 um before the
  planned centres (read off the database: VSS straps centred at 4.2 um +
  10 um steps, VDD at 9.2 um), so no source lay on a strap. ``bumps.tcl``
  now writes the straps as drawn, inside the core only. A run of the ir
  check alone with those sources read VSS at 7.6% (53.4 mV, limit 1.4%)
  at ``u_port2``: the copies' supply reaches the top's grid poorly, which
  is left for the next pass at the top's grid.
- The crossings and equivalence failures are new with this first whole run
  and are not yet understood beyond what ``signoff/pending`` says.

Flat timing
===========

``make flat-timing`` (both final netlists, each copy's SPEF by ``-path``)
first stopped on its own faults, which this run exposed: the SPEF names
(``SS.spef`` and ``FF.spef``, not the corner names), the partition's port
exceptions, which become hierarchical pins in the flat netlist and are now
passed through (``-through``), the top's bound on the copies' scan inputs
likewise, and ``all_fanin``/``all_fanout``, which sta lacks
(``get_fanin``/``get_fanout``). Then::

  func SS     setup -805.2 ps (TNS -641.7 ns)   hold -133.1 ps
  func FF     setup -370.4 ps (TNS -5.6 ns)     hold -149.1 ps
  shift SS    setup met                         hold  -67.2 ps
  shift FF    setup met                         hold -127.7 ps
  capture SS  setup met                         hold -361.0 ps
  (mbist as func, capture FF hold -317.5 ps)

  clocks SS: port registers u_port0 914.5, u_port1 832.1, u_port2 807.2,
             u_port3 860.6 ps; top registers at the pool ports 963.9 ps
             (+110.3 ps from the copies' mean)

The copies' clock pins, balanced on the placement estimate to within 10 ps,
arrive up to 107 ps apart once routed and extracted, and the top's
registers at the pool ports lag the copies' registers by 110 ps (89 ps at
FF). That spread, not the logic, is believed to drive most of the top's
setup and hold misses.
