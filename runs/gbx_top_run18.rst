=====================================================================
Run top-18: fabric drivers, the tree step's gated groups, the copies on
the top's mean
=====================================================================

Run top-18 starts from run top-17's synthesis and floorplan (RTL of commit
f517350, views of run port-14's finished layout, one corner a session) and
carries the flow of commit 4d584ad. It reached global route and its repair;
it was not routed.

What run top-17 showed
======================

Run top-17's repaired global route (5_1_grt.odb) was routed globally once
more in a session of its own and its setup misses were sorted by start and
end (4 threads, SS). Of the failing endpoints, 1,921 were fabric data inputs
into the copies (worst -152.7 ps), 403 the units' refill selects into the
copies (-122.3 ps), 223 the pool's spill take into its free map (-106.2 ps)
and 79 the pool's write side select into the macros' write data (-177.3
ps). Sorted by the pin's x, the fabric inputs missed by 20 to 60 ps
everywhere and by 100 to 150 ps at x = 240 to 340 um, where the pins stand
over the pool pair. A typical one::

  918.0 1438.0 v input external delay      (the budgets' reference register)
   49.5 1489.7 v input53/Y (BUFx2_ASAP7_75t_L)      18.9 fF, 89.1 ps slew
   38.4 1528.2 v u_port0/fab_tx_data[100] (gbx_port)  142.5 ps slew
  414.7 + 941.2   clock network delay at u_port0/clk_port
        -6.3   slack (VIOLATED)

The port buffer was the smallest buffer and drove the strip's whole height;
over the pool pair the net from the pin also took wire buffers beside the
macros. The budgets count from the register nearest the mean arrival of the
top's own registers (sign-off's ``at_mean_arrival`` leaves the copies out),
which stood at 908.7 to 918.0 ps while the copies' registers stood at 885.9
ps: every input into a copy lost the difference.

Changes (commit 4d584ad)
========================

- Each fabric input's port buffer becomes ``TOP_FABRIC_INPUT_BUFFER``
  (BUFx12f) on the row nearest its pin after global placement (2,152
  inputs; place_global.tcl).
- Registers named by ``TOP_CENTRE_REGISTERS`` (``rst_core_n*``) move to the
  median of their loads after global placement: rst_core_n from (397.3,
  181.7) to (251.7, 185.8) um, 21 buffers taken off its net.
- The tree step re-delays the gated groups after its electrical repair
  (cts_post.tcl). The trace of run top-18's first tree step: the retap
  brought the groups to 841.6 to 926.6 ps against the copies' 850.7 ps; the
  macro chains and legalization then took the ungated registers to 967.3 ps,
  and ``trim_register_root`` took seven stages off the head of the root
  chain, from which the gates also tap, so every group came out 40 to 90 ps
  early (762.4 to 816.4 ps against 852.9 ps; run top-17: 771.6 to 818.2).
  That first tree step was stopped in its repair and run again with the
  re-delay, which brought the groups to 844.0 to 859.8 ps.
- ``follow_register_mean`` (clock_balance.tcl) delays a copy's clock pin
  while its registers stand more than 5 ps ahead of the mean of the top's
  registers, at the tree step and after the global route's balance.

Placement
=========

Placement (8 threads) holds 52,078 standard cells and met setup with ideal
clocks. Its global route (``make top-place-congestion``) read 722 tracks of
overflow (run top-17: 699), in the same windows under the pool pair on the
pool's refill data::

  Horizontal x 300 y 150          145   u_pool.refill_data 278 u_pool.side_data1 29 ...
  Vertical x 250 y 150            126   u_pool.refill_data 128 u_pool.side_data1 72 ...

Tree step
=========

After the re-delay the top's registers stood at a mean of 851.2 ps, and
u_port0's registers at 839.2 ps took one buffer (867.6 ps; the others 854.2
to 860.6 ps). The functional repair (SS and FF in one session) ended at
-32.6 ps setup (TNS -1,004 ps) and -45.5 ps hold, and left 3,912 hold
buffers (run top-17: 1,099); the shift session added 1,125. The hold misses
before the repair, by class (placement parasitics, FF)::

  1183 endpoints  worst -50.7 ps  mean -22.4 ps   u_portN/pool_spill_data -> u_interfaceN.spill_data
   188 endpoints  worst -34.4 ps  mean -18.8 ps   u_pool.u_spill_east.beat_n -> pool macros' wd_in
   119 endpoints  worst -17.0 ps                  u_sync_port_reset.stage -> u_sts.g_copy.copy

With the groups balanced, the spill data from each copy into its unit (a
few um of wire) misses hold by the clocks alone, where run top-17's early
groups had hidden it. The buffers gather at unit 2's corner beside the pool
pair: after the shift session, 650 of all hold buffers stand in the 25 um
window at x 325, y 125 um (run top-17: 112).

Global route
============

The balance on the global route's parasitics found the gated groups late
this time (890.6 to 984.2 ps against the copies' 894.8 ps; it only delays),
took two stages off the root chain's head, and the copies then followed the
top's mean (915.7 ps) by five buffers, to 915.2 to 931.3 ps (were 889.2 to
898.9 ps). On those parasitics: setup -140.7 ps (TNS -19.5 ns; run top-17
-176.3 ps and -52.0 ns) and hold -69.4 ps.

The global route after the tree overflowed by 1,763 tracks (run top-17:
821). The new worst window is unit 2's corner, on the spill data and the
hold buffers on it::

  Horizontal x 325 y 125    538   u_interface2.pool_spill_data 1584 copy_refill_data 1058 u_pool.refill_data 320 ...
  Horizontal x 300 y 150    248   u_pool.refill_data 417 u_pool.side_data0 58 ...

The repair's own global route read 1,738 tracks, setup -179.2 ps (TNS
-20.6 ns) and hold -65.0 ps. Its worst paths now start at the pool's write
side select ``u_pool.ram_side`` (fanout into the macros' write data, -179.2
ps) and the MBIST's active flag, then the units' refill selects and the
fabric inputs of copy 1 (-75.7 ps; run top-17's repair read -135.8 ps on
its fabric inputs at the same point). The worst fabric input still runs
through a detour::

   520.0 1462.4 v input external delay
    31.0 1517.1 v input959/Y (BUFx12f_ASAP7_75t_L)   32.6 fF
   103.7 1620.8 v u_port1/fab_tx_data[432] (gbx_port)  311.3 ps slew

After the repair (785 slew buffers, setup repair on the worst quarter of
561 endpoints, 1,353 hold buffers, a last slew pass with 169), on the global
route's parasitics at SS: setup -92.2 ps (TNS -3.7 ns; run top-17: -118.8
ps and -26.2 ns), hold -25.7 ps (the pool's spill merge registers
``u_pool.u_spill_west.beat_n``; run top-17: +1.4 ps), 25 pins over the slew
limit (worst ``fab2_rx_data[77]`` at 588.5 ps, a fabric output over the pool
pair; run top-17: 48). Every one of the 20 worst setup paths is a fabric
input of copies 1 and 2::

  fab1_tx_len[13]     -92.2
  fab1_tx_data[432]   -90.7
  fab1_tx_data[456]   -83.8
  fab2_tx_data[115]   -62.6

The repair's first legalization stopped on DPL-0036 again and the wider
retry placed it. The placed layout is runs/gbx_top_run18_placed.png: the
fabric buffers line the north edge, and beside the pool pair's top corners
for the pins over the pair.

Open
====

No detailed route was started: the overflow is not zero and setup misses.
The next run needs:

- the spill data from each copy into its unit held by the clocks rather
  than by buffers at unit 2's corner: the units' spill registers some
  30 to 50 ps ahead of the copies (their gated group on a target of its
  own), since delaying the copies instead would move the hold miss onto
  the fabric inputs, whose minimum input delay is 0;
- the pool's write side select and the MBIST's active flag duplicated or
  placed at the middle of the macros' write data pins;
- the column of fabric pins over the pool pair routed straight over the
  macros on M5 and M7 (the worst still detours to 32.6 fF);
- the gated groups brought back to the copies at global route when they
  come late (the balance there only delays).

Not run on this layout: detailed route, ECO, finish, sign-off, flat
timing, IR drop.
