==============================================================
gbx_top, run top-12: the copies' pins under the transition limit
==============================================================

Run top-11's worst path after its repair at global route ran from the
pool's refill register into a copy, with 575.9 ps on one net and a slew of
1,723.9 ps at the copy's pin:

.. code-block:: text

     2   81.1   36.9   85.0 1121.1 v place20830/Y (BUFx4f_ASAP7_75t_SL)
              1723.9  575.9 1697.0 v u_port3/pool_refill_data[183] (gbx_port)
                            -181.4   slack (VIOLATED)

The copies' Liberty views carry no transition limit on their pins, and the
top's constraints set none, so neither repair_design nor the repair's
report saw such pins. With ``set_max_transition 320 [current_design]`` on
run top-11's global-routed database, 958 copy pins stood over 320 ps
(u_port3/test_mode at 1,045.9 ps, the refill data at up to 948.3 ps),
against 8 pins without it. The partition was closed with a BUFx2 driving
each input, so the limit belongs in the top's constraints in every mode
(commit 74dea61). The global-route repair also gained a second slew pass
after its setup and hold repairs, which had left 60 pins over the limit in
run top-11 (up to 782.9 ps at the east spill registers' data inputs).

Run top-12 rebuilt the top from synthesis with both changes, on 6 threads,
on the views of run port-13's finished layout at every stage (run top-11
read the tree step's views up to its tree step).

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Run top-11
     - Run top-12
   * - placement's repair_design
     - 60 slew misses, 538 buffers
     - 139 slew misses, 722 buffers
   * - placement, ideal clocks
     - -1.8 ps
     - -20.3 ps
   * - tree step, after its functional repair
     - -102.3 ps (TNS -175.9 ns)
     - -96.1 ps (TNS -58.8 ns)
   * - global route, after the clock balance
     - -297.5 ps (TNS -145.8 ns), overflow 250
     - -407.8 ps (TNS -171.7 ns)
   * - the repair's own global route, before repair
     - -266.3 ps (TNS -50.2 ns)
     - -440.1 ps (TNS -150.2 ns), overflow 345
   * - the repair's repair_design
     - 764 slew misses, 311 buffers
     - 950 slew misses, 1,357 buffers

The repair's setup step then stopped OpenROAD after its 300 moves, at
-376.4 ps (TNS -193.3 ns), on an assertion in the database's journal:

.. code-block:: text

   std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.
   6# odb::dbDatabase::commitEco(odb::dbBlock*)
   7# rsz::Resizer::journalEnd()
   8# rsz::RepairSetup::repairSetup_Legacy(...)

Run top-12 therefore ends at the clock balance's global route, with no
repaired database.

Diagnosis
=========

The limit helped at the tree step (a third of the TNS) and was lost at
global route. Its worst path, refill_data[172] into u_port3, runs through
two of the placement's repeaters, place21915 at (244.0, 127.4) um and
place21914 at (386.7, 127.4) um, both in the lowest rows of the strip just
above the copies' north edge (y = 124.2 um). The 143 um between them took
712.7 ps: the net's global-route guides climb from the copies' edge to y =
155 um and back down, changing layer at almost every gcell between M2 and
M6. The repeaters that the limit adds stand in the same crowded band as
the copies' north pins and the spill and refill buses, so their nets
detour as run top-11's unbuffered nets did, and the band's added cells
make the detours longer.

Three global routes of the same balanced database, on the repair's
settings, judged the router's own options:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup, SS
     - TNS
   * - as in the flow
     - -440.1 ps
     - -150.2 ns
   * - ``-resistance_aware``
     - -478.0 ps
     - -106.6 ns
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - -478.0 ps
     - -106.6 ns
   * - ``-critical_nets_percentage 10``
     - -440.1 ps
     - -150.2 ns

The critical-net share changed nothing. With ``-resistance_aware`` the
worst segment of the same bus took 785.6 ps, so the total improved while
the worst path did not. None of these settings is in the flow.

Next
====

Run top-11's global route placed its 244 congestion markers in two columns
only: 142 at x = 240 to 260 um and 102 at x = 320 to 340 um, both from the
copies' north edge (y = 124 um) up to y = 160 um. These are the pin edges
of the two wide pool macros (macro 0 at x = 254.8 um, pins west; macro 1
ending at x = 324.7 um, pins east; both from y = 152.5 um up), where the
spill buses, the refill broadcast and the macros' own data and address
pins all meet, with the spill multiplexers and registers placed beside
them. The band under the pair (x = 255 to 325 um, from the copies up to the
macros) holds no rows, by design (tapcell.tcl), so the logic that serves
both macros stands in the rows just beside it. On run top-11's global
route the standard cells there cover 33% (1,605 cells, west) and 42%
(2,142 cells, east) of the 25 by 28 um windows at the band's corners, and
17% and 28% above them, against 2 to 7% in the rest of the strip; buffers,
AO21 multiplexers and scan flops make up most of them. The long bus nets
detour because the buses converge on these two corners, where the cells
take the tracks the wires need, not because the strip lacks tracks. The
next trial is to cap the cell density in those columns (a partial
placement blockage or padding) so that the logic spreads away from the
pin edges, judged at global route before any detailed route.
