==================================================================
gbx_top, run top-13: the cell density capped at the pool pin edges
==================================================================

Run top-11's global route put all 244 of its congestion markers in two
columns beside the band under the pool pair, where the cells covered 33
and 42% of the area against 2 to 7% in the rest of the strip
(runs/gbx_top_run12.rst). Run top-13 caps the cell density in a 30 um
column on each side of the band, from the partitions up to 210 um, at 20%
(``TOP_POOL_EDGE_DENSITY=20``, tapcell.tcl), by partial placement
blockages that global placement honours. Its first attempt stopped in
detailed placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 76 instances:
   [ERROR DPL-0036] Detailed placement failed.

Detailed placement takes a partial blockage as a hard one, so the caps now
come off after global placement (place_global.tcl). The run restarted from
its floorplan, with run top-12's synthesis (the same RTL and constraints),
the views of run port-13's finished layout, on 8 threads, and stopped after
the clock balance at global route (``TOP_GRT_REPAIR=0``).

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Run top-11
     - Run top-12
     - Run top-13
   * - cells in the corner windows (25 by 28 um beside the band), placed
     - 33 and 42% of the area (at global route)
     - 
     - 17 and 16%
   * - placement's repair_design
     - 60 slew misses, 538 buffers
     - 139, 722
     - 459, 1,274
   * - placement, ideal clocks
     - -1.8 ps
     - -20.3 ps
     - -16.4 ps
   * - tree step, after its functional repair
     - -102.3 ps (TNS -175.9 ns)
     - -96.1 ps (TNS -58.8 ns)
     - -86.4 ps (TNS -88.1 ns), 495 hold buffers
   * - first global route, overflow
     - 250
     - 
     - 15
   * - global route, after the clock balance
     - -297.5 ps (TNS -145.8 ns)
     - -407.8 ps (TNS -171.7 ns)
     - -327.0 ps (TNS -212.6 ns), hold -27.4 ps
   * - the repair's global route, before repair
     - -266.3 ps (TNS -50.2 ns), overflow 332 after it
     - -440.1 ps (TNS -150.2 ns), overflow 345
     - -429.3 ps (TNS -128.9 ns), overflow 20, hold -75.8 ps

The cap moved the logic out of the pin-edge columns, mostly into the next
columns east of them (25% of the area at x = 350 to 385 um) and into three
clusters along the strip (runs/gbx_top_run13_cts.png), and the first global
route's overflow fell from 250 to 15. Timing did not follow: the placement
added 1,274 repeaters for the longer wires to the pin edges, and the
setup figure after the clock balance lies between runs top-11 and top-12.

The repair's global route (run as in grt_repair.tcl, before any repair,
in a session of its own) shows where the time went. The worst paths are
now the shared configuration from the register file at the west end into
u_port3 at the east end, across most of the strip, and the pool's refill data into
u_port0; the long segments still take 140 to 265 ps each:

.. code-block:: text

     1   64.6   31.2  139.6 1217.9 v place23548/Y (BUFx12f_ASAP7_75t_SL)
     1    6.3   44.7  264.7 1482.6 v wire25541/Y (BUFx16f_ASAP7_75t_SL)
     2   17.0   43.7  171.2 1697.6 v rebuffer26772/Y (BUFx6f_ASAP7_75t_L)
               275.3   91.4 1844.1 v u_port3/cfg_mkr_period_400[8] (gbx_port)
                            -429.3   slack (VIOLATED)

With the pin-edge congestion gone, the top's worst paths are the wires
that cross most of the strip in one cycle: the configuration's 74 applied
registers feed all four copies from one place, and the refill data from
the pool's centre reaches both outer copies. Neither can be mended by the
placement of the pool's logic alone; a register stage near each copy for
the configuration (each copy still taking the applied values in the same
cycle) or a retimed refill broadcast would be RTL changes, which the freeze allows only with a
report as their reason, and this run is such a report.

Not done
========

No repair at global route, detailed route or sign-off run. The cap stays
in the flow, off by default.
