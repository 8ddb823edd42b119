=============================
gbx_top global route, run top-3
=============================

Run top-3's tree (runs/gbx_top_cts.rst) was routed for the first pass with
the caps in ``flow/gbx_top/config.mk``: ten extra global-route iterations
with the overflow allowed, no repair after global routing, five detailed
passes.

The flow's own global-route step failed twice
=============================================

- With the tree's non-default rules on, the router dropped one rule at a
  time and restarted its ten extra iterations after each (``GRT-0273
  Disabled NDR (to reduce congestion)``, three rounds of about 15 minutes
  before the run was stopped). ``grt_pre.tcl`` now takes the rule off all
  33 tree nets before global routing.
- The step then ended in its power recovery's incremental route, which takes
  no ``-allow_congestion``::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

  The top now routes globally by its own script, ``grt.tcl`` (pin access,
  one global route with the level's arguments, guides and database), and
  the flow's detailed route follows.

Overflow
========

The global route took 17 minutes on 10 threads and ended with overflow
13,059 (M3 7,330, M5 3,923, M7 1,263)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1903675        384521           20.20%             4 /  1 / 237
  M3             2387182       1000782           41.92%             1 /  3 / 7330
  M4             1824080        443923           24.34%             4 /  1 / 202
  M5             1814617        501620           27.64%             0 /  4 / 3923
  M6             1209501        285572           23.61%             3 /  1 / 104
  M7              840297         99546           11.85%             0 /  1 / 1263

The congestion report after ten iterations (trial with the flow's step,
same result) put almost all of it over copies 1 and 2, in gcells with no
vertical capacity (the copies' views block M1 to M6 and the reservation
bands a third of M7), each crossed by one wire. The guides show 374 nets
with a vertical run over the copies' lower part, 360 of them between a
repair buffer and a hold buffer. The hold buffers of the tree step are the
cause: 5,318 of the top's 15,674 hold buffers stand in the 5 um band below
the copies, and some of those serve paths in the strip, e.g. ``hold27556``
at (291.0, 2.7) um on the path from ``u_port2/pool_spill_valid`` to
``u_pool.u_spill_east.beat_data[76]``, whose other cells stand at y = 144 um.
Each such net runs down over a copy and back.

With no repair after global routing, the global-route parasitics put the
top at setup -837 ps (TNS -589 ns) and hold -159 ps.

Detailed route
==============

The flow's detailed route, capped at two passes, took 94 minutes on 10
threads and ended with 12,421 violations (pass 0 ended at 40,694 while
running, pass 1 at 11,498 before repair)::

  [INFO DRT-0199]   Number of violations = 12421.
  [INFO DRT-0198] Complete detail routing.

The step was still in its antenna check when the session's time ran out,
so it wrote no database: run top-3 has no routed database and no GDS.

Next
====

- Keep the strip's hold buffers out of the south band (a placement
  blockage over the band once the lane port buffers stand in it), and
  give the lane pins' hold fix the band.
- The hold fix itself: the copies' scan inputs needed up to 523 ps of
  hold at the tree step (``u_port0/test_scan_in[0]``), since a copy's scan
  registers sit behind its clock multiplexer and functional tree while
  ``tck`` reaches the top's test registers directly; the partition's
  shift-mode misses (runs/gbx_port_signoff.rst) are believed to have the
  same cause.
