=====================================================================
gbx_port, run port-14: the mended receive window and link-fall gating
=====================================================================

Run port-14 rebuilds the partition from an empty build folder from the RTL
of commit c4dc780 with the flow of run port-13 (commit cc1b0a8 and its
successors, unchanged for the partition), on 8 threads. The RTL differs
from run port-13's in three places: the receive window sends complete beats
ahead of timed-out lone blocks, the window has 7 blocks instead of 6, and
the receive output register and the transmit credit are gated with the
value that ``fab_link_up`` loads at its falling edge. A first attempt with
a window of 6 blocks was stopped in its first detailed route when a bounded
search found a legal input that drops a block from a window of 6; it
decided nothing about the layout.

Up to the first route
=====================

.. list-table::
   :header-rows: 1

   * - Stage
     - Run port-13
     - Run port-14
   * - cells after synthesis
     - 32,455
     - 34,468
   * - tree step, shift session before and after repair
     - -145.1 ps, +9.2 ps
     - -152.7 ps (606 hold buffers), +10.0 ps
   * - global route
     - 482,019 um, no overflow
     - 507,116 um, no overflow
   * - first detailed route
     - clean after 6 passes, 25 minutes
     - clean after 9 passes (23,731, 5,714, 5,093, 388, 40, 10, 3, 3,
       0), 36 minutes

The larger window adds 2,013 cells at synthesis (one slot of 257 data
registers, its beat multiplexer input and the wider pair relations) and
about 25,000 um of wire.

ECO
===

Round 1 on the first route's extracted parasitics (after: the session's
own estimate on its touched nets):

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After
   * - trim, SS and FF
     - setup -59.4 ps (TNS -1.4 ns)
     - 391 of 828 hold buffers made smaller
     -
   * - func, SS
     - setup -25.0 ps
     - 57 nets changed
     - setup +10.1 ps
   * - shift, SS
     - hold +23.4 ps
     - none
     -
   * - capture, SS
     - hold -243.7 ps
     - 22 nets changed
     - hold +14.9 ps
   * - func, FF
     - hold -8.0 ps
     - 136 nets changed
     - hold +10.0 ps
   * - shift, FF
     - hold +2.9 ps
     - hold buffers
     -

Its route's first attempt stopped on DRT-1231 at
``u_tx.u_pool.g_fifo[1].entry_n[187]``'s SE pin; the second, with that net's
wires taken off, stuck at one marker for 20 passes; the third, with the
marker's two nets added, routed clean.

Round 2 (the last round's order, FF first and SS last):

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After
   * - trim, SS and FF
     - setup -238.4 ps (TNS -17.3 ns)
     - 329 of 717 hold buffers made smaller
     -
   * - func, FF
     - hold -1.9 ps
     - 31 hold buffers
     -
   * - shift, FF
     - hold +9.5 ps
     - 11 hold buffers
     -
   * - capture, FF
     - hold +0.2 ps
     - 73 hold buffers
     -
   * - capture, SS
     - hold +21.4 ps
     - none
     -
   * - shift, SS
     - hold +24.5 ps
     - none
     -
   * - func, SS
     - setup -76.1 ps (TNS -3.4 ns)
     - 205 nets changed
     - setup +10.1 ps, hold at SS +1.1 ps

As in run port-13, the FF sessions' hold buffers cost setup at SS on the
input paths, and the last session's setup repair left hold at SS close to
zero, the case for the hold round that follows. Its route's first attempt
left 11 markers (12 nets) after 20 passes; the second attempt routes those
nets again.

Hold round
==========

On round 2's routed wires, the twelve listing sessions (endpoints under the
10 ps margin, worst hold before any change):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - 5 (+2.4 ps)
     - 12 (-4.3 ps)
     - 20 (-5.4 ps)
   * - mbist
     - 5 (+2.4 ps)
     - 12 (-4.3 ps)
     - 20 (-5.4 ps)
   * - shift
     - 1 (0.0 ps)
     - 1 (+7.0 ps)
     - 2 (+8.5 ps)
   * - capture
     - 6 (-5.2 ps)
     - 20 (-9.7 ps)
     - 33 (-9.0 ps)

The SS session merged them into 33 pins, nearly all fabric data inputs into
``u_tx.u_input.beat_data``, and put in 31 hold buffers (HB1 to HB4); it left
2 pins whose SS setup an HB1 would have taken under its 5 ps margin. After
it, on the estimate: setup +7.8 ps and hold +21.4 ps at SS.

Hold round, finish and views
============================

The hold round's route was run again from its repaired database, with the
two nets of the first attempt's marker routed along (``make -f
flow/gbx_port/port.mk port-eco-route ECO_ROUND=h
ECO_ROUTE_INPUT=5_4_eco_h_1.odb``; from the root Makefile the target ran the
top's sessions, mended by commit e3f77fb): clean in one attempt, 11.5
minutes, 18.3 GB at its peak::

  [INFO DRT-0199]   Number of violations = 0.

The trim (``make -f flow/gbx_port/port.mk port-eco-trim``) took none of the
31 hold round buffers out::

  ECO holdtrim: 31 hold round buffers, 0 taken out

The finished layout holds 47,867 standard cells, 6,136 of them the kit's
hold buffers (run port-13: 46,431). Its views were written one corner a
session (``make -f flow/gbx_port/port.mk port-abstract``).

Sign-off
========

The first whole sign-off run (``-j 8``, on commit e3f77fb, RTL of commit
c4dc780) passed every check but two gate-level items::

  fail synth/test=registers: fails from ones: BENCH FAIL, after: ERROR bench cycle 200 (188000):
    reset value: register 004 reads 00000001, expected 00000000

Register 0x004 is CTRL. With every register at 1 from power-up, the
configuration's acknowledge (``gbx_cfg``, top RTL, which the partition's
gate-level runs read around the copies' netlists) held its power-up value
through the ``clk_port`` reset, so CTRL.APPLY read 1 with the port domain
still in reset. Commit f517350 clears the acknowledge while the
synchronized ``rst_fab_n`` holds the request down, with a unit bench that
fails without it. The run was stopped in its timing sessions; a second
whole run on commit f517350 passed every check but ``record``, whose
figures were still run port-13's (synthesis 32,455 against 34,459 cells,
wire 401,023 against 418,420 um). A third whole run with
``--record``, on commit 1b650fb (which changes only the top's flow), took
43 minutes and ended::

  SIGNOFF PASS gbx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench then gained the mutant cases (commit e6061d7), and a fourth whole
run with ``--record`` on that commit (65 minutes at ``-j 6``) ended with
the same verdict, every check passing again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run port-13
     - Run port-14
   * - setup slack, worst over modes and corners
     - +0.08 ps
     - +7.4 ps
   * - hold slack, worst over modes and corners
     - +8.4 ps
     - +8.8 ps
   * - cells after synthesis (sign-off's count)
     - 32,455
     - 34,459
   * - cell area
     - 7,727.8 um2
     - 7,945.7 um2
   * - wire
     - 401,023 um
     - 418,420 um
   * - power at the peak-load workload (estimate)
     - 115.9 mW
     - 116.1 mW
   * - static IR drop, VDD and VSS (estimates)
     - 0.47%, 0.48%
     - 0.38% (2.63 mV), 0.51% (3.59 mV)

On the finished layout: ``make port-input-proof`` (1,646 functional inputs,
none failed) and its fault target (fails on ``fab_tx_data[0] -> SI`` as it
must), the scan enable proof of the partition (11,623 of 11,623 pins) and
``make ir-maps`` (runs/gbx_port_ir_vdd.png, runs/gbx_port_ir_vss.png).
``make sim-port`` on the final netlist passed its eight runs (four-state
reset of the RTL and of the netlist, scan flush through all eight chains
in WS_INTEST, WS_EXTEST and WS_BYPASS, the wrapper, and MBIST with and
without a stuck bank macro). Not run on this layout: flat timing, the floorplan check and
the hand-off views, which need a finished top.
