=====================================
gbx_port clock tree at the SS corner
=====================================

Run port-4 builds the clock tree on the placement of the RTL of commit 77c401c
(``make port-cts``, 8 threads). Three trials on the placement of run port-2
decided its structure. Latencies below are at the SS corner with placement
parasitics and the clock wire model of M5.

Macro clock pins
================

The first trial detached the nine bank macros' clock pins before the tree
and hung them on the nearest leaf of the register tree afterwards. Only one
leaf of the ungated tree lay near the bank row, so all eighteen pins and the
clock gates of that region shared it::

      20  486.9  843.3  210.5  382.2 ^ clkbuf_leaf_0_clk_core/Y (BUFx8_ASAP7_75t_L)
                 812.5  251.8  634.0 ^ u_tx.u_buffer.g_bank[7].u_ram.u_macro/rclk (fakeregfile_128x64)

Register latency then ran from 323 to 719 ps, and timing repair stalled at
-24.5 ps on clock-gate enables. Each macro now gets its own chain of
``BUFx4f`` cells beside its clock pins, fed from the nearest leaf and
lengthened until the macro's clock comes a set lag after the registers'
mean arrival (``attach_macro_clocks`` in ``flow/common/clock_tree.tcl``).
With the chains the registers' latency spread fell to 323 to 409 ps.

Clock-gate enables
==================

Each clock gate hangs near the root and drives a subtree of its own, so its
clock pin leads its registers by about 220 ps, and its enable loses that
much of the cycle. The worst enables before repair::

  u_tx.u_input.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)           1064.4 1232.1 -167.7 (VIOLATED)
  u_tx.u_pool.g_fifo[0].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1059.0 1202.7 -143.7 (VIOLATED)
  u_rx.u_window.g_slot[4].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)     1074.8 1195.7 -120.9 (VIOLATED)

The first is the transmit input register, whose gate was enabled by
``fab_tx_valid`` straight from the port (650 ps budget). The register now
loads in every cycle, qualified by ``beat_valid``, and its gate only follows
the wrapper's hold. Splitting every gate of more than 64 registers by
location was tried and dropped: the clones' clock pins came no later (185 to
211 ps) and the unbuffered enable nets to fourteen clones made the worst
enable -281 ps. The remaining enables are left to timing repair.

Hold
====

The functional constraints hold the scan enable at 0, which hides the shift
paths from hold repair. The clock-tree stage frees it (with a false path
from the port itself), so every ``QN`` to ``SI`` link is repaired at both
corners. The bank macros need about 50 ps of hold on every input, and the
lag of their clock adds to that, so the lag was set to 30 ps.

With a hold margin of 10 ps, repair found 9,882 endpoints, inserted 9,488
buffers (+11.5% area) and stopped at its buffer limit::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 9488 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

With no margin it found 4,176 endpoints, most of them ``SI`` pins, and
inserted 7,694 buffers (+5.7% area). What the levels add to hold is left to
flat timing.

.. list-table::
   :header-rows: 1

   * - Run port-4, clock tree
     - Value
   * - setup WNS / TNS (SS)
     - -4.8 / -12.4 ps
   * - worst hold (SS and FF)
     - -2.2 ps
   * - worst setup path
     - ``u_tx.u_link.breakout[0]`` to the enable of ``u_tx.u_pool.g_fifo[1]``
   * - bank macro clock chains
     - 7 to 9 ``BUFx4f`` each
   * - hold buffers
     - 7,694

Run port-6: gate branches balanced, hold buffers from the kit
==============================================================

Run port-5's tree (RTL 8c1d5a7) left 7,666 hold buffers in the partition
after global route, 16% of its cells, and most of them in chains of four
or five ``BUFx2`` (3,015 ending on ``SI`` pins and 1,868 on ``D`` pins).
The cause was the skew between clock-gate branches, not inside them: the
builder builds each gate's branch on its own, and the registers' mean
arrival per gate ranged from 374 ps (``u_rx.u_window.g_slot[3]``) to
430 ps (``u_rx.u_window.u_beat_gate``) at SS. A slot-to-beat path in that
run::

  u_rx.u_window.g_slot[3].block_n[0]/CLK   284.5 (early, SS)
  hold15594 hold14640 hold15595 hold8775 hold14641 (five BUFx2)
  u_rx.u_window.beat_data[123]/CLK         428.4 (late, SS)

Run port-6 restarts from run port-5's placement with two changes in the
clock-tree hooks (``flow/common/clock_tree.tcl``, ``cts_post.tcl``):

- ``balance_gated_clocks`` puts a chain of ``BUFx4f`` ahead of each gate
  whose registers come early, until its registers' mean lies within 10 ps
  of the latest group. The 27 gates took 0 to 2 buffers each, and the
  group means now lie between 405 and 424 ps.
- Hold repair may use the kit's hold buffers ``HB1xp67`` to ``HB4xp67``,
  which the platform's list of cells not to use bars with the weak cells.

.. list-table::
   :header-rows: 1

   * - After the tree (SS and FF, no hold margin)
     - run port-5
     - run port-6
   * - gate group means at SS
     - 374 to 430 ps
     - 405 to 424 ps
   * - endpoints with hold violations before repair
     - 5,682
     - 5,001
   * - hold buffers inserted
     - 6,824
     - 1,320
   * - setup WNS / TNS
     - -7.4 / -7.4 ps
     - -4.9 / -26.5 ps
   * - worst hold after repair
     - -2.3 ps
     - -8.1 ps (``fab_rx_credit``, ``fab_tx_*`` inputs, RSZ-0066)
   * - cells after the tree (legalizer's count)
     - 46,290
     - 45,820

The bank macros' clock chains start at the nearest leaf of the ungated
tree and overshoot the target of registers' mean plus 30 ps: with one
``BUFx4f`` they arrive at 500 to 528 ps against 442.6 ps. Global-route
repair of run port-6 then added 701 hold buffers and met hold at both
corners (worst +0.004 ps), with no overflow (M2 42.9%, M3 53.8%).
