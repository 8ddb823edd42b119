============================================================
Run top-15: the clock multiplexer kept where the tree put it
============================================================

Run top-15 rebuilds the top from the RTL of commit c4dc780 (the interface
units and the mends of commits 0ee96f5 and c4dc780) with the flow of
commit 8f22412, against timing views that the partition run port-14 wrote
from its tree step (one corner a session: clk_port insertion 420.8 ps at SS,
240.4 ps at FF). Synthesis and the floorplan read views written from the
partition's floorplan, whose LEF is identical. Placement (6 threads, 33
minutes) met setup with ideal clocks and left no slew miss. It was built to
find why run top-14's tree step missed so widely on the few-um paths between
each copy and its interface unit; it stops after the tree step.

Cause
=====

Timed one corner a session on the balanced tree, the copy side was right:
copy 3's clock pin at 352.0 ps and its view's clock-to-output arc, which
holds the 420.8 ps insertion, at 434.0 ps more. The unit side was late. The
balance had read::

  6 stages off the head of clk_port_core, registers at 820.9 against the copies' 820.8

but the rebuilt tree showed the top's clk_port registers at a mean of
1,015.1 ps at SS, the units' spill registers at 988 to 1,125 ps::

  325.2  A1 of u_clock_mux_port.u_mux, slew 180.6 ps
  439.2  ^ u_clock_mux_port.u_mux/Y (AO22x2_ASAP7_75t_R)   slew 183.8
  559.1  ^ clkbuf_root_8/Y (BUFx4f_ASAP7_75t_L)            119.9 ps for one stage

The multiplexer stood at x = 251.7 um through the whole balance, with every
root and tap stage beside it, and at x = 361.5 um afterwards. The step that
moved it is return_strays in the electrical repair after the balance
(``Strays: 6 cells returned towards their nets ..., the furthest 86.3 um
away``): it counts signal nets only, and the multiplexer's only signal nets
are its select pins, whose repair buffers stood at x = 337.8 and 384.4 um.
Replayed on the database with the multiplexer put back, the step moved it
to x = 361.5 um again. Nothing measured the tree after it, so the repair saw
the units late by about 200 ps at SS and 130 ps at FF: every copy-to-unit
hold failed, and the refill data from the units missed setup into the
copies. Run top-14's record put this down to the copies' insertion against
the top's delay chains; that diagnosis was wrong.

Fix
===

return_strays leaves every cell that drives a clock net where the tree's
hooks put it (flow/gbx_top/static_nets.tcl), which covers its call after
global route too. The tree step measures the tree again after the repair
and lists any gated group more than 25 ps off the copies' registers, and it
writes the balanced tree as 4_1_cts_balanced.odb ahead of repair, for
one-corner sessions (flow/gbx_top/cts_post.tcl)::

  Clock tree: after the hooks, ungated clk_port registers at 818.0 against the copies' 820.8

.. list-table:: Balanced tree before repair, one corner a session
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - clk_port multiplexer output (ps)
     - 439.2
     - 322.3
     - 278.2
     - 199.9
   * - top's clk_port registers, mean (ps)
     - 1,015.1
     - 789.9
     - 639.5
     - 471.0
   * - copy-to-unit spill hold, worst (ps)
     - -353.7
     - -30.9
     - -267.5
     - -32.4
   * - spill hold misses, of 2,072
     - 2,072
     - 374
     - 2,072
     - 808
   * - unit-to-copy refill setup, worst (ps)
     - -307.4
     - -103.6
     - met
     - +344.2
   * - hold misses, every endpoint
     - 4,639
     - 393
     - 6,812
     - 1,274

The tree step's own repair (SS and FF in one session) then found 262
setup endpoints (5,241 before the fix) and ended at -27.3 ps, and 1,286
hold endpoints, mended with 1,594 hold buffers (run top-14: 6,636 endpoints,
stopped on RSZ-0060 after 13,882). Its shift session ended at -6.8 ps
against its 10 ps margin.

Global route
============

Global route without its repair (``TOP_GRT_REPAIR=0``, 6 threads) finished
with congestion::

  Total          9921975       3333625           33.60%            22 / 12 / 4935
  [INFO GRT-0018] Total wirelength: 2081533 um

and read setup -346.6 ps at SS (TNS -133.4 ns) and hold -70.3 ps after the
repeated balance. Of the 4,937 tracks of overflow in the congestion report,
3,116 lie in two 25 um windows at the inner corners of the regions of units
1 and 2, beside the pool pair's pin columns (x 200 to 225 um and 350 to 375
um, y 125 to 150 um), on the units' spill data and refill entry nets, and
most of the rest along the same columns above and below. The route is not
usable as it stands, and its paths were not read further.

Open
====

The refill setup left at SS is data delay: the unit's select register
drives 518 bits through 663 ps of fanout to the copy's pin. The copy-to-unit
hold left once both clocks agree (about 31 ps) is the cost that review row
I7 did not price. The views carry only the latest clock-to-output arc while
a copy's registers spread from 297 to 421 ps inside it at SS, so hold into
the units reads optimistic at the top; only flat timing shows it. The
congestion at the inner corners of units 1 and 2 must be cleared before a
detailed route. Not run: the global route's repair, detailed route, ECO,
sign-off and flat timing.
