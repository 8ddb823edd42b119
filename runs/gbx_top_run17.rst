=====================================================================
Runs top-16 and top-17: the units' logic inside their regions
=====================================================================

Run top-15 (runs/gbx_top_run15.rst) could not route: its global route
overflowed by 4,935 tracks, most of them at the inner corners of units 1
and 2 beside the pool pair. Runs top-16 and top-17 find why and judge the
fix at placement, with a global route of the placed top
(``make top-place-congestion``, flow/gbx_top/place_congestion.tcl, commit
1b650fb), which sums the congestion report's overflow over 25 um windows.
On run top-15's placement it reads 4,396 tracks, 1,771 and 1,052 of them
in the two corner windows (x 350 and 200 um, y 125 um), on the units'
entry, spill and refill nets::

  Horizontal x 350 y 125         1771   u_interface2.entry 14780 u_interface2.pool_spill_data 5900 ...
  Horizontal x 200 y 125         1052   u_interface1.entry 9578 u_interface1.pool_spill_data 3703 ...

Cause
=====

Synthesis flattens the top, so only the units' registers carry
``u_interface`` names; the regions (flow/gbx_top/regions.tcl) held those
and nothing else. A cell count of each unit's fan-in cones on run top-15's
placement put 452 of unit 1's unnamed cells at x 225 to 250 um, in the pool
pair's pin column outside its region, and 451 west of it; unit 2 had 662 in
the column east of the pair. These were the units' entry and output
multiplexers (AO22 cells with inputs from ``g_entry[0]`` and ``g_entry[2]``
registers), so each unit's 1,554 entry nets crossed the region's inner edge
in the strip's lowest rows, where the copies below leave the top no
horizontal track.

A second cause showed once the first was mended. About 45% of an inner
copy's 1,036 pool pins (x 225 to 285 um for copy 1) lie under the pair's
column and the band without rows, while unit 1's region ended at the column
(x 224.75 um): spill data ran from the copy's pins west into the unit and
back east to the pool, and refill data east from the unit to the pins, all
across the unit's inner edge in the same few rows.

Fix
===

Each region now takes the unnamed cells whose fan-in cones reach only its
own registers (a unit's copy counting as the unit's): 1,395 to 1,398 cells
for each unit, 3,131 for the configuration and counter region (its counter
logic), 2 for each refill side stage. The centre region starts above unit
1's. Units 1 and 2 span their copy's whole width in the lowest
``TOP_UNIT_POOL_ROWS`` um of rows (15, the pair's column included; the
band has no rows)::

  Regions: interface1 holds 3589 cells in 3 boxes within (148.61 125.28) - (251.32 166.59)
  Regions: interface2 holds 3591 cells in 3 boxes within (328.16 125.28) - (430.87 166.59)

Run top-17 is built from the RTL of commit f517350 (the configuration
acknowledge's power-up mend) with the views of run port-14's finished
layout, one corner a session. Its placement was made twice side by side
from one synthesis (37,450 cells), 4 threads each.

.. list-table:: Global route of the placed top, tracks of overflow
   :header-rows: 1

   * - Run
     - Regions
     - Total
     - Unit 2 corner (x 350, y 125)
     - Unit 1 corner (x 200, y 125)
   * - top-15
     - registers only
     - 4,396
     - 1,771
     - 1,052
   * - top-16 (RTL c4dc780, views of port-14's tree step)
     - with cones
     - 1,383
     - 527
     - 389
   * - top-17, rows 0
     - with cones
     - 1,475
     - 554
     - 365
   * - top-17, rows 15
     - with cones, units 1 and 2 over their whole copy in 15 um of rows
     - 699
     - below the 10 worst
     - below the 10 worst

With the rows, the worst windows are the band under the pool pair and its
pin columns, on the pool's own refill and read data::

  Horizontal x 300 y 150          144   u_pool.refill_data 246 u_pool.side_data0 47 ...
  Vertical x 250 y 150            115   u_pool.refill_data 180 u_pool.side_data1 128 ...

Placement met setup with ideal clocks (``wns max 0.0``) and holds 52,088
standard cells (run top-14: 59,937). The variant without the rows was
stopped after its placement.

Tree step
=========

The balance brought the ungated ``clk_port`` registers to 856.2 ps against
the copies' 852.8 ps, and each gated group within 45 ps late. The
re-measure after the electrical repair (the check added in run top-15)
again lists every gated group of the units and the pool early, at 771.6
to 818.2 ps against 852.8 ps (run top-15: 760.9 to 794.7 against 820.8).
The repair moved no clock driver (``Strays: 0 cells returned``), so the
shift comes from the repair's buffering or sizing on the delay chains that
the hooks put in; not traced further. The tree step's repair (SS and FF in
one session) found 573 setup and 868 hold endpoints and ended at -24.9 ps
setup (TNS -104 ps) and -7.2 ps hold with 1,099 hold buffers (run top-15:
-27.3 ps, 1,594), and the shift session mended 1,315 hold
endpoints (-210.7 ps) with 1,415 buffers, ending at +9.9 ps.

Global route
============

The global route after the tree (6 threads) ended with 821 tracks of
overflow (run top-15: 4,935), 1,883,465 um of wire::

  Total          9921923       3017069           30.41%            15 / 12 / 821

The balance on its parasitics brought the copies' ``clk_port`` pins within
9 ps of the latest (436.3 ps), the top's ungated registers to 887.0 ps
against the copies' 885.9 ps, and every gated group of the units back to
within 10 ps of it (they had read 50 to 90 ps early after the tree step's
repair). On those parasitics: setup -176.3 ps (TNS -52.0 ns) and hold
-36.9 ps.

The repair's own global route read 870 tracks of overflow, setup -240.7 ps
(TNS -81.3 ns) and hold -42.0 ps before any repair. Its 20 worst setup
paths all start at ``rst_core_n``, the top's ``clk_port`` reset register,
and end at the synchronous resets of the counters (``u_sts``) and of the
pool's refill valid bits::

       955.6  955.6   clock network delay (propagated)
   ...  221.4 1322.8 v wire29041/Y (BUFx16f_ASAP7_75t_SL)
   ...  174.1 1662.2 v wire29032/Y (BUFx16f_ASAP7_75t_SL)
   ...  137.4 1909.4 v clone31419/Y (BUFx8_ASAP7_75t_SL)
        788.2 1729.4   clock network delay (propagated)
                       -206.2   slack (VIOLATED)

Two causes add up. The register stands at x = 397 um, beside unit 2, and
its leaf hangs on a branch of the tree that runs east from the root at
x = 252 um to x = 424 um and back, while the counters in the centre region
(x = 178 um) sit on a short west branch of the same depth: the launch clock
is 167 ps later than the capture clock. And the reset's repeater chain
crosses the strip in three long segments of 137 to 221 ps each.

The repair's first attempt stopped in legalization after its electrical
pass (512 slew misses, 749 buffers)::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [ERROR DPL-0036] Detailed placement failed.

Two wire buffers stood out of the legalizer's default reach (100 rows) of
the strip. ``legalize_near_nets`` (flow/gbx_top/static_nets.tcl) now
retries once with a reach of 2,000 sites and 600 rows, after which the
stray pass sends such a cell back towards its net, and the repair was run
again from the balanced global route::

  Legalization: DPL-0036; again with a reach of 2000 sites and 600 rows

Its setup repair took 2,789 endpoints to 2,028 and the worst slack to
-112.1 ps, and its hold repair (2,115 endpoints, nearly all the copies'
spill data into the units' spill registers) put in about 2,050 buffers.
After it, on the global route's parasitics at SS: setup -118.8 ps (TNS
-26.2 ns), hold +1.4 ps, and 48 pins over the slew limit (the worst
``u_pool.refill_data[448]`` at 896.2 ps against 320). The reset paths are
no longer among the worst; the fabric transmit inputs are, from the
die's north edge into copies 1 and 2::

      908.7  908.7   clock network delay (propagated)
      520.0 1428.7 v input external delay
  ...  46.8 1499.4 v wire37018/Y (BUFx6f_ASAP7_75t_R)
  ...  49.7 1549.1 v wire37017/Y (BUFx6f_ASAP7_75t_R)
  ...  64.0 1613.1 v input1014/Y (BUFx12f_ASAP7_75t_SL)
                -118.8   slack (VIOLATED)

.. list-table:: Run top-17 against run top-15
   :header-rows: 1

   * - Stage
     - Run top-15
     - Run top-17
   * - placed top's global route, overflow
     - 4,396
     - 699
   * - tree step, setup and hold buffers
     - -27.3 ps, 1,594
     - -24.9 ps, 1,099
   * - global route after the tree, overflow
     - 4,935
     - 821
   * - setup at global route after the balance
     - -346.6 ps
     - -176.3 ps
   * - after the repair at global route
     - not run
     - -118.8 ps, hold +1.4 ps

A trial with the cell density capped at 20% in the pool pair's pin columns
(``TOP_POOL_EDGE_DENSITY=20``, run top-13's cap) on the same synthesis
stopped in global placement, since the units' regions now reach into the
capped rows::

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

The placed layout is runs/gbx_top_run17_placed.png: units 1 and 2 (blue)
reach under the pool pair's columns in their lowest rows.

Open
====

No detailed route was started: the overflow is not zero and setup misses
by 118.8 ps after the repair. The next run needs the pool's own congestion
under the pair cleared, a shorter way for the fabric transmit inputs of
copies 1 and 2 from the die's north edge, and a tree whose ungated leaves
agree across the strip (the reset paths met only after the repair's
buffering; a reset register near the root, or one per region as each unit
has for its own reset, would take them out of the worst paths). Not run:
detailed route, ECO, finish, sign-off, flat timing and IR drop on this
layout.
