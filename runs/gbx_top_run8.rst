=========================================================
gbx_top, run top-8: a trial on the partition's tree views
=========================================================

Run top-8 rebuilt the top from a clean build folder to its global route, on
6 threads beside run port-11 (runs/gbx_port_run11.rst), to judge two flow
changes before the partition is finished: the scan chains ordered by clock
domain (commit 80aa6f9) and a repair on the global route's parasitics.
It read the partition's views written from run port-11's tree step
(``make port-abstract PORT_ABSTRACT_STAGE=4_cts``), not from a routed
partition, so its clock pins are balanced to that step's insertion delay
(453 ps at SS from the copies' clk_port pins to their registers), and its
figures judge the flow, not a layout to sign off. It stopped at the global
route by design; it has no detailed route.

Tree step
=========

The hooks brought the copies' clk_port pins to 401.1 to 409.6 ps and their
tck pins to 471.3 to 481.3 ps, and the top's registers to 856.5 ps
against the copies' registers at 854.1 ps, on the placement estimate at
SS.

.. list-table::
   :header-rows: 1

   * - Tree step session
     - Run top-6 (chains in one serpentine, scan enable held at the port)
     - Run top-8 (chains by domain, scan enable held at the scan flops)
   * - func: setup after repair
     - -120.5 ps (TNS -35.6 ns)
     - -231.7 ps (TNS -378.6 ns; worst u_port0/fab_tx_data[497], a
       fabric input into copy 0)
   * - func: hold buffers added
     - 3,309
     - 1,892
   * - shift: endpoints under the margin, worst, buffers added
     - 1,465 buffers
     - 2,736, -522.3 ps, 3,742 buffers

Runs top-6 and top-8 read different partition views (run port-9's first
route and run port-11's tree step), so the functional figures do not
compare the flows alone. The shift session now times the registers behind the top's clock gates
(u_cfg.applied among them, run top-7's worst shift endpoint at sign-off,
-311.7 ps), and so it adds more buffers than run top-6's did.

Global route and its repair
===========================

The clock balance on the global route's parasitics (grt.tcl) left setup
at -499.2 ps (TNS -491.7 ns), hold at -39.5 ps, and 252 gcells over
capacity. The worst paths ran from u_port3/pool_spill_valid into the
east spill registers::

    402.0  402.0   clock network delay (propagated)
    609.1 1011.1 ^ u_port3/pool_spill_valid (gbx_port)
    ...
    110.2 2104.5 ^ u_pool.u_spill_east.beat_data[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    731.7 1672.9   clock network delay (propagated)
          -499.2   slack (VIOLATED)

A repair on those parasitics first stopped on EST-0104 (inconsistent
parasitics state) in the balance's own session, and so runs in a session
of its own (grt_repair.tcl), which routes again (8 minutes on 6 threads)
before it repairs. There repair_design mended 806 slew misses (418 cells
resized, 341 buffers), and setup repair took the worst slack from -484.8
to -230.6 ps in its first 260 moves, after which the copies' fabric
inputs stood worst (u_port1/fab_tx_data[452]); it ran on past 2,400 moves
without gain, -max_iterations did not bound it, and it was stopped. The
step stays off by default (``make top-grt TOP_GRT_REPAIR=1`` runs it).

The fabric inputs' miss came from the partition's view. A session of the
partition's tree step with its functional constraints found two HB4 hold
cells (256 ps at SS) on fab_tx_data[452] to u_tx.u_input.beat_data[452]/D,
put there by the shift session on a data pin that shift does not sample
(runs/gbx_port_run11.rst), and the view asked the copies' fabric inputs to
arrive 43 ps after their clk_port pin.

Second trial: views and shift constraints mended
=================================================

The top's tree was built again from the same placement on views written
from run port-11's mended tree step (commit 5c52b4f), and its shift
session ran with the copies' functional inputs cut (commit 4b9ab9b), to
its global route and clock balance (no repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - Second trial
   * - tree step, func setup after repair (placement estimate)
     - -231.7 ps (TNS -378.6 ns)
     - -87.3 ps (TNS -130.6 ns)
   * - tree step, shift: endpoints under the margin, buffers added
     - 2,736 and 3,742 (copies' inputs held; 4,087 and 5,313 with the
       second trial's views)
     - 585 and 630
   * - standard cells after the tree
     -
     - 37,994 (ceiling 36,000)
   * - global route, after the clock balance: setup, TNS, hold
     - -499.2 ps, -491.7 ns, -39.5 ps
     - -257.4 ps, -142.9 ns, -79.4 ps
   * - global route overflow
     - 252
     - 335

The balance put the copies' clk_port pins at 433.0 to 440.4 ps and their
tck pins at 542.8 to 554.9 ps. A session that routed the result again
sorted the 3,083 setup misses it read (worst -339.5 ps) by start and end:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst
   * - the top's fabric inputs into the copies' fab_tx_data (four copies)
     - 2,056
     - -43.9 to -108.5 ps
   * - u_port3/pool_spill_valid into the east spill registers (the enable
       of 497 registers, across the strip)
     - 497
     - -339.5 ps
   * - the top's core reset register into the pool's state
     - 318
     - -159.2 ps
   * - the spill registers' last-port select into the west spill
       registers
     - 37
     - -110.5 ps
   * - u_cfg.applied and u_pool.refill_data into the copies
     - 59
     - -171.2 ps

and 449 hold misses, most of them the copies' spill data into the spill
registers (299, worst -39.3 ps). These are the top's next work: the spill
valid enable and the core reset fan out from one register across the
strip, and the fabric inputs stand 44 to 109 ps short of the copies' views
on the route's parasitics (the placement estimate read -97.0 ps over all).
