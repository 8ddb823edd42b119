===================================================================
gbx_top, run top-11, offsets: static drop with the bump array moved
===================================================================

The integration notes said that the block works at any offset of the
package's 50 um bump array, but sign-off's IR check had only been run with
the array at its nominal place, a VDD bump centred at (25, 25) um. Run
top-11, offsets, runs that check on run top-11's final layout with the
array moved. ``flow/gbx_top/bumps.tcl -offset DX DY`` writes the moved
sources, and ``make ir-offsets`` puts them into a copy of the sign-off
configuration and runs ``signoff run COPY --only ir`` for each offset, two
at a time on 2 cores each:

.. code-block:: text

   make -j 2 ir-offsets IR_OFFSETS_BUILD=build/h_ir \
     IR_OFFSETS="0_0 25_0 0_25 25_25 50_0 75_0 50_25 75_25 7.5_14 57.5_14 87.5_17 37.5_17 4.5_25 54.5_25"

Every run measured the workload's power afresh, and all 14 gave the same
per-instance power as run top-11's whole sign-off run (518.5 mW). The
nominal copy repeated that run's drops exactly (3.6164% and 2.7506%). The
target then reads each rail's node voltages twice more with ir_map.py.
Outside the pool rows leaves out the 12 rows over the pool pair (x 254.784
to 324.672 um, y above 236.496 um), which another change removes. Top cells
also leaves out the copies, since sign-off's abstract model feeds each
copy's whole current into three points of each pin strap.

The pattern repeats after 100 um in x and after 50 um in both directions
together. The four offsets asked for were run with their twins 50 um along
x, in which every bump swaps its net. The maps showed three places whose
drop follows the distance to the nearest bump: the pool rows, the copies'
centre nodes (y = 64 um), and the band of lane buffers under the copies (y
below 4 um). Three pairs of offsets aim at them. At (7.5, 14) u_port3's
centre node lies midway between bump columns and rows. At (37.5, 17) the top
row is 49 um below the north edge, with the pool pair midway between two
columns. At (4.5, 25) the band is 50 um below the first row and its east
end 46 um from the last column.

Results
=======

Drops are in percent of 0.7 V at peak-load power, against the top's 1.4%.

.. list-table::
   :header-rows: 1

   * - Offset, um
     - Bumps
     - Sign-off, VDD
     - Sign-off, VSS
     - Outside the pool rows, VDD
     - Outside the pool rows, VSS
     - Top cells, VDD
     - Top cells, VSS
   * - 0, 0 (nominal)
     - 60
     - 3.62
     - 2.75
     - 2.48
     - 2.33
     - 1.73
     - 1.59
   * - 25, 0
     - 55
     - 3.56
     - 2.81
     - 2.41
     - 2.31
     - 1.86
     - 2.03
   * - 0, 25
     - 48
     - 4.14
     - 3.07
     - 2.59
     - 2.71
     - 2.18
     - 2.27
   * - 25, 25
     - 44
     - 4.23
     - 3.02
     - 2.62
     - 2.74
     - 2.37
     - 2.62
   * - 50, 0
     - 60
     - 3.72
     - 2.56
     - 2.41
     - 2.34
     - 1.74
     - 1.76
   * - 75, 0
     - 55
     - 3.87
     - 2.50
     - 2.69
     - 2.26
     - 2.53
     - 1.64
   * - 50, 25
     - 48
     - 4.16
     - 3.07
     - 2.55
     - 2.78
     - 2.12
     - 2.37
   * - 75, 25
     - 44
     - 4.14
     - 3.10
     - 2.68
     - 2.64
     - 2.59
     - 2.32
   * - 7.5, 14
     - 55
     - 3.60
     - 3.12
     - 2.63
     - 3.12
     - 2.00
     - 2.94
   * - 57.5, 14
     - 55
     - 3.98
     - 2.95
     - 2.69
     - 2.95
     - 2.49
     - 2.33
   * - 87.5, 17
     - 48
     - 4.19
     - 3.25
     - 2.46
     - 2.36
     - 2.11
     - 1.92
   * - 37.5, 17
     - 48
     - 4.24
     - 3.21
     - 2.44
     - 2.37
     - 1.97
     - 2.05
   * - 4.5, 25
     - 44
     - 4.19
     - 3.38
     - 3.00
     - 3.38
     - 2.48
     - 3.26
   * - 54.5, 25
     - 44
     - 4.17
     - 3.11
     - 3.08
     - 3.11
     - 2.93
     - 2.61

No offset meets 1.4% in any column. Sign-off's worst node is
clkbuf_macro_2_2 in the pool rows (288.4, 237.9 um), except on VSS at
(7.5, 14), (57.5, 14), (4.5, 25) and (54.5, 25), where u_port3's centre
node (507.5, 63.7 um) is worse. Outside the pool rows the worst node is
always a copy's centre node, most often u_port3's. Among the top cells the band under the
copies leads at most offsets, at its west end (x 5 um) when the first
column is 50 um in and at its east end (x 574 to 576 um) when the last
column is far from the edge. At (37.5, 17) and (87.5, 17) the cells just
east of the pool pair lead on VDD (324.9, 237.9 um), since the pool rows'
drop runs a little past the box. The worst offset seen is (4.5, 25):

.. code-block:: text

   fail drop/VDD: 4.1857 % (at most 1.4), 29.3 mV at clkbuf_macro_2_2 (288.414, 237.87)
   fail drop/VSS: 3.379 % (at most 1.4), 23.7 mV at u_port3 (507.465, 63.693)
   ir_map: VSS apart from u_port?, worst drop 22.81 mV (3.26%) at FILLER_12_10600 (575.88, 3.78)

The project's check with each copy's load spread along its pin straps
(``make ir-spread`` with ``IR_SPREAD_TOML`` set to a copy, on 1 thread) read
the copies at 0.83 to 1.07% (VDD) and 0.76 to 0.94% (VSS) at the nominal
offset, against 1.18% and 1.48% (u_port3) at (4.5, 25) and 1.10% and 1.36%
at (7.5, 14). It was not run at (57.5, 14), (87.5, 17), (37.5, 17) and (54.5,
25).

Open
====

The grid misses the top's share at every offset, even outside the pool rows
and apart from the copies, so the claim in the integration notes does not
hold for run top-11. The worst offsets move the lowest row to 50 um above
the south edge and leave the band's corners up to 46 um from the nearest
column. A layout built with the interface units has not been analysed.

The generator places each source at the outline's strap centre. In run
top-11's database the M9 straps stand 0.7 um west of those centres (VSS at
5.55 um plus multiples of 5 um, against 6.25 um), so every source lies on
its strap's east edge. Sign-off moves each 1.4 um square onto the strap,
which keeps the feed as intended, but at offsets that are not a multiple of
5 um the generator's test of which straps lie under a footprint is off by
up to 0.7 um. A bump counts where its centre lies on the die, as at the
nominal offset, so at (7.5, 14) and (57.5, 14) the top row at y = 239 um
overhangs the north edge. A package that allows only bumps wholly on the die
would make those offsets worse. The SRAM power remains an estimate on
typical-only views.
