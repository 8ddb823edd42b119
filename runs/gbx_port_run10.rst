==================================================
gbx_port, run port-10: the ECO that keeps the wires
==================================================

Run port-10 finished run port-9 (runs/gbx_port_run9.rst), which had
stopped in its second round's route. It started from run port-9's
databases in the build folder: round 1's routed partition and round 2's
repaired placement (the tree, the first route and both rounds from the
flows of commits 3279c9e and 234ba45, RTL 8c1d5a7, frozen). Its route
steps, its third round and its finish ran on the flow of commit de66e54,
on 8 threads. The flow of commit aead508 and later differs in its shift
sessions (below), so ``make`` from there does not rebuild this layout
exactly.

Routes that stop on markers
===========================

Round 2's route had stuck at 17 to 30 markers, mostly M2 shorts between
newly routed nets and kept wires, near the north edge (y = 106 to 117 um).
An attempt of the route now ends after 20 passes, the nets named in the
markers that it leaves (and the signal nets of a standard cell named in
one) lose their wires too, and the next attempt routes them with the rest.

.. list-table::
   :header-rows: 1

   * - Route
     - Attempt 1
     - Attempt 2
   * - round 2 (921 nets, 45,660 kept)
     - 2,337, 163, 90, 30, 29, 29, 18, then 17 from the tenth to the
       twentieth pass (16 M2 shorts, 1 cut spacing); their 33 nets, 16 of
       them kept until then, go into the next attempt
     - 937 nets: 2,427, 146, 62, 5, 4, 4, 0 (7 passes)
   * - round 3 (341 nets, 46,268 kept)
     - 1,064, 57, 33, 14, 13, 12, 12, then 6 to the twentieth pass; 14
       nets into the next attempt
     - 1,080, 54, 35, 6, 6, 0 (6 passes)

Round 3
=======

On round 2's routed parasitics the func SS session read setup at -136.6
ps (TNS -4.04 ns), on the same input port paths as after round 1: round
2's FF session had added 61 hold buffers after its SS session had
repaired setup to +0.9 ps. A session times only the corner it loads, so
the last round now runs the FF sessions first and ends with SS. Round 3
also mends the hold misses that repair_timing leaves (RSZ-0064) with a
delay cell at the pin where the SS session sees at least 60 ps of setup
slack.

.. list-table::
   :header-rows: 1

   * - Session, in order
     - Before
     - Repair
     - After, on the estimate
   * - func, FF
     - hold +9.8 ps
     - 9 hold buffers
     - hold +10.0 ps
   * - shift, FF
     - hold +10.7 ps
     - none
     - hold +10.7 ps
   * - shift, SS
     - hold +30.1 ps
     - none
     - hold +30.1 ps
   * - func, SS
     - setup -136.6 ps, hold +32.4 ps
     - 156 cells resized (148 to a faster threshold voltage), 16 hold
       buffers, 3 delay cells at u_tx.u_input.beat_data (-3.1 ps with 107
       ps of setup slack)
     - setup +1.2 ps, hold +2.4 ps

The estimate after each session times the nets it touched on wire load,
with no parasitics.

Sign-off
========

The whole sign-off run of the finished layout (``signoff run
signoff/gbx_port.toml --record``, five jobs) was cut off when the machine
it ran on was shut down. By then it had passed lock, placement, size,
grid, structure, design, LVS, equivalence, crossings, macros, bench,
parasitics, electrical, corners, power, coverage, IR drop, routing, DRC,
gate-level bench, mutants and RTL, and read slack open; clocks, sdc,
constrained, exceptions and the record had not run, so it has no verdict
and its figures are not in runs/signoff.csv. Electrical passed where run
port-8 had 5 slew pins and one capacitance pin over their limits. The
layout and the run's folder went with the machine.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS / TT / FF
   * - func and mbist
     - -42.3 ps (22 endpoints, TNS -0.40 ns; fab_tx_data[476] to
       u_tx.u_input.beat_data[476])
     - -1.9 / -5.6 / -6.5 ps (1, 5 and 7 endpoints; fab_tx_data[34] to
       u_tx.u_input.beat_data[34])
   * - shift and capture
     -
     - -55.2 / -44.7 / -37.5 ps (648, 1,968 and 3,501 endpoints;
       test_scan_in[6] to the scan input of u_tx.u_input.beat_data[381])

Run port-8 read setup at -56.8 ps (37 endpoints) and shift hold at -53.1
ps at SS.

A session of the flow's own timer on the final layout with the shift
constraints found no path to ``u_tx.u_input.beat_data[381]/SI``, the
worst shift hold endpoint at sign-off, and put the port budgets at
``u_tx.u_marker.spacing[0]``, where sign-off puts them at
``u_tx.u_egress.g_slot[2].beat[430]``. The shift mode holds test_scan_en
at 1, and OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, so every register behind a gate was untimed in the flow's
shift sessions, in the tree step's and in the ECO's, and got no hold
repair. Sign-off times them. With the scan enable held at the scan flops'
SE pins instead (commit aead508), the same session reads -55.2 ps at that
pin and the budgets at sign-off's register. The change has not yet run
through a repair.

The functional misses are on the input port paths again
(fab_tx_data[476] to u_tx.u_input.beat_data[476]). The func SS session
left them at +1.2 ps with their new nets on wire load, and their routed
wires cost 43 ps.

Not run
=======

The run's whole sign-off did not finish, and so neither the flat timing
of both levels (which reads the sign-off runs' netlists and parasitics)
nor the IR maps ran on this layout. ``make sim`` (23 runs, both
stuck-macro MBIST runs among them), the scan enable proof (11,341 pins;
its fault target fails as it must) and the floorplan check (23 of 23:
45,559 standard cells, 9.8% SLVT, 64.9% placed utilization) ran on the
finished databases of runs port-10 and top-7 and passed. The fault runs
of the netlist bench (``make sim-faults``) did not run.
