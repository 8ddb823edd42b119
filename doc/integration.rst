=================
Integration notes
=================

quoich-gbx is delivered as one hard block, ``gbx_top``, with the four port
partitions inside it. The switch places it 32 times. These notes give what
the chip needs to place, clock, reset and test it. The ports and registers
are defined in the interface specification, and the design in the
specification.

Placement
=========

The outline is a rectangle of 579.474 by 241.38 um, fixed at RTL freeze,
and the block's LEF gives it. The block must not be turned by 90 degrees,
because its macros would be turned with it, and the FinFET process cannot
build them so.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - south
     - ``lane{p}_*`` in port order, port 0 at the west, each port's pins
       under its partition (1,049 a port, 4,196 in all, half on M3 and half
       on M5)
   * - north
     - ``fab{p}_*`` above each partition (1,063 a port, on M3 but for 12 a
       port on M5), ``clk_port`` and ``rst_port_n`` on M5 at the centre
   * - west
     - ``ahb_*``, ``test_*``, ``clk_fab``, ``rst_fab_n``, ``tck`` (121 on
       M4)
   * - east
     - none

The PCS of each port abuts the south edge. The fabric router sits across a
channel to the north.

The block routes signals on M1 to M7. A third of the M7 tracks over the
whole block is left free as bands without routing, for the chip's fabric
buses that cross the block. Each band holds 53 tracks (3.392 um), and the
58 bands repeat every 10 um from x 5.872 um, snapped to the M7 tracks. The
bands appear in the LEF as M7 areas without obstruction, and the rest of M7
is obstructed. M8 and M9 carry the block's power only, and the chip must not
route signals on them over the block.

Power
=====

The block's grid ends in vertical M9 straps, with a VDD and a VSS strap every
5 um. That pitch divides the package's 50 um bump array, so the strap pattern
is the same under every bump. VDD and VSS bumps must alternate on the array
over the whole block. The array may lie at any offset over the block, and
each of the 32 copies may see a different one. Between 44 and 60 bump centres
land on the block, depending on the offset. Away from the block's edges, a
16 um bump covers two or three whole straps of its own net.

The grid is sized for a static drop of 3% of 0.7 V per rail at 1.25 times
peak-load power, measured from the bumps. At peak-load power that is 2.4%,
of which 1.4% is the top's share and 1.0% that of each port partition
(quoich-gbx specification, IR drop). The peak-load power of the block is
518.5 mW (run top-11, with 115.9 mW in each copy from run port-13), an
estimate resting on typical-only SRAM views. At 0.7 V that is 0.74 A, 25 to
34 mA for each VDD bump.
The package's own drop to the bumps is not part of this budget.

An offset is given in um from the nominal place of the array, in which a VDD
bump is centred 25 um from the block's west and south edges. A bump counts
where its centre lies on the block, and it feeds each strap of its own net
that lies wholly under its footprint and inside the core. The pattern repeats
after 100 um in x and after 50 um in both directions together, so offsets of
0 to 100 um in x and 0 to 50 um in y cover every case.

The static drop has been analysed at 14 offsets on run top-11's layout, and
it is over the top's share at every one of them, also away from the rows
over the pool pair and apart from the partitions. The worst offsets put the
lowest bump row 50 um above the south edge, which leaves the lane buffers
below the partitions far from any bump, or leave a partition's supply centre
line (y = 64 um) midway between bump rows and columns. The figures are in the
run record gbx_top, run top-11, offsets. No layout has yet met the share at
the nominal offset or at any other.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What the chip provides
   * - ``clk_port``
     - 1.0625 GHz (0.9412 ns), the clock of the PCS and the fabric
       interfaces of all four ports
   * - ``clk_fab``
     - 500 MHz, the AHB-Lite clock
   * - ``tck``
     - 100 MHz test clock, running whenever the wrapper serial port or scan
       is used
   * - ``rst_port_n``
     - active low, asserted asynchronously at any time and synchronized
       inside the block
   * - ``rst_fab_n``
     - active low, asserted and released in step with ``clk_fab``
   * - ``test_wrstn``
     - active low and asynchronous, low at power-on so that every wrapper
       starts in WS_BYPASS

The three clocks are asynchronous to each other, and the block has its own
crossings for every signal between them. ``test_mode`` and the wrapper
controls must be static while ``clk_port`` traffic runs.

After ``rst_port_n`` is released, the block applies the register file's
contents, drains, advertises its queues and raises ``fab{p}_link_up`` within
200 ``clk_port`` cycles. ``rst_fab_n`` alone does not disturb traffic.

Port timing
===========

The block's budgets are against the mean clock arrival at its registers on
the interface's clock. The chip must align ``clk_port``, ``clk_fab`` and
``tck`` at its side of each interface to that arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 18 32

   * - Interface
     - Clock
     - Modes
     - Outside the block
     - Inside the block, pin to register or register to pin
   * - ``lane{p}_*``
     - ``clk_port``
     - func, mbist
     - 330 ps
     - 583 ps (941 ps less 330 ps and 28 ps of uncertainty)
   * - ``fab{p}_*``
     - ``clk_port``
     - func, mbist
     - 520 ps
     - 393 ps
   * - ``ahb_*``, ``rst_fab_n``
     - ``clk_fab``
     - func, mbist
     - 900 ps
     - 1,072 ps
   * - ``test_*``
     - ``tck``
     - func, mbist
     - 3,000 ps
     - 6,972 ps
   * - every port
     - ``tck``
     - shift, capture
     - 3,000 ps
     - 6,972 ps

Each budget applies to setup. Hold is checked at every corner with a
minimum external delay of zero, so the chip must not change an input before
the mean clock arrival. ``rst_port_n`` is bounded to one ``clk_port`` period
into its synchronizer and has no hold check.

The mean arrivals below were measured by sign-off on run top-11's layout,
over the block's own registers on each clock. In capture, ``tck`` reaches
the ``clk_port`` and ``clk_fab`` domains through their clock multiplexers,
and sign-off times each domain on a clock of its own (``tck_port`` and
``tck_fab``), with the paths between them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Modes
     - SS
     - TT
     - FF
   * - ``clk_port``
     - func, mbist
     - 819 ps
     - 599 ps
     - 475 ps
   * - ``clk_fab``
     - func, mbist
     - 310 ps
     - 219 ps
     - 169 ps
   * - ``tck``
     - func, mbist
     - 306 ps
     - 237 ps
     - 200 ps
   * - ``tck``
     - shift
     - 813 ps
     - 607 ps
     - 490 ps
   * - ``tck`` (``tck_port``)
     - capture
     - 881 ps
     - 656 ps
     - 529 ps
   * - ``tck`` (``tck_fab``)
     - capture
     - 606 ps
     - 454 ps
     - 369 ps

What the chip must guarantee
============================

The block's transmit buffering assumes the bounds stated in the interface
specification, section Fabric transmit, subsection Bounds on the fabric:
the credit-to-beat latency, the delivery jitter including source marker
gaps, and the burstiness of ``lane{p}_tx_ready``. A fabric or PCS that
exceeds them can cause transmit underruns.

The fabric must also keep to these rules of the interface specification:

* section Blocks: exactly ``ceil(len / 64)`` beats for a packet of known
  length.
* section Fabric transmit: at most the MTU per packet, a beat only against a
  credit of its sub-port, beats of a sub-port in packet order, and no
  transmit credit held while ``fab{p}_link_up`` is low.
* section Fabric receive: at most 255 receive credits outstanding, every beat
  taken, and the receive credits given again when ``fab{p}_link_up`` rises.
* section Lane receive: blocks of each sub-port in order, and both blocks of
  a cycle from one sub-port.

A breakout change reaches a port only through ``CTRL.APPLY``. The port then
drops ``fab{p}_link_up`` for about 162 cycles. Software must change the
breakout only while the port carries no traffic it needs.

Test access
===========

Each port partition is wrapped in an IEEE 1500-style wrapper whose boundary
cells are its port registers. The wrappers and the top's test register form
one serial path on ``tck``, which loads the instructions and reads the
MBIST results, and eight scan chains run through all four copies and the
top. The ports are defined in the interface specification, section Test
access.

Instruction path
----------------

The serial path runs from ``test_wsi`` through the instruction registers of
ports 0, 1, 2 and 3 and then the top's test register to ``test_wso``. Each
register has three bits, so the path is 15 bits long. Every register shifts
towards ``test_wso`` from its most significant bit, and the first bit
shifted in ends in bit 0 of the top's register. A tester therefore shifts
the top's code first, least significant bit first, then the codes of ports
3, 2, 1 and 0.

An instruction load is done with ``test_selectwir`` high: one ``tck`` cycle
of ``test_capturewr``, 15 cycles of ``test_shiftwr`` and one cycle of
``test_updatewr``. Capture loads each register's code as last updated, also a code that acts
as WS_BYPASS, so the bits that appear at ``test_wso`` during the shift are
the previous load, the top's bit 0 first. The new codes take effect at update. ``test_wrstn`` low resets
every register to WS_BYPASS at once, and it must be low at power-on.

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 60

   * - Instruction
     - Code
     - Data register
     - Effect in a port
   * - WS_BYPASS
     - 0
     - WBY, 1 bit
     - Functional. Each scan chain passes the port through one bypass
       register.
   * - WS_EXTEST
     - 1
     - WBY, 1 bit
     - Input port registers capture the pins and output port registers hold.
       Each chain holds the port's wrapper cells only.
   * - WS_INTEST
     - 2
     - WBY, 1 bit
     - Input port registers hold and output port registers capture the core.
       Each chain holds the wrapper cells and then the core registers.
   * - WS_CLAMP
     - 3
     - WBY, 1 bit
     - Output port registers hold their value. Chains pass the bypass
       register.
   * - MBIST
     - 4
     - MBIST, 10 bits
     - Memory test of the port's nine bank macros. Chains pass the bypass
       register.

Codes 5 to 7 act as WS_BYPASS. The top's test register knows WS_BYPASS and
MBIST only, and its MBIST data register has 4 bits. With
``test_selectwir`` low, the serial path holds the data register of every
instruction in force, in the same order as the instruction registers, so it
is 5 bits long with every register in WS_BYPASS and 44 bits with every
register in MBIST.

Scan
----

A copy is selected by loading WS_EXTEST or WS_INTEST into its instruction
register. Loading WS_BYPASS into the other three selects one copy, and
loading the same instruction into all four selects them all. The top's own
registers end every chain in every instruction.

Scan shift runs with ``test_mode`` and ``test_scan_en`` high at up to
100 MHz on ``tck``. With ``test_mode`` high the clock multiplexers pass
``tck`` to every register of the block and of the copies. The clock gates
are the kit's ICGx1 cells with their SE pin on ``test_scan_en``, so every
gate is open while ``test_scan_en`` is high and every register shifts. For
capture, ``test_scan_en`` is low and each gate follows its functional
enable, so a register behind a closed gate keeps its value in the capture
cycle. Each ``tck`` pulse reaches the ``clk_port`` and ``clk_fab`` domains
through separate multiplexers, so the paths between the two domains (the
configuration and status handshakes) are timed for setup and hold in
capture.

The chain lengths below were measured by the chain flush simulation on the
final netlists of runs port-13 and top-11. Each level's segments are
balanced within one register, but the shorter segments fall on the same
chains in every copy. With all four copies selected the chains therefore
differ by up to five registers, and the tester pads the shorter ones.

.. list-table:: Chain lengths in registers
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Selection
     - Chains 0 to 4
     - Chain 5
     - Chain 6
     - Chain 7
   * - one copy alone, WS_BYPASS
     - 1
     - 1
     - 1
     - 1
   * - one copy alone, WS_EXTEST
     - 402
     - 402
     - 402
     - 401
   * - one copy alone, WS_INTEST
     - 1,418
     - 1,417
     - 1,417
     - 1,417
   * - block, every copy in WS_BYPASS
     - 525
     - 525
     - 524
     - 524
   * - block, one copy in WS_EXTEST
     - 926
     - 926
     - 925
     - 924
   * - block, all copies in WS_EXTEST
     - 2,129
     - 2,129
     - 2,128
     - 2,124
   * - block, one copy in WS_INTEST
     - 1,942
     - 1,941
     - 1,940
     - 1,940
   * - block, all copies in WS_INTEST
     - 6,193
     - 6,189
     - 6,188
     - 6,188

The top's own segment is 521 registers on chains 0 to 5 and 520 on chains 6
and 7, and a copy in WS_BYPASS adds one. The kit's scan flops invert, so a
chain may invert a bit an odd number of times, and the tester's patterns
must account for it. The lane, fabric and pool data output registers also
hold the complement of their pins.

.. list-table:: Chains that invert
   :header-rows: 1
   :widths: 40 60

   * - Selection
     - Inverting chains
   * - every copy in WS_BYPASS
     - 0 to 5
   * - one copy in WS_EXTEST
     - 0 to 5 and 7
   * - all copies in WS_EXTEST
     - 0 to 5
   * - one copy in WS_INTEST
     - 0 to 4, 6 and 7
   * - all copies in WS_INTEST
     - 0 to 5

MBIST
-----

MBIST covers all 39 macros. The engine in each port runs March C- over its
nine bank macros in parallel, 10 operations on each of 128 entries, so
1,280 ``clk_port`` cycles. The engine in the top runs the three pool macros
in parallel over 256 entries, 2,560 cycles. The start is synchronized from
``tck`` into ``clk_port`` in two stages, and done and the fail bits are
synchronized back into ``tck`` and are stable once done is seen. To run it:

1. Hold ``rst_port_n`` released, ``test_mode`` low and ``clk_port``
   running. ``clk_fab`` must run with ``rst_fab_n`` released, or
   ``rst_fab_n`` be held low. Traffic on the ports under test is lost.
2. Load MBIST into the copies to test and into the top's test register, and
   WS_BYPASS into the others.
3. With ``test_selectwir`` low, capture, shift a value with bit 0 set in
   each MBIST register, and update, which starts the test.
4. Wait at least 4,000 ``clk_port`` cycles.
5. Capture and shift out the data registers without an update. In each
   MBIST register bit 0 is done, and the bits above it are one fail bit per
   macro: bank macros 0 to 8 in a port, and in the top the two 256x256 pool
   macros and then the 256x32.
6. Load WS_BYPASS and pulse ``rst_port_n`` before traffic resumes.

In the netlist simulation of run top-11, done was still clear after 1,000
``clk_port`` cycles and set in all five registers after 4,500, with no fail
bit. With one bit stuck in bank macro 3 of port 2 and one in the 256x32
pool macro, exactly those two fail bits were set. The MBIST results rest on
the macros' behavioural models and typical-only views.

Views
=====

``make handoff`` writes the hand-off views of both levels into
``build/handoff`` from the final databases, and builds a layout only if it
is missing. None of these files is committed. The top's views come from run
top-11 and the partition's from run port-13.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents and use
     - Made by
   * - ``gbx_top.gds``
     - The block's layout, the four copies merged, for the chip's GDS
     - run top-11
   * - ``gbx_top.lef``
     - Outline, pins and obstructions for the chip's floorplan and route.
       Every layer the block uses is obstructed over the outline except the
       M7 bands.
     - hand-off, from run top-11
   * - ``gbx_top_slow.lib``, ``gbx_top_typical.lib``, ``gbx_top_fast.lib``
     - Timing model at SS, TT and FF, for timing the chip with the block as
       one cell
     - hand-off, from run top-11
   * - ``gbx_top.v``
     - The block's netlist without physical-only cells, for flat timing and
       netlist simulation
     - run top-11
   * - ``gbx_top_slow.spef``, ``gbx_top_typical.spef``,
       ``gbx_top_fast.spef``
     - Parasitics of the block's own nets, for flat timing
     - hand-off, from run top-11
   * - ``gbx_top_func.sdc``, ``gbx_top_shift.sdc``, ``gbx_top_mbist.sdc``,
       ``gbx_top_capture.sdc``
     - The block's constraints in each mode
     - the constraints sign-off read
   * - ``gbx_top.odb``
     - The block's final database
     - run top-11
   * - ``gbx_port.gds``, ``gbx_port.v``, ``gbx_port.odb``
     - The partition's layout, netlist and database, placed four times
     - run port-13
   * - ``gbx_port.lef``, ``gbx_port_slow.lib``, ``gbx_port_typical.lib``,
       ``gbx_port_fast.lib``
     - The partition's abstract, as the block reads it
     - run port-13's abstract step
   * - ``gbx_port_slow.spef``, ``gbx_port_typical.spef``,
       ``gbx_port_fast.spef``
     - Parasitics of the partition, read once for each copy
       (``read_spef -path u_port0`` and so on) in flat timing
     - hand-off, from run port-13
   * - ``gbx_port_func.sdc``, ``gbx_port_shift.sdc``, ``gbx_port_mbist.sdc``,
       ``gbx_port_capture.sdc``
     - The partition's constraints, whose exceptions hold inside each copy
       in flat timing
     - the partition's constraints

Each timing model is written in a session that holds only its own corner,
because with several corners loaded every view gets the slow corner's
clock-to-output delays. The models are written from the functional
constraints without the ports' driving cells, which the writer would count
into every arc, and with ``test_mode`` and ``test_scan_en`` free, so that
each model carries the arcs of ``clk_port``, ``clk_fab`` and ``tck``. In
each mode the chip holds these ports and disables the arcs of the clocks
that the mode does not use, as the block does for its copies. A model
carries no derate but 5% on the pool macros. The chip derates the whole
block by 5%, so the pool macros, which have typical views only, get their
10%.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, as in sign-off. The constraints read the helper
``/opt/signoff/sdc.tcl``, which sets the port delays against the mean clock
arrival, and expect ``::clock_tree_built`` set to 1 on the routed layout.

Read-back
---------

``make handoff`` then reads the block's views back in a fresh OpenROAD
session for each mode and corner: the technology and cell LEFs with both
levels' LEFs, the corner's Liberty with the partition's view, the block's
netlist, its SPEF and the mode's constraints. Each session checks that the
LEF and the timing model show exactly the netlist's ports, and that the
database and the constraints are the ones that sign-off judged. Its worst
setup and hold slack must then lie within 3 ps of sign-off's for the same
mode and corner, and the target fails otherwise. Where sign-off timed a
kit library from its own copy, the session reads that copy. Sign-off's
copies of the sequential libraries drop the condition on the clock gates'
clock arcs, without which OpenSTA passes no edge through a gate whose SE is
held at 1.

The read-back of run top-11's views gave the following worst slacks, with
sign-off's in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 22 28

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Result
   * - func, mbist
     - SS
     - -254.9 (-254.9)
     - 7.8 (7.8)
     - PASS
   * - func, mbist
     - TT
     - -116.8 (-116.8)
     - 8.8 (8.8)
     - PASS
   * - func, mbist
     - FF
     - -28.3 (-28.3)
     - -5.8 (-5.8)
     - PASS
   * - shift
     - SS
     - 2,649.5 (2,641.3)
     - -7.4 (-7.4)
     - FAIL
   * - shift
     - TT
     - 2,996.9 (2,988.8)
     - -14.3 (-7.3)
     - FAIL
   * - shift
     - FF
     - 3,200.6 (3,192.5)
     - -22.4 (-17.7)
     - FAIL
   * - capture
     - SS
     - 2,649.5 (2,641.3)
     - -562.4 (-562.4)
     - FAIL
   * - capture
     - TT
     - 2,996.9 (2,988.8)
     - -438.5 (-438.5)
     - FAIL
   * - capture
     - FF
     - 3,200.6 (3,192.5)
     - -369.2 (-369.2)
     - FAIL

The setup difference in shift and capture lies on the path from
``test_selectwir`` to ``test_wso``. Sign-off loads ``test_wso`` with
13.5 fF, and the read-back with 9.5 fF, which is the SPEF's 5.5 fF and the
constraints' 4 fF once. Reading the database in place of the netlist gave
the same 9.5 fF, so the difference does not come from the views. The hold
differences in shift at TT and FF were not traced. Both are open.
