===================================
gbx_port sign-off, run port-6
===================================

The whole ``signoff run signoff/gbx_port.toml`` on run port-6's finished
partition (``6_final.odb`` and ``6_final.gds`` of the flow at commit
6d6c2c4, RTL 8c1d5a7) ended::

  SIGNOFF OPEN gbx_port (not signed off): 24 passed; open: ir, slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record

It took 57 minutes, most of it in the timing audits (one session for each
mode, port by port over 3,272 ports). Passed: lock, placement, grid, size,
structure, design, macros, equiv, parasitics, bench, corners, coverage,
crossings, lvs, gatesim, power, drc, routing, mutants, rtl, exceptions,
clocks, constrained, sdc. The run wrote its main figures to
``runs/signoff.csv`` (``--record``).

A first run on the same layout, before the pending list was brought up to
date, was stopped in its timing audits; it differed only in failing each
check that a stale pending row named.

Open items
==========

Slack (SS, TT and FF, 5% derates, 10% on the bank macros)::

  fail setup/func/SS: -0.021582 ns, u_tx.u_buffer.queue_mask[6]$_DFF_P_/QN to
    u_tx.u_buffer.g_bank[5].u_ram.u_macro/wdata_in[46]; 10 of 23456 endpoints miss
  fail hold/func/FF: -0.00872 ns, cfg_jitter[3] to jitter[3]$_DFFE_PN_/D;
    262 of 23445 endpoints miss
  fail hold/shift/SS: -0.26746 ns, u_wrapper.mbist_run$_DFFE_PN0P_/QN to
    u_wrapper.u_start_sync.stage[0]$_DFF_P_/D; 77 of 23456 endpoints miss
  fail output_hold/shift/SS: -0.13869 ns, u_wrapper.wby$_DFFE_PN0P_/QN to test_wso
  fail hold/shift/FF: -0.16356 ns, 411 of 23456 endpoints miss

(mbist repeats func, capture repeats shift). The flow repairs hold in the
functional constraints only. In scan shift ``tck`` reaches the wrapper's
registers on its own short tree and the core's registers through the clock
multiplexer and the functional tree, about 250 ps later, which is believed
to be the cause of the shift misses.

Electrical: eight pins over the slew limit at SS (343 ps against 320 ps,
``u_rx.u_output.data_n[109]`` and a wrapper chain anchor), in every mode;
and the eight ``test_scan_in`` ports meet their chains' first scan inputs
with no buffer, because the chains are stitched after the ports are
buffered.

IR drop (static, typical corner, the workload's 115.5 mW with 5 mW for each
bank macro, so an estimate)::

  fail drop/VDD: 1.1569 % (at most 1), 8.1 mV at u_tx.u_buffer.g_bank[2].u_ram.u_macro
  fail drop/VSS: 1.342 % (at most 1), 9.39 mV at u_tx.u_buffer.g_bank[5].u_ram.u_macro

The maps (``make ir-maps``: ``gbx_port_ir_vdd.png``, ``gbx_port_ir_vss.png``,
white to red over the drop, grey where there is no node) show the worst
drop at the macros' own nodes and along the rows that meet the macros'
upper edges. The macros' power reaches the grid only through the M4 to M5
connections over each macro.

ECO attempt
===========

``flow/gbx_port/eco.tcl`` (``make port-eco``) loads the routed database in
the shift mode's constraints, buffers each ``test_scan_in`` port, repairs
hold (157 endpoints, 75 buffers, hold met on the estimate), legalizes and
routes the change. Its detailed route reached 206 violations after its
second pass and then stopped::

  [ERROR DRT-1231] Pin u_tx.u_buffer.g_bank\[5\].u_ram.u_macro/raddr_in[3] does not have access point

on a net that the ECO did not touch, so no database was written and the
finished layout above is the router's own.

A second attempt took the wires off the 1,735 nets at the bank macros'
pins before the detailed route, so that they are routed again on their
guides. It routed clean in 1 hour 30 minutes on 5 threads, beside the
top's route (violations after each pass: 6,666, 304, 220, 6, 4, 4, 0) and
wrote ``5_4_eco_shift.odb``. That database is not yet finished, judged or
used by the top: the layout and figures above are run port-6's router
database, and the next step is to finish from the ECO's database and run
the sign-off again.

Other figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 32,455
   * - standard cells in the final netlist
     - 46,512 (8.0% SLVT)
   * - cell area
     - 7,806 um2
   * - wire length
     - 377,225 um
   * - power (workload, typical)
     - 115.5 mW (estimate)
   * - timed endpoints / exceptions
     - 100,314 / 33
