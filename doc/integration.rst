Lanesboro-HLC integration notes
===============================

Lanesboro-HLC is delivered as a complete die with its own pad ring, so integration is at the
board and package level. These notes collect what the board, the host software and the test
program must provide. The pins, packets and registers are specified in the Lanesboro-HLC
interface specification.

Supplies and pads
-----------------

The core runs at 1.2 V (1.08 V to 1.32 V) from six VDD and six VSS pads, the pad ring at
3.3 V from five IOVDD and five IOVSS pads. Every output uses the kit's 16 mA output pad,
which switches 5 pF in about 3.4 ns at the slow corner. Inputs use the kit's plain input pad.
The bond pads are 70 um square, 140 um inside the die edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Requirement
   * - ``clk``
     - 117 MHz
     - 250 ps of setup uncertainty and 50 ps of hold uncertainty are budgeted for its jitter
       and skew at the pad
   * - ``host_rx_clk``
     - 25 MHz
     - asynchronous to ``clk``, 1.0 ns of setup uncertainty budgeted

Both front-end clocks (``band_x_sample_clk`` at 6.5 MHz, ``band_x_ctl_clk`` at 19.5 MHz)
and ``host_tx_clk`` are driven by the chip. The sample clock stops and the control clock
stays low while the core is in reset.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
   * - front-end sample words
     - valid 69 ns after the rising sample-clock edge, held until the next rising edge
   * - front-end control words
     - data and load valid 23 ns before the rising control-clock edge
   * - host link inputs
     - 16 ns after the rising edge of ``host_rx_clk``
   * - host link outputs
     - 20 ns before the next rising edge of ``host_tx_clk``

Each output is timed into 5 pF.

Start-up
--------

After ``rst_n`` rises, the host:

1. waits for ``host_rx_ready``,
2. writes both quarter-wave sine tables with table-write packets (256 words each),
3. writes the band, hop and link-quality registers,
4. sets ``CONTROL.run``.

The same sequence follows every ``core release`` and every BIST run, because the memory
contents are undefined after either. A table write sent while run is 1 is refused and
counted.

Test
----

Memory BIST runs while ``bist_enable`` is high and reports on ``bist_done`` and
``bist_fail`` after 10,249 ``clk`` cycles. Scan test uses eight chains on shared pins, with
``scan_mode`` and ``scan_enable`` high and both clocks at 25 MHz. The chain pins are listed in
the specification's scan section. ``scan_mode``, ``scan_enable`` and ``bist_enable`` must be
tied low in the application.
