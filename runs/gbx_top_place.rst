==================================
gbx_top placement at the SS corner
==================================

Run top-1 placed the top with the four partition copies as fixed macros
from the abstract of run port-2 (LEF and one Liberty view a corner, each
written in a session of its own), on 4 threads (``make top-synth
top-floorplan top-place``). The constraints are the top's functional SDC
with 5% derates, 10% on the pool macros (typical view only, so these figures
are estimates) and 28 ps of setup uncertainty, with ideal clocks and
placement parasitics.

The outline follows from the partition's LEF: 579.5 by 221.9 um (2.6:1),
the four copies in a row along the south edge with channels of 8.05 um, and
the strip above them holding the pool macros upright near the middle, the
allocator beside them and the AHB register file and test controller at the
west end. The M7 reservation is 58 blocking bands over the whole height,
34.0% of the M7 tracks. The floorplan check passed on this database
(``TOP_ODB=build/gbx_top/results/2_floorplan.odb make check-floorplan``, 18
items, the scan chains left for the placed top).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -11.83
     - -286.4
   * - resizing
     - -11.83
     - -286.4
   * - detailed placement
     - -10.39
     - -238.4
   * - timing repair
     - met
     - 0

Placement ended with no setup and no hold violation. These figures rest on a
copy of the partition's views in which the ``clk_port`` latency (2.7 to
5.4 ns, taken from the partition's unbuilt clock net) was set to zero; with
the views as written, every partition pin misses by about 2.5 ns. A short
global route of this placement (two overflow-repair iterations) left about
172,000 overflow, worst around the pool macros, so the strip is not yet
shown to be routable. The top's own logic is
22,398 cells after synthesis and 33,377 standard cells placed, 12,202 of them
buffers on the strip's long wires and at the ports, plus 5,849 tap cells.
SLVT cells are 5.7% of the standard cells. Cell area is 75,232 um2 with the
partitions, 59% of the core.

``signoff run --early`` on the detailed placement passes lock, taps and sdc.
It fails two items, which are listed in the pending list: eight scan-link
exceptions in the functional and MBIST constraints match no path in the
partition's functional timing view, and in the shift and capture modes the
partitions' registers hang on ``clk_port`` in that view while those modes
create only ``tck``. Not run: clock tree, routing, extraction, hold at the FF
corner after the tree, flat timing with the partitions' netlists.

The picture ``gbx_top_placed.png`` shows the placed top.
