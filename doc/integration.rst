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

The outline is a rectangle of about 530 by 212 um. The final outline is set
after the first synthesis and is given by the block's LEF. The block must
not be turned by 90 degrees, because its macros would be turned with it, and
the FinFET process cannot build them so.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - south
     - ``lane{p}_*`` in port order, port 0 at the west, each port's pins
       under its partition (about 1,049 a port on M3 and M5)
   * - north
     - ``fab{p}_*`` above each partition (about 1,063 a port on M5 and M7),
       ``clk_port`` and ``rst_port_n`` at the centre
   * - west
     - ``ahb_*``, ``test_*``, ``clk_fab``, ``rst_fab_n``, ``tck``
   * - east
     - none

The PCS of each port abuts the south edge. The fabric router sits across a
channel to the north.

The block routes signals on M1 to M7. A third of the M7 tracks over the
whole block is left free as bands without routing, for the chip's fabric
buses that cross the block. The bands appear in the LEF as M7 areas without
obstruction. M8 and M9 carry the block's power only, and the chip must not
route signals on them over the block.

Power
=====

The block's grid ends in M9 vertical straps at a pitch that divides 50 um.
VDD and VSS bumps must alternate on the package's 50 um array over the whole
block. The block works at any offset of the array, so each of the 32 copies
may see it differently. About 40 to 55 bumps land on one copy.

The grid is sized for a static drop of 3% of 0.7 V per rail at 1.25 times
peak-load power, measured from the bumps. The peak-load power of the block is
about 400 mW (345 to 450 mW, an estimate resting on typical-only SRAM views).
The package's own drop to the bumps is not part of this budget.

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

The block's budgets are against the mean clock arrival at its port
registers. The chip must align ``clk_port`` and ``clk_fab`` at its side of
each interface to that arrival. The block's clock insertion delay and the
spread over its port registers are given with the hand-off timing views.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 44

   * - Interface
     - Clock
     - Outside the block
     - Inside the block, pin to register or register to pin
   * - ``lane{p}_*``
     - ``clk_port``
     - 330 ps
     - 583 ps (941 ps less 330 ps and 28 ps of uncertainty)
   * - ``fab{p}_*``
     - ``clk_port``
     - 520 ps
     - 393 ps
   * - ``ahb_*``
     - ``clk_fab``
     - 900 ps
     - 1,072 ps

Each budget applies to setup at the slow corner. Hold is checked at the
slow and fast corners with a minimum external delay of zero, so the chip
must not change an input before the mean clock arrival at the port
registers.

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

Each port partition is wrapped in an IEEE 1500-style wrapper built from its
port registers. The wrapper serial port (``test_wsi`` to ``test_wso`` on
``tck``) passes through the wrappers of ports 0 to 3 and then the top's test
register, so an instruction scan shifts 15 bits: three for each port and
three for the top, the first bit shifted in ending in the top's register.

Eight scan chains run from ``test_scan_in`` through ports 0 to 3 and the top
to ``test_scan_out``. A port whose instruction is WS_BYPASS passes each chain
through one register, so the tester selects one copy (three in WS_BYPASS)
or all four with chains balanced within one register. Chain lengths are set
after the first synthesis. The kit's scan flops invert, so a chain may
invert an odd number of times, and the tester's patterns must account for
it. Scan shift runs at up to 100 MHz with ``test_mode`` and ``test_scan_en``
high.

MBIST
-----

MBIST covers all 39 macros: nine bank macros in each port and the three pool
macros in the top. To run it:

1. Hold ``rst_port_n`` released and ``clk_port`` running. Traffic on the
   ports under test is lost.
2. Shift the MBIST instruction into the wrappers of the ports to test and the
   top's test register, others WS_BYPASS, and update.
3. Shift a data register value with bit 0 set into each selected register
   and update, which starts the test.
4. Wait at least 4,000 ``clk_port`` cycles.
5. Capture and shift out the data registers. Bit 0 is done, and bits above
   it are one fail bit per macro (10 bits in a port, 4 in the top).
6. Load WS_BYPASS and pulse ``rst_port_n`` before traffic resumes.

The MBIST results rest on the macros' behavioural models and typical-only
views.
