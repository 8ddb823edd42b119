===========================================
gbx_port global and detailed routing, SS/FF
===========================================

Two runs took the partition past its clock tree. Run port-4 used the RTL of
commit 77c401c and the tree of runs/gbx_port_cts.rst. Run port-5 used the
RTL after the partition's timing and size work (commit 8c1d5a7) and the same
flow, on 4 threads (``make port-synth ... port-route FLOW_THREADS=4
PORT_BUILD=...``). Both repair at SS and FF with no hold margin.

Global route
============

Both global routes finished without overflow on M2 to M6 (port-4)::

  M2              309117        139367           45.09%             0 /  0 /  0
  M3              472749        264010           55.85%             0 /  0 /  0
  M4              364037        127557           35.04%             0 /  0 /  0
  M5              377345         99376           26.34%             0 /  0 /  0
  M6              263617         35302           13.39%             0 /  0 /  0
  Total          1786865        665612           37.25%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - port-4 (77c401c)
     - port-5 (8c1d5a7)
   * - cells after synthesis
     - 37,833
     - 32,464
   * - placement, setup WNS at SS
     - met
     - met
   * - clock tree, setup WNS / TNS
     - -4.8 / -12.4 ps
     - -7.4 / -7.4 ps
   * - clock tree, worst hold (SS and FF)
     - -2.2 ps
     - -2.3 ps
   * - clock tree, hold buffers
     - 7,694
     - 6,824
   * - global route, setup WNS after repair
     - +0.25 ps
     - -0.89 ps (``u_tx.u_egress.g_stream[2]`` gate enable)
   * - global route, hold buffers added / worst hold
     - 434 / met
     - 815 / met
   * - global-route overflow
     - 0
     - 0

Global-route parasitics cost the current RTL less than a picosecond after
repair, against -72 ps for the RTL of run port-1, so the remaining risk of
the partition is in detailed routing.

Detailed route
==============

Detailed routing of run port-4 was slow on 8 threads: pin access took 8
minutes, the first pass 30 minutes and the second 41::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 14817 violations.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 100% with 3117 violations.
  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 100% with 2550 violations.

At that rate the router would have needed many more passes of 20 to 40
minutes, so run port-4 was stopped in its fourth pass, after 2 hours 10
minutes, without a database.

The picture ``gbx_port_global_route.png`` (run port-5) shows the likely
cause, which the violation report has not yet confirmed: the bank macros
stand in pairs back to back, so each channel between pairs, about 9 um wide,
takes the pins of two macros (about 150 signal pins each on M4) and is also
filled with the write and read logic. Run port-5's first detailed route was
stopped at its pin access to free the cores for run port-4; a second one,
limited to the first pass, writes the violation report that can locate them.

Run port-6: detailed route to zero violations
=============================================

Run port-6 (the tree of runs/gbx_port_cts.rst, 1,320 plus 701 hold buffers
instead of 6,824 plus 815) was routed on 10 threads with a violation report
after every pass (``DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step
1``). Run port-5's own detailed route had been stopped after its first pass
(15,356 violations, 20,228 after repair, 24 minutes on 10 threads) once run
port-6's tree showed the smaller hold fix.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after the pass
   * - 0
     - 19,574
   * - 1
     - 4,074
   * - 2
     - 3,433
   * - 3
     - 164
   * - 4
     - 7
   * - 5
     - 0

The report after pass 1 settles the question that run port-4 left open:
the violations were spread evenly over the standard-cell bands (no 10 um
square held more than 97), and not gathered in the bank channels. Most were
end-of-line rules on M2 (1,926 ``Lef58EolKeepOut`` and 367
``Lef58SpacingEndOfLine`` on M2, 421 spacing on M3), the usual cost of pin
access at this cell density, which the router's later passes clear. The
detailed route took 1 hour 14 minutes (1 hour 20 minutes with pin access):
377,225 um of wire and 502,259 vias, 66% utilization (10,413 um2 of cells
and macros) by the router's count.
