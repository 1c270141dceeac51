Lanesboro-HLC interface specification
=====================================

This document gives everything that is seen at the pins and registers of Lanesboro-HLC:
the sample and control ports of both front ends, the host link with its packets and
registers, the test pins, and the behaviour of every port during and after each reset.
The processing behind the ports is given in the Lanesboro-HLC specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Side
     - Function
   * - ``clk``
     - in
     - south
     - core clock, 117 MHz
   * - ``rst_n``
     - in
     - south
     - asynchronous reset, active low
   * - ``scan_mode``, ``scan_enable``
     - in
     - south
     - scan test, static in each mode
   * - ``bist_enable``
     - in
     - south
     - memory BIST, static in each mode
   * - ``bist_done``, ``bist_fail``
     - out
     - south
     - BIST result, or scan chains 4 and 5
   * - ``band_a_sample_clk``
     - out
     - north
     - sample clock, ``clk`` / 18
   * - ``band_a_sample[11:0]``
     - in
     - north
     - sample word, two's complement
   * - ``band_a_sample_iq``
     - in
     - north
     - high during the I word
   * - ``band_a_ctl_clk``
     - out
     - north
     - control clock, ``clk`` / 6, toggles only while a word is shifted
   * - ``band_a_ctl_data``
     - out
     - north
     - control word, most significant bit first
   * - ``band_a_ctl_load``
     - out
     - north
     - commits the shifted word
   * - ``band_b_*``
     - as band A
     - east
     - band B front end
   * - ``host_rx_clk``
     - in
     - west
     - host link clock, 25 MHz
   * - ``host_rx_data[3:0]``, ``host_rx_valid``
     - in
     - west
     - nibbles from the host
   * - ``host_rx_ready``
     - out
     - west
     - the host may start a packet
   * - ``host_tx_clk``
     - out
     - west
     - ``host_rx_clk`` forwarded
   * - ``host_tx_data[3:0]``, ``host_tx_valid``
     - out
     - west
     - nibbles to the host

Six VDD and six VSS pads feed the core, five IOVDD and five IOVSS pads the pad ring.

Sample port
-----------

The chip drives ``band_x_sample_clk`` at ``clk`` / 18 (6.5 MHz), high for 9 ``clk`` periods
and low for 9. The front end returns one word after each rising edge, valid at the pin
from 69 ns after that edge until the next rising edge. The chip samples the word 12 ``clk``
periods (102.6 ns) after the rising edge. ``band_x_sample_iq`` is high during an I word and
low during a Q word, and the words alternate, so a complex sample takes two sample-clock
periods. Two complex samples make a chip, 1.625 Mchip/s.

Control port
------------

``band_x_ctl_clk`` runs at ``clk`` / 6 (19.5 MHz), high for 3 periods and low for 3, and
toggles only while a word is shifted. Each word has 24 bits, most significant first, with
one rising control-clock edge per bit. ``band_x_ctl_data`` changes one ``clk`` period
after a rising control-clock edge and is stable for the 5 periods before the next one. The
control clock is low between words. ``band_x_ctl_load`` is high for exactly one control
period (6 ``clk`` periods) while the control clock is low, and commits the last 24 bits
shifted. The next word is shifted straight after a load. The synthesizer must sample
``band_x_ctl_data`` on the rising control-clock edge and commit its shift register on the
rising edge of ``band_x_ctl_load``.

Control word: ``(BAND_x_BASE + channel x BAND_x_SPACING) mod 2^24``, with the channel from
the hop sequence given in the specification.

Host link
---------

Both directions move one nibble per clock, framed by ``host_rx_valid`` and
``host_tx_valid``. The host drives ``host_rx_data`` and ``host_rx_valid`` against the
rising edge of ``host_rx_clk`` (16 ns budget at the pins). The chip drives ``host_tx_data``
and ``host_tx_valid`` from the rising edge of ``host_rx_clk`` and forwards that clock as
``host_tx_clk``. The host samples them on the next rising edge of ``host_tx_clk`` (20 ns
budget).

Packet format. A packet is a byte sequence, sent low nibble first, with valid high for every
nibble and low for at least one cycle after the packet.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - type
   * - 1
     - payload length ``L`` (0 to 34)
   * - 2 to L + 1
     - payload
   * - L + 2, L + 3
     - CRC-16 over bytes 0 to L + 1, high byte first

The CRC-16 has polynomial 0x1021, initial value 0xFFFF and no reflection. A packet whose
nibble count is odd or differs from ``2 (L + 4)``, whose length exceeds 34 or whose CRC
fails, is discarded whole, and nothing of it is executed. So is a packet of an unknown
type, or one whose length does not suit its type: 5 for a register write, 1 for a register
read, 6 to 34 with ``L mod 4 = 2`` for a table write, and 0 for a link-control packet. A
packet other than a link-control packet that starts while the core is in reset is dropped
whole. The largest packet is 38 bytes (76 nibbles).

Flow control. ``host_rx_ready`` is high while the receive FIFO's free bytes, less those
still in the receiver, hold the largest packet (36 bytes, the CRC being stripped), and the
core is out of reset. It is a register: with the 64-byte FIFO it is high while the bytes
held plus the byte being assembled number at most 28. The host must not start a packet while ``host_rx_ready`` is low. It
may start a packet in the cycle after it samples ``host_rx_ready`` high, and may send
packets back to back while it stays high, with valid low for one cycle between them.

Link-control packets are decoded ahead of the receive FIFO and are accepted whatever
``host_rx_ready`` shows. After a ``link reset`` packet, ``host_rx_valid`` must stay low for
at least 8 ``host_rx_clk`` cycles from the cycle after the packet's last nibble. The host
domain is in reset for 6 of them, and the receiver takes a packet that starts in the ninth
cycle or later.

Packets from the host
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
     - Action
   * - 0x01
     - register write
     - address (1 byte), data (4 bytes, least significant first)
     - writes the register
   * - 0x02
     - register read
     - address (1 byte)
     - returns a register reply
   * - 0x03
     - table write
     - select (1 byte: bit 0 chirp table, bit 1 twiddle table), start index (1 byte),
       1 to 8 words of 4 bytes, least significant first
     - writes consecutive table words
   * - 0xF0
     - core reset
     - none
     - holds the core domain in reset
   * - 0xF1
     - core release
     - none
     - releases the core domain
   * - 0xF2
     - link reset
     - none
     - resets the host domain

Packets to the host
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x82
     - register reply
     - address (1 byte), data (4 bytes, least significant first)
   * - 0x90, 0x91
     - received packet, band A or band B
     - SNR average (1 byte, signed), then the packet's payload bytes
   * - 0xA0
     - link-quality decision
     - preferred band (0 A, 1 B), rate of band A, rate of band B, SNR average of A, of B

The transmitter sends register replies first, then link-quality packets, then received
packets, each whole, with valid low for at least three cycles between packets. One register
reply is pending at a time. A link-quality packet carries the values at the time it is
formed, so several decisions before then give one packet with the latest values. Received
packets leave in the order they started. Their SNR byte is taken two cycles after the
packet's end, and a good packet of length 0 is sent with its SNR byte alone. The packet
buffer holds 16 packets of up to 32 payload bytes.

Registers
---------

Registers are 32 bits wide and addressed by one byte. Reserved bits read as 0 and ignore
writes. A write to a read-only or unused address, or a read of an unused address, is
ignored and returns no reply. Register packets are executed in arrival order.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x4C484302
     - bits 31:8 identifier 0x4C4843, bits 7:0 revision (0x02 from release 1.2, 0x01 in
       releases 1.0 and 1.1)
   * - 0x01
     - CONTROL
     - RW
     - 0
     - bit 0 run
   * - 0x02
     - STATUS
     - R
     - 0
     - bit 0 band A tracking, bit 1 band B tracking, bit 2 engine idle
   * - 0x10
     - BAND_A_RATE
     - RW
     - 0
     - bits 2:0 rate after reset and on return to acquisition
   * - 0x11
     - BAND_A_FRAME
     - RW
     - 0x00100840
     - bits 7:0 length ``F`` in symbols, bits 15:8 sync word (2 to N - 2 for the
       preamble's N), bits 23:16 detection threshold (quarter-step logarithm)
   * - 0x12
     - BAND_A_HOP
     - RW
     - 0x00020001
     - bits 6:0 step, bits 14:8 offset, bits 17:16 count (0: 16, 1: 32, 2: 64, 3: 128
       channels), bits 30:24 start index
   * - 0x13
     - BAND_A_BASE
     - RW
     - 0
     - bits 23:0 base word
   * - 0x14
     - BAND_A_SPACING
     - RW
     - 0
     - bits 23:0 channel spacing word
   * - 0x18 to 0x1C
     - BAND_B_*
     - as band A
     - as band A
     - band B
   * - 0x20
     - LQE_CONFIG
     - RW
     - 0x00081018
     - bits 7:0 up threshold, bits 15:8 down threshold (signed), bits 23:16 band
       hysteresis, bit 24 enable, bit 25 band hold
   * - 0x21
     - LQE_STATUS
     - R
     - 0
     - bit 0 preferred band, bits 6:4 rate A, bits 10:8 rate B, bits 23:16 SNR average A,
       bits 31:24 SNR average B
   * - 0x22
     - PACKET_COUNT
     - R
     - 0
     - bits 7:0 good packets A, 15:8 good packets B, 23:16 CRC failures A, 31:24 CRC
       failures B (each wraps)
   * - 0x23
     - DROP_COUNT
     - R
     - 0
     - bits 7:0 packets dropped with the packet buffer full, 15:8 table writes refused
   * - 0x30
     - CYCLE_COUNT
     - RW
     - 0
     - a write copies the free-running cycle and busy counters into CYCLE_COUNT and
       BUSY_COUNT; reads return the copies
   * - 0x31
     - BUSY_COUNT
     - R
     - 0
     - engine busy cycles, copied with CYCLE_COUNT
   * - 0x32
     - TRANSFORM_CYCLES
     - R
     - 0
     - largest 512-point transform, first butterfly read to last result, in cycles
   * - 0x33
     - RETUNE_CYCLES
     - R
     - 0
     - bits 7:0 largest retune count of band A, 15:8 of band B, from the frame's last bin
       entering the peak search to the load pulse rising in its pad register

All registers return to their reset values on every core reset. CONTROL.run is also
cleared by BIST.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - windows of both bands ready at once
     - the loads interleave cycle by cycle, then the transforms run in completion order,
       band A first on a tie
   * - table write while the run bit is 1
     - refused when its length byte is read, and counted once in DROP_COUNT
   * - table write while the run bit is 0 and the engine is busy
     - held in the receive FIFO until the engine is idle, then executed
   * - packet buffer full when a packet is received
     - the packet is dropped and counted, earlier packets stay
   * - a band's packet starting within 6 cycles of its previous packet's end
     - dropped and counted; the frame structure keeps packets much further apart
   * - host transmitter reading the packet buffer while a demodulator writes it
     - the write goes first, the read waits a cycle
   * - configuration write in the middle of a frame
     - takes effect at the band's next frame start, or at the next return to acquisition
   * - link-control packet while ``host_rx_ready`` is low
     - accepted
   * - register read and a received packet both waiting for the transmitter
     - the register reply goes first
   * - ``LQE_CONFIG`` write and a packet decision in the same cycle
     - the rates are decided with the fields before the write. The preferred band is
       evaluated in the cycle after the decision, so it uses the written band hold, enable
       and hysteresis. A write in the cycle of that evaluation applies from the next
       decision. A write that clears enable in a decision that changes a rate leaves that
       rate for one cycle, then returns the rates to their configuration, and the
       link-quality packet carries the configured rates. A register write reaches the core
       through the receive FIFO, so the host cannot place it in a given ``clk`` cycle. Seen
       from the pins the order is free: a write that reaches the core close to a packet's
       decision acts on that decision or on the next one.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - During ``rst_n`` low
     - During core reset
     - During link reset
   * - ``band_x_sample_clk``, ``band_x_ctl_clk``
     - low
     - low
     - running
   * - ``band_x_ctl_data``, ``band_x_ctl_load``
     - low
     - low
     - unchanged
   * - ``band_x_sample*``
     - ignored
     - ignored
     - sampled
   * - ``host_rx_ready``
     - low
     - low
     - low
   * - ``host_rx_data``, ``host_rx_valid``
     - ignored
     - link-control packets only
     - ignored
   * - ``host_tx_valid``, ``host_tx_data``
     - low
     - a packet in progress ends at once, then low
     - low
   * - ``host_tx_clk``
     - follows ``host_rx_clk``
     - follows ``host_rx_clk``
     - follows ``host_rx_clk``
   * - ``bist_done``, ``bist_fail``
     - low
     - low
     - unchanged

After a reset ends, every port works from its first cycle: the sample clock starts with a
rising edge in the first ``clk`` cycle after the core reset ends, and ``host_rx_ready`` rises
once the receive FIFO is empty, so the host can start a packet in the next cycle.

Cycle by cycle, counting cycle 0 as that of a link-control packet's last nibble at the
pins: the command acts at the end of cycle 2. After ``core reset``, ``host_tx_valid`` and
``host_rx_ready`` are low from cycle 3. After ``core release``, the core leaves reset two
``clk`` edges later and ``host_rx_ready`` is high from cycle 6. After ``link reset``, the
host domain is in reset in cycles 3 to 8, the receiver takes a packet that starts in cycle
9, and ``host_rx_ready`` is high from cycle 10. A link reset drops a pending register reply,
both FIFOs and the packet being formed. Link-quality decisions and received packets in the
packet buffer are kept.

A packet that the host was sending when the host domain was reset is lost. After any
host-domain reset the receiver ignores ``host_rx_valid`` until it has been seen low. A packet
that the transmitter was sending is cut, and the host discards it by its length and CRC.
Packets waiting in either FIFO are lost at a link reset, and the receive FIFO is emptied at
a core reset.

Test pins
---------

``bist_done`` and ``bist_fail`` show the BIST result while ``bist_enable`` is high, scan
chains 4 and 5 while ``scan_mode`` is high, and 0 otherwise. In scan mode the scan-out pins
of the chain table in the specification carry the chains, and the scan-in pins feed them.
