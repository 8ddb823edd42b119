======================================================
gbx_top, run top-7: the copies balanced on global route
======================================================

Run top-7 took run top-6's tree (runs/gbx_top_run6.rst: the grid of
commit a0f4fbc, test_mode buffered, the platform's clock wire) and routed
it on the flow of commit 11f7558, on 8 threads. Its global route read the
partition views of run port-9's first route, whose clock wires run
port-10 keeps; its finish merged run port-10's layout and views.

Balance after global routing
============================

In run top-5 the copies' clk_port pins, balanced within 10 ps on the
placement estimate, came 8 to 117 ps later once routed, because the nets
that feed them climb out of the copies' pin band and cross the pool
macros on M6. The global route's estimate had come within 10 ps of the
extracted arrivals. ``grt.tcl`` now runs the tree's hooks again after its
global route, on the router's parasitics: the copies' clk_port and tck
pins, the register root, and a stage at each clock gate whose registers
arrive early. Each estimate legalizes the new stages and closes the
router's incremental pass before it times.

.. list-table::
   :header-rows: 1

   * - Pin, SS, global-route estimate
     - Before the hooks
     - After
   * - u_port0/clk_port to u_port3/clk_port
     - 434.8, 421.8, 418.1, 381.2 ps
     - 434.8, 439.9, 437.8, 437.0 ps (5 stages)
   * - u_port0/tck to u_port3/tck
     - 447.4, 473.1, 487.5, 533.1 ps
     - 536.2, 544.9, 563.8, 533.1 ps (10 stages)
   * - the top's registers on the root
     - 903.5 ps against the copies' 899.6 ps
     - one stage at the root; the five gated groups 901.1 to 923.9 ps,
       none early

Setup on the global route read -261.9 ps (TNS -118.4 ns), against -258.6
ps and -76.1 ns on run top-6's global route before the hooks. The worst
path is the MBIST start synchronizer (u_test.run_request to
u_test.u_sync_run.stage[0]), bounded by a 941.2 ps maximum delay, on
which the shift session had put ten HB4 hold buffers (1.0 ns) at a D pin
that shift never samples.

Routing
=======

Detailed routing ended with no violation after 8 passes (18,118, 3,629,
2,709, 182, 50, 46, 38, 0) in 50 minutes, at 24.3 GB, alone on the
machine (run top-5: 2 markers left after 9 passes).

.. image:: gbx_top_final.png

The finished top of run top-7.

IR drop
=======

Sign-off read the static drop at 2.58% on VDD (18.0 mV) and 2.42% on VSS
(16.9 mV), against 1.4%, both at clkbuf_macro_1_1 (288.95, 237.87 um), a
clock buffer in the row between pool macro 1 and the die's north edge
(estimates on typical-only SRAM power; run top-5: 6.20% and 7.59% at the
copies). That row is fed along its rails from the ends of the macro,
where the strip's straps stop. The project's check with each copy's load
spread along its pin straps (``make ir-spread``, on the routed top before
finishing, with run top-5's per-cell power) reads 3.84% and 2.91% at the
same cell, the pool macros at 1.33 to 1.56% and the copies at 0.83 to
1.06% (VDD) and 0.76 to 0.94% (VSS), where the solver's three-point model
of each copy reads the copies at 1.90 to 2.47% and 1.72 to 2.37%. The
fault target of that check (``make ir-spread-fault``, the three-point
model) exits 1 as it must.

Sign-off
========

The whole sign-off run (``signoff run signoff/gbx_top.toml --record``,
five jobs) was cut off when the machine was shut down. It had passed
lock, size, placement, structure, design, crossings, grid, equivalence,
parasitics, corners, macros, power, LVS, routing and gate-level bench,
and read electrical, slack and IR drop open; DRC, clocks, levels and the
record had not run, so it has no verdict and no figures in
runs/signoff.csv. Routing passed (run top-5: 2 markers). The layout went
with the machine.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS / TT
     - Hold, SS / TT / FF
   * - func and mbist
     - -284.0 / -42.8 ps (3,172 endpoints at SS, TNS -147.4 ns;
       u_cfg.applied[21] to u_port3/cfg_mkr_period_100[9])
     - -11.6 / -33.1 / -43.9 ps (362 endpoints at FF;
       u_port2/pool_spill_data[436] into the pool's spill registers)
   * - shift
     -
     - -311.7 / -222.6 / -172.2 ps (4,259 endpoints at FF;
       u_cfg.copy[27] to the scan input of u_cfg.applied[61]); removal
       -8.3 ps at FF (rst_port_n into u_reset_sync)

Run top-5 read -378.0 ps of setup, -122.0 and -139.6 ps of hold and
-259.9 ps of shift hold. The flow's shift sessions held test_scan_en at 1,
so u_cfg.applied and every register behind a clock gate were untimed
there and got no hold repair (the cause found on run port-10, mended in
commit aead508). The top gets no setup repair after its tree, and the
setup misses follow the copies' clock pins, re-balanced after global
routing to 434.8 to 439.9 ps.

Electrical: 1,275 pins over the slew limit at SS (474 at TT, 449 at FF),
the worst 684 ps at _33388_/A2 and 664 ps at u_pool.refill_data[101]/SI,
and 10 pins over the capacitance limit (place20839/Y, 108.2 fF against
92.16 fF); the top gets no slew repair after its tree. The finished
netlist holds 40,182 standard cells against the ceiling of 36,000.

Not run
=======

Flat timing and the IR maps read the sign-off runs' folders, which were
not complete, and did not run on this layout. ``make sim``, the scan
enable proof (4,170 pins) and the floorplan check (23 of 23: 40,182
standard cells, 7.0% SLVT, 34.0% of M7 reserved) ran on the finished
databases and passed.
