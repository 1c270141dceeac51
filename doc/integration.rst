Lanesboro-HLC integration notes
===============================

Lanesboro-HLC is delivered as a complete die with its own pad ring, seal ring and fill, so
integration is at the board, package and tester level. These notes collect what the board,
the host software and the test program must provide. The pins, packets and registers are
specified in the Lanesboro-HLC interface specification, and the place of every pad in the
Lanesboro-HLC pinout, which ``make pinout`` writes from the final database.

Figures that a run measures name that run. Figures marked as estimates rest on the kit's
abstract views of the SRAMs or on the typical corner alone (see Estimates).

Supplies and pads
-----------------

The die is 2,496 um square, with a core box of 1,776 um. Its 76 pads stand in one row on
each side, 140 um inside the die edge, each with a 70 um square bond pad outside it.

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
     - North
     - East
     - South
     - West
   * - VDD, VSS (core)
     - 1.2 V (1.08 V to 1.32 V)
     - 6 + 6
     - 1 + 1
     - 1 + 1
     - 2 + 2
     - 2 + 2
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V (3.0 V to 3.6 V)
     - 5 + 5
     - 1 + 1
     - 1 + 1
     - 2 + 2
     - 1 + 1

Every core supply pad must be bonded, because the static IR drop is computed with all six
of each feeding the core ring. Every output uses the kit's 16 mA output pad
(``sg13g2_IOPadOut16mA``), every input the plain input pad (``sg13g2_IOPadIn``). Outputs are
timed into 5 pF, which is above the output pad's Liberty load limit (2.1 pF at the slow
corner) but inside its delay tables. A board load above 5 pF is not covered by the timing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Frequency
     - Requirement
   * - ``clk``
     - in
     - 117 MHz (8.547 ns); 25 MHz in scan shift
     - 250 ps of setup and 50 ps of hold uncertainty are budgeted for its jitter at the pad
   * - ``host_rx_clk``
     - in
     - 25 MHz (40 ns)
     - asynchronous to ``clk``, 1.0 ns of setup and 50 ps of hold uncertainty budgeted; must
       run whenever the host domain is to leave reset
   * - ``band_a_sample_clk``, ``band_b_sample_clk``
     - out
     - 6.5 MHz (``clk`` / 18)
     - low while the core is in reset
   * - ``band_a_ctl_clk``, ``band_b_ctl_clk``
     - out
     - 19.5 MHz (``clk`` / 6)
     - toggles only while a control word is shifted, low otherwise and during core reset
   * - ``host_tx_clk``
     - out
     - 25 MHz
     - ``host_rx_clk`` forwarded

Board timing
------------

Every budget is counted at the pins, against the clock edge at its own pin, with inputs
driven as by an ``sg13g2_buf_4`` and every output loaded with 5 pF. An input may change from
its reference edge on (0 ns minimum delay), and an output holds until the capturing edge
(0 ns hold at the board).

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pins
   * - ``band_x_sample[11:0]``, ``band_x_sample_iq``
     - rising ``band_x_sample_clk``
     - valid 69 ns after the edge, held until the next rising edge
   * - ``band_x_ctl_data``, ``band_x_ctl_load``
     - rising ``band_x_ctl_clk``
     - valid 23 ns before the edge
   * - ``host_rx_data[3:0]``, ``host_rx_valid``
     - rising ``host_rx_clk``
     - valid 16 ns after the edge
   * - ``host_tx_data[3:0]``, ``host_tx_valid``, ``host_rx_ready``
     - rising ``host_tx_clk``
     - valid 20 ns before the next edge
   * - ``bist_done``, ``bist_fail``
     - rising ``clk``, in BIST
     - valid 1.0 ns before the second edge after the one that changed them
   * - every port in scan shift
     - ``clk`` (chains 0 to 6) or ``host_rx_clk`` (chain 7), 40 ns
     - inputs valid 16 ns after the edge, outputs 20 ns before the next edge

In scan shift every input, ``rst_n`` and the test pins included, is held to the shift
budgets above. Otherwise ``rst_n`` is asynchronous, and ``scan_mode``, ``scan_enable`` and
``bist_enable`` are static and carry no budget.

In run r16 sign-off measured a worst setup slack of +0.199075 ns and a worst hold
slack of +0.037031 ns over all modes and corners, with the registers on port paths
at most 0.216 ns from their mean clock arrival in func and bist (against 0.5) and
0.563 ns in shift (against 1.2).

Start-up
--------

``rst_n`` is asynchronous and active low and resets both clock domains. Each domain leaves
reset two edges of its own clock after ``rst_n`` rises, so ``clk`` and ``host_rx_clk`` must
both run. The host then:

1. waits for ``host_rx_ready``,
2. loads both quarter-wave sine tables (256 words each) with table-write packets of up to
   8 words,
3. writes the band, hop and link-quality registers,
4. sets ``CONTROL.run``.

A table write sent while the run bit is 1 is refused and counted in ``DROP_COUNT``. The
same sequence follows every ``core release`` and every BIST run. The core reset ahead of a
release and a BIST run both clear the run bit and leave the SRAM contents undefined, and the
core reset also returns every register to its reset value. After a ``link reset`` packet the
host keeps ``host_rx_valid`` low for at least 8 ``host_rx_clk`` cycles, and a core that was
held in reset stays held.

Test
----

Memory BIST runs at speed while ``bist_enable`` is high, with ``scan_mode`` and
``scan_enable`` low and ``clk`` at 117 MHz. It tests all nine memories at once (March C-) and
raises ``bist_done``, and ``bist_fail`` with it on any miscompare, at the 10,248th rising
``clk`` edge after ``bist_enable`` rises between two edges. Both hold until ``bist_enable`` falls, so the tester may read them
as levels.

Scan test uses the eight chains on shared pins listed in the specification's scan section.
``scan_mode`` is high throughout, ``scan_enable`` high to shift and low to capture, and
``clk`` and ``host_rx_clk`` run at 25 MHz. Chain 7 shifts on ``host_rx_clk``, the others on
``clk``. While ``scan_mode`` is high ``rst_n`` drives every asynchronous reset directly, so the
tester holds it high during shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops (r16)
     - 747
     - 746
     - 746
     - 747
     - 747
     - 746
     - 746
     - 697

No test patterns are delivered. The scan shift through every chain is simulated on the final
netlist, and patterns must be generated from that netlist. ``scan_mode``, ``scan_enable`` and
``bist_enable`` must be tied low in the application.

Power and IR drop
-----------------

The workload for power keeps both bands acquiring with back-to-back transforms. In run r16
it draws an estimated 68.0 mW at the typical corner (1.2 V, 25 C), 2.7
mW of it in the pads. The estimated static IR drop at that power, fed from the six VDD and
six VSS pads, is 0.66 percent on VDD and 0.50 percent on
VSS. The specification allows 2% at 1.25 times the workload's power, which is 1.6% at the
workload's power.

Estimates
---------

* The SRAMs are seen only through the kit's Liberty and LEF views, except for the antenna
  figures at their inputs, which ``make sram-pin-ratios`` takes from the SRAM's GDS. Their read timing and power rest on those views, and the fast view is
  characterized at -55 C where the cells are at -40 C.
* Power is computed at the typical corner only, from activity without cell delays, so glitch
  power is left out. No figure is given for the slow or fast corner or for peak current.
* The IR drop is static. It treats each SRAM as a load at its supply pins, so the drop
  inside a macro is left out, and it leaves out the pads' own current.
