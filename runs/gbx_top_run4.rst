======================================
gbx_top, run top-4: rebuilt from RTL
======================================

Run top-4 rebuilt the top from synthesis with the flow of commits 7dd1e65
to the commit that records it (RTL 8c1d5a7, frozen), beside run port-7 of
the partition, on 6 threads (10 for the detailed route). The copies' views
were written from run port-7's database after its tree (``4_cts``) for
placement and the tree, and from its finished layout for the final report
and sign-off: the tree was balanced to views whose insertion delay is that
of the partition's placement estimate, not of its extraction.

Synthesis and placement
=======================

22,398 cells after synthesis; 35,440 placed (8,500 of them port buffers).

The placement repair's first attempt, with the views of run port-7's
placement, started at setup -5,937 ps and hold -2,662 ps and was stopped:

- setup: the flow's copy of the SDC, written after the floorplan, keeps
  none of the source's ``set_disable_timing`` on the copies' timing checks
  (no ``-from clk_port -to test_scan_*`` line in ``3_place.sdc``), so the
  copies' scan inputs were timed against ``clk_port``: -3,288 ps at
  ``u_port0/test_scan_in[7]`` once the views came from the partition's tree.
  ``place_repair_pre.tcl`` reads the source SDC again.
- hold: before the tree the clocks are ideal while the copies' views hold
  their inputs against the copies' own insertion delay, so every path into
  a copy reads as a hold miss (run top-3 took 2,029 hold buffers here).
  Placement now repairs setup only.

The repair then ended at -5.6 ps (TNS -6.1 ps, ``u_port3`` to
``u_pool.u_spill_east.beat_data[1]``) with no hold buffer.

Clock tree
==========

The copies' clock pins hang on the port clock's own tree. Before balancing
they arrived 92 ps apart at SS (copies 0 to 3: 355.7, 277.4, 263.2 and
326.4 ps); in a first trial of this run's tree all 1,019 lane transmit
outputs of copies 1 and 2 missed output hold (worst -51 ps at FF) while
those of copies 0 and 3 met it by 10 ps. ``balance_block_clocks`` now
brings each copy's pin to the latest (355.7 to 366.0 ps after 0 to 5
``BUFx4f``).

.. list-table::
   :header-rows: 1

   * - Group (SS, late, estimate)
     - Before the hooks
     - After
   * - copies' registers (target)
     -
     - 807.8
   * - ungated top registers
     -
     - 801.5 (14 root buffers)
   * - ``u_pool.u_refill_gate``
     - 1135.4
     - 827.8
   * - ``u_pool.u_spill_west``
     - 1167.3
     - 798.8
   * - ``u_pool.u_spill_east``
     - 1209.7
     - 815.1
   * - ``u_cfg.u_applied_gate``
     - 910.1
     - 836.4
   * - ``u_sts.u_snapshot_gate``
     - 949.2
     - 823.0
   * - pool macros (target 843.4)
     - 868.8 to 901.9 in the first trial (one stage from the nearest leaf)
     - 845.7, 914.2 and 850.5 (fed from the tree net predicted to suit)

The first trial's hold repair found 2,251 endpoints (1,019 of them lane
transmit outputs of copies 1 and 2, 525 pool-macro write-data pins, the
rest the pool's registers fed by the copies) and stopped at the resizer's
buffer limit (RSZ-0060) after 8,512 hold buffers. With the copies balanced
and the macros fed anew, hold repair found 995 endpoints and inserted
2,560 hold buffers. Setup repair ended at -147 ps, and the hold buffers
took it to -313.8 ps (TNS -124 ns) with hold at -11.9 ps, on the tree
step's estimate.

The shift session (``shift_hold.tcl``, shift constraints) found 1,856
endpoints short of hold, worst -519.3 ps at
``u_test.u_sync_run.stage[0]``: in scan shift every register runs on
``tck``, the test controller's registers on ``tck`` directly and the others
behind the clock multiplexers and the tree delayed to the copies'
arrival. It inserted 3,109 hold buffers (hold +9.9 ps after). The top then
held 42,117 cells.
