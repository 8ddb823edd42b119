=====================================================================
Run top-21: the fabric band under the pool pair
=====================================================================

Run top-21 starts from run top-20's synthesis (RTL of commit 1eb199a, views
of run port-14's finished layout, one corner a session) and carries the
flow of commits 4702a2c, e59307d and 47227f3 from the floorplan on, on 8
threads. It reached global route and its repair; it was not routed.

What run top-20 left
====================

After run top-20's repair at global route the 20 worst setup paths (-71.0
ps at SS) were fabric inputs of copies 1 and 2 whose pins stand on the north
edge over the pool pair. No row stands near such a pin, so the placement put
its port buffer on the row nearest the pin, at the pair's top corner, up to
37 um from the pin. Read from run top-20's global route guides, the worst
net (fab1_tx_data[454], pin and copy pin at x = 268 um) ran from its buffer
at (247.8, 236.0) um west and down in a staircase of 126 um of M2 and 141 um
of M3 over the rows beside the pair, then east under the pair: 35.1 fF,
124.9 ps of wire and 375 ps of slew at the copy's pin, where the copy's view
then asks 195.8 ps of setup. The nets from the pins to their corner buffers
ran along the sliver above the macros, where the global route's congestion
report showed horizontal overflow at (255, 239) um, and the outputs' port
buffers stood 60 to 90 um up the rows beside the pair.

Changes
=======

- The fabric band (commit 4702a2c, ``flow/gbx_top/fabric_band.tcl``): the
  floorplan keeps 12 rows (``TOP_FABRIC_BAND_ROWS``) across the band under
  the pair, just above the copies' row halo (y = 125.28 to 128.52 um, x =
  251.33 to 328.13 um), with the corner cuts beside them, and blocks them
  for placement after the taps. After global placement each port buffer of
  a fabric pin over the band (274 inputs and 255 outputs) moves to the free
  site nearest its copy pin, fixed, the buffer and both its nets
  dont_touch; the inputs' buffers are BUFx4f (they drive a copy pin beside
  them), the outputs' BUFx8 (they drive the net up to the north pin and its
  10 fF). The net between the band and the north pin runs over the macros,
  where M5 and M7 carry no other vertical wire. The band's blockage then
  gives way to one over each free stretch of its rows, since detailed
  placement counts a cell under a blockage as outside the rows (DPL-0004 in
  a trial on run top-20's placement), and the filler step takes those off.
- Global placement takes every blockage's area off every region (GPL-0019):
  with the band's blockage the west refill stage read 358.5% and the first
  attempt stopped (GPL-0301). Each region is now sized with the band's
  blocked area added, which keeps each region's share of free sites where
  run top-20 had it (refill stages at 57.5%).
- A second attempt let units 1 and 2 take the band's rows into their
  regions, and global placement put 780 of their cells into the channel
  above the band, where there are no rows. The regions now leave the band
  out.
- The resize put four BUFx16f wire buffers of nets crossing the pair over
  pool macro 0 (x = 278.6 um), 26 um and more from any row, and detailed
  placement stopped (DPL-0036). ``DETAIL_PLACEMENT_ARGS`` now gives it the
  reach of the level's second legalization try (2000 sites, 600 rows).
- The first tree step stopped on 1,058 unconnected supply pins (FLW-0804):
  global_connect passes over a dont_touch cell. ``place_fabric_band`` now
  connects the band's buffers before it marks them (commit e59307d). This
  run's placed database got the same connection by a one-off session, and
  its placement repair ran again on it.
- The second tree step put the root buffers of clk_port onto the band's
  blocked rows (``relocate_clock_buffers`` places on the nearest row) and
  detailed placement moved them to the band below the copies at (290, 4)
  um: the copies' clock pins came at 692.0 ps against run top-20's 406.8 ps,
  and the tree step ended at setup -333.4 ps and hold -175.5 ps. In the
  placement repair one cell was sent back from below the copies (122.0
  um) in three rounds running. ``place_on_row`` now passes over the band
  (commit 47227f3); the placement repair ran again (it then sent back 4
  cells in its first round and none after), and the tree step with it.
  Global placement, its hooks and the resize place no cell in the band
  through ``place_on_row`` (the resized database holds no movable cell
  there), so the stages before the placement repair are those that the
  committed flow builds with ``TOP_FABRIC_BAND_ROWS`` = 12.

Placement
=========

Global placement left 53 cells in the channel above the band after the
resize (run top-20: 85) and none in the band; the 529 port buffers stand
0.50 um on average and 1.81 um at most from their copy pins. Detailed
placement moved cells 0.4 um on average and 47.2 um at most (run top-20:
0.5 and 138.0). The placement holds 51,935 standard cells and 6,204 taps
and meets setup with ideal clocks. The placed top's global route, on the
placement before its repair ran again, read 86 tracks of overflow (run
top-20: 373). The placed layout is runs/gbx_top_run21_placed.png (the band
is the thin strip of rows just above copies 1 and 2 under the pair).

Tree step
=========

The copies' clock pins stood at 409.4 to 415.1 ps (run top-20: 404.7 to
408.7 ps); after the hooks the ungated clk_port registers stood at 865.0 ps
against the copies' 854.8 ps, the units' spill groups at 804.8 to 821.8 ps
against 814.8 ps, and the copies within 14 ps of the top's mean (851.1 ps)
took no buffer. The functional repair (SS and FF in one session) ended at
setup -58.8 ps (TNS -8.8 ns, 278 endpoints; run top-20: -9.3 ps and -12.8
ps) and hold 0.0 ps with 1,145 hold buffers (1,127); the shift session
added 1,014 (957). The worst endpoints are now the band's own fabric
inputs into copies 1 and 2 (u_port1/fab_tx_rate[1]), which no repair may
touch. Read in a session of its own on the tree step's database with the
placement's estimate (the flow's average wire, 32 ohm/um,
against 12 to 19 ohm/um on M5 to M7) the fabric's BUFx2 drives the 117 um
net to the band with 99.6 ps and 169.8 ps of slew on 21.1 fF, and the
band's BUFx4f takes 43.5 ps; the copy asks 181.3 ps of setup at its pin's
21.5 ps of slew (run top-20: 195.8 ps at 375 ps).

Global route
============

The copies' clock pins were balanced again at 402.6 to 417.9 ps and the
top's registers at 852.4 ps against the copies' 853.2 ps. The global route
after the tree overflowed by 377 tracks (run top-20: 415). The band's port
nets ran as planned where the pins stand over the pair's middle
(fab1_tx_rate[1]: 116.5 um of M7 straight down; fab2_tx_data[23]: 112.9 um
of M5), but some near the pair's pin edges took long M6 detours
(fab2_tx_data[106] at x = 322.5 um: 80.1 um of M5, 66.4 um of M6 and 50.4
um of M7; fab1_tx_data[395] at 252.6 um: 109.1 um of M6).

The repair step's session read setup at -279.3 ps (TNS -230.1 ns) before
its repair, all 20 worst fabric inputs into the band, the worst
fab2_tx_data[106]: the fabric's BUFx2 drives its 34.1 fF in 175.3 ps to
210.2 ps of slew, and the band's BUFx4f takes 74.1 ps. Its setup repair on
the worst quarter of 849 endpoints ended at -167.2 ps (TNS -14.0 ns) on the
same input, which no repair may touch, and its hold repair inserted 1,657
buffers (run top-20: 785).

The figures before the repair count the port budgets from the register
that the SDC's ``at_mean_arrival`` found at the mean when the step first
read the constraints, before any parasitics; on the global route's
parasitics that register's clock arrives at 958.2 ps, 105 ps after the
registers' mean. The step reads the constraints again after its slew
repair, on the global route's parasitics, so its setup repair and its last
report count from budgets read on them (the last report's register at
872.7 ps). A session of its own on the balanced database, with the
constraints read again after the global route's parasitics (reference at
844.2 ps), read -226.0 ps (TNS -52.4 ns) and, for each fabric port, the
worst path:

=================  =====  =======  ======  =========
fabric ports        count   worst   median  violating
=================  =====  =======  ======  =========
inputs, band         274   -165.3   -30.5     259
inputs, elsewhere   1878    -66.1   +35.8      47
outputs, band        255   +163.3  +236.8       0
outputs, elsewhere  1845   +102.8  +188.5       0
=================  =====  =======  ======  =========

So on the same budgets the band's inputs stand about 66 ps below the
others at the median: the fabric's BUFx2 (the constraints' driving cell)
drives the whole 117 um net, some 21 fF (99.6 ps on the tree step's
placement estimate for fab1_tx_rate[1]), where a port buffer on the row by
the pin takes the fabric's drive on a few fF. The
band's outputs are good.

After the repair (its final slew pass included), on the global route's
parasitics at SS and the budgets read on them: setup -193.5 ps (TNS
-23.5 ns), the 20 worst again the band's inputs (fab2_tx_data[106],
[107], [109]), hold -14.6 ps, and 78 pins over the slew limit, up to 807.7
ps (run top-20: -71.0 ps, TNS -3.0 ns, hold +8.8 ps, 2 pins). The run was
not detailed-routed.

Next
====

- The band stays in the flow, off by default (``TOP_FABRIC_BAND_ROWS`` =
  0, commit 5af3a27); with it off the floorplan equals run top-20's.
- The fabric inputs over the pair need a driver near their pins, which the
  band cannot give. The band may still serve the outputs over the pair,
  whose buffers then drive the long net themselves.
- The repair step's report before its repair counts the port budgets from
  a register chosen before any parasitics (105 ps after the mean in this
  run), so its figures before the repair are not comparable with those
  after it; reading the constraints once the global route's parasitics
  exist would make that report true.
- Then detailed route, ECO, finish and the whole sign-off, the pool's
  write-first schedule with it.
