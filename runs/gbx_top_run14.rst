============================
Run top-14: interface stage
============================

Run top-14 is the first top run with the per-copy interface units (commit
dd339e2 for the RTL; the flow as committed in 79dc1d6, with the grid of
commit ef1d4b2, since the grid's strap-centre correction landed after its
floorplan was built). It was built in its own folder from synthesis, with
8 threads from the tree step on. It stopped in the tree step's hold
repair, so it has no global route and no sign-off run.

Synthesis and placement
=======================

Synthesis gave 37,271 cells (run top-11: 22,391), 9,785 more registers than
before: 2,186 in each interface unit and 1,040 in the pool's two refill side
stages. The floorplan placed each unit in the rows directly above its copy
(units 1 and 2 clear of the pool pair's 30 um pin columns), the side stages
over the channels between copies 0/1 and 2/3, and the clk_port side of
configuration and status beside the pool::

  Regions: interface0 holds 2194 cells in 1 boxes within (3.46 125.28) - (140.56 146.61)
  Regions: interface1 holds 2194 cells in 1 boxes within (148.61 125.28) - (224.75 163.62)
  Regions: refill_west holds 521 cells in 1 boxes within (131.49 163.62) - (157.68 190.08)
  Regions: centre holds 1073 cells in 1 boxes within (186.79 175.23) - (224.75 212.76)

With the static control nets on trees of their own, placement met setup
with ideal clocks at the top and left no pin over the slew limit::

  Static nets: 92 buffers taken off, 1755 put in
  Electrical, timing repair, after repair: 0 pins over the slew limit, 0 over capacitance, 0 over fanout
  tns max 0.0
  wns max 0.0

The placed top holds 59,937 standard cells (run top-11: 34,425 at the same
stage); most of the growth is repeaters on the 518-bit buses between the
units and the pool.

Tree step
=========

The balance procedures brought the top's clk_port registers to the copies'
(869.7 against 870.9 ps), the AHB port registers to their own tree (408.8
against 408.5 ps), and the top's tck registers to the copies' capture
registers (1,115.5 against 1,109.5 ps, behind 50 stages). The setup repair
then read the refill data from the units into the copies and the fabric
inputs worst::

  [INFO RSZ-0094] Found 5956 endpoints with setup violations.
        0* | ... | -489.598 |  -691427.4 | ... | u_port0/pool_refill_data[220]
    final | ... | -340.113 |  -679072.1 | ... | u_port1/fab_tx_data[4]

and the hold repair stopped on the copies' spill data into the units'
spill registers, a few um apart::

  [INFO RSZ-0046] Found 6636 endpoints with hold violations.
        0 | ... | -268.102 | -663897.312 | u_interface0.spill_data[347]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 13882 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
=========

The copy-to-unit and unit-to-copy paths are now a few micrometres long, so
the timing between a copy's registers and a unit's registers is set almost
wholly by the two clocks: the copy's insertion delay from its Liberty view
against the top's delay chains to the units. The balance is made at SS, and
the top's long delay chains do not scale to FF as the copy's own tree does.
The design review's finding I7 had named this cost. The refill data misses
setup by the same mismatch in the other direction. Neither is a wire problem,
so the strip-crossing paths that failed in runs top-11 to top-13 are gone
from the worst lists.

Next run: balance the units' clocks to the copies' registers at each corner
(the units take the copies' clock from a tap near the copy rather than from
the top's delayed register root), check hold at FF on the copy-to-unit paths
before repair, and repair one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-11
     - Run top-14
   * - cells after synthesis
     - 22,391
     - 37,271
   * - cells after placement
     - 34,425
     - 59,937
   * - setup at placement (ideal clocks)
     - -1.8 ps
     - met
   * - slew misses after placement (SS)
     - 1,124
     - 0
   * - setup after the tree, before repair
     - -102.3 ps
     - -489.6 ps (5,956 endpoints)
   * - hold endpoints after the tree
     - 495 buffers
     - 6,636 (stopped, RSZ-0060)

The placed layout is runs/gbx_top_run14_placed.png: the units (blue) in
the rows above their copies, units 1 and 2 clear of the pool pair's pin
columns, and the band under the pair empty.

Not run: global route, detailed route, ECO, sign-off, flat timing and IR
drop on this layout.
