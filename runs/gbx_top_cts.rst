=================================
gbx_top clock tree, run top-3, SS
=================================

Run top-3 placed the top again with the current flow (synthesis to
placement on 6 threads, the partition's views from run port-5's tree) and
built its clock tree four times on that placement. Each trial restarted
from ``3_place.odb``; figures are late arrivals at SS from the tree step's
own estimate (placement parasitics), means over each group of registers.

The copies' registers are the reference: their clock pins' arrival plus the
block's insertion delay (``max_clock_tree_path`` of ``clk_port`` in the
slow view: 383 ps in run port-5's views, 449 ps in run port-6's routed
views).

Trial 1: the builder with the copies' insertion delays
=======================================================

The stock call (``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets``) balanced the clock with delay buffers
(``CTS-0036 inserted 70 delay buffers`` on ``tck``, 40 on ``clk_port``) and
left the pool's three bus-register gates far behind::

  ungated top registers          756 ps
  copies' registers              728 ps
  u_pool.u_spill_west  (518)    1013 ps
  u_pool.u_refill      (518)    1015 ps
  u_pool.u_spill_east  (518)     952 ps

Trial 2: no insertion delay, root chain, gates moved up the tree
================================================================

With ``-no_insertion_delay`` (``CTS_ARGS``) the hooks put eight ``BUFx4f``
at the root of ``clk_port_core`` (top registers 697 ps against the copies'
694 ps) and fed the gates from earlier nets within 60 um. The spill-west
and refill gates found none (branches of 496 and 524 ps) and stayed late
(1017 and 866 ps). After repair the top missed setup by 314 ps and hold by
37 ps. The worst paths showed the causes::

  u_clock_mux_port.u_mux/Y (AO22x2)               42.8 fF  349 ps slew  131 ps
  u_pool.u_spill_west.u_beat_gate.u_icg/GCLK (ICGx1) 29.1 fF  454 ps slew  181 ps
  clkbuf_0_u_pool.u_spill_west.beat_clk/Y                   55 ps slew  130 ps

and hold buffers of the kit (``HB4xp67``, 120 to 146 ps each, 87 ps of
slew) inserted on paths that were also setup-critical (``free_map`` to
``ram_link``, -248 ps).

Trial 3: gates at the centre of their registers before the tree
================================================================

Moving each gate to the centre of its registers before the tree (up to 89
um) changed no branch delay (496.2 and 524.1 ps again), so it was dropped.

Trial 4 (kept): gates beside their branches, fed over buffer chains
===================================================================

- after the tree each gate becomes an ``ICGx4`` beside the first buffer of
  its branch (``gates_to_branches``);
- the ungated registers come to the copies' arrival by buffers at the root
  of ``clk_port_core`` (``delay_register_root``);
- each gate is fed from the net of the tree (the root chain included) whose
  predicted arrival at the gate, at 30 ps a stage and one stage every
  40 um, comes nearest below what its registers need; more stages beside
  the gate close the rest, and a gate that comes no nearer keeps its leaf
  (``retap_gated_clocks``);
- hold repair in the top uses ``BUFx2`` only (no kit hold buffers);
- the copies' views are run port-6's routed views.

.. list-table::
   :header-rows: 1

   * - Group (SS, late)
     - Before the hooks
     - After
   * - copies' registers (target)
     - 758.9
     - 758.9
   * - ungated top registers
     - 697.3 (8 root buffers added)
     - 697.3
   * - ``u_pool.u_refill_gate`` (518)
     - 1102.2
     - 834.4 (4 buffers over 118 um)
   * - ``u_pool.u_spill_west`` (518)
     - 1108.1
     - 749.8 (3 buffers over 71 um)
   * - ``u_pool.u_spill_east`` (518)
     - 1174.1
     - 766.9 (5 buffers over 149 um)
   * - ``u_cfg.u_applied_gate`` (74)
     - 845.7
     - 787.6 (7 buffers over 213 um)
   * - ``u_sts.u_snapshot_gate`` (194)
     - 897.3
     - 775.4 (6 buffers over 168 um)
   * - pool macros (target 803.3)
     -
     - 883.3, 887.2 and 1070.1 (``u_pool_ram0``)

Setup repair after the tree ended at -35.8 ps (``u_port2/fab_tx_data``,
462 endpoints, TNS -5.1 ns). Hold repair then found 2,593 endpoints, the
worst -523 ps at ``u_port0/test_scan_in[0]`` (the copy's first scan
register sits behind its clock multiplexer and tree), inserted 3,821
buffers and stopped (RSZ-0066) at -19.5 ps (``lane0_tx_ready``). Its
buffers undid setup: -305 ps and TNS -46 ns at the tree step's end, worst
from ``u_port2/pool_spill_valid`` to ``u_pool.u_spill_east.beat_data``
through five hold buffers and a ``BUFx2`` hold buffer that drives 33 fF
(259 ps of slew). The placed top held 35,815 standard cells (8,500 port
buffers, 2,029 hold buffers from placement); after the tree it holds 50,403
(15,674 cells named as hold buffers, although the repair's own summary line
counts 3,821), against the specification's ceiling of 36,000 for the top's
own cells. The worst hold endpoints were the copies' scan inputs and lane pins.

Constraints found by the trials
===============================

The link-state, counter-request and port-reset synchronizers into
``clk_fab`` were bounded to one ``clk_port`` period; each link state leaves a
copy's own register (449 ps of insertion inside the copy) and crosses the
strip to the west end, -260.6 ps in trial 2. They are now bounded to one
``clk_fab`` period, their destination clock's, in ``func`` and ``mbist``; the
acknowledge into ``clk_port`` keeps one ``clk_port`` period.
