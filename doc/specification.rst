Lanesboro-HLC specification
===========================

Lanesboro-HLC is a dual-band hopping link receiver controller in IHP SG13G2. It takes
interleaved I/Q samples from two RF front ends (band A at 900 MHz, band B at 2.4 GHz),
demodulates chirp spread-spectrum and FSK packets with one shared dechirp and FFT engine,
steers each front end's synthesizer along its own hop sequence, and passes packets,
configuration and link-quality decisions over a 4-bit source-synchronous host link.

The chip is one flat level, ``lanesboro``, holding the pad ring, seal ring and fill around
the core ``lanesboro_core``. What is seen at the pins and registers is specified in the
Lanesboro-HLC interface specification. This document covers the structure, the processing
that the reference model reproduces bit for bit, the floorplan and clocking, and the
derivation of the main sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - port ``clk``, south pad
     - 8.547 ns (117 MHz), 40 ns in shift
     - core clock
   * - ``host_rx_clk``
     - port ``host_rx_clk``, west pad
     - 40 ns (25 MHz)
     - asynchronous to ``clk``
   * - ``band_a_sample_clk``, ``band_b_sample_clk``
     - generated on the output ports, ``clk`` divided by 18
     - 153.846 ns (6.5 MHz)
     - forwarded
   * - ``band_a_ctl_clk``, ``band_b_ctl_clk``
     - generated on the output ports, ``clk`` divided by 6
     - 51.282 ns (19.5 MHz)
     - forwarded, gated
   * - ``host_tx_clk``
     - generated on the output port from ``host_rx_clk``
     - 40 ns
     - forwarded

Every register in the core is clocked by ``clk`` or ``host_rx_clk``. The divided clocks
exist only as registers driving their pads. One divider count, ``phase``, runs from 0 to 17
and advances on every ``clk`` edge while the core is out of reset. The control-clock phase
is ``phase`` modulo 6.

* The sample-clock registers are high while ``phase`` is 0 to 8, so the sample clock rises
  at the ``clk`` edge where ``phase`` becomes 0. ``phase`` is 17 during a core reset, so the
  first edge after the core domain leaves reset raises the sample clocks.
* The sample-port capture registers load at the ``clk`` edge where ``phase`` becomes 12,
  which is 12 ``clk`` periods (102.6 ns) after the sample clock edge that launched the word.
  The input budget is 69 ns, so the timing exception is a multicycle path of 12 for setup
  and 11 for hold.
* The control-clock registers are high for control phase 0 to 2 while a word is shifted and
  low otherwise. Control data and load registers change only at the ``clk`` edge where the
  control phase becomes 1, which is 5 ``clk`` periods (42.7 ns) ahead of the next rising
  control-clock edge. The output budget is 23 ns, so the exception is a multicycle path of 5
  for setup and 4 for hold, counted on the launching clock.
* ``bist_done`` and ``bist_fail`` change once per BIST run and then hold. They are timed in
  ``bist`` mode with a two-cycle multicycle path against their 1.0 ns output budget.

Assertions in the RTL and checks in the testbench prove each of these phase relations.

Three modes are timed. ``func`` holds ``scan_mode``, ``scan_enable`` and ``bist_enable`` at 0.
``shift`` holds ``scan_mode`` and ``scan_enable`` at 1 and runs ``clk`` and ``host_rx_clk``
at 40 ns with no divided clock. ``bist`` holds ``bist_enable`` at 1 and the scan pins at 0
with the functional clocks. Setup is timed at slow_1p08V_125C with maximum RC, hold at slow
and at fast_1p32V_m40C with minimum RC, with 5% OCV on cells and nets. Setup uncertainty is
250 ps on ``clk`` and its divided clocks and 1.0 ns on the host clocks, hold uncertainty
50 ps.

Resets
------

``rst_n`` is asynchronous and active low and resets both domains. Each domain releases its
reset through its own two-stage synchronizer (``sync_reset``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Held until
     - Domain affected
   * - power-on
     - ``rst_n`` low
     - ``rst_n`` high, then two ``clk`` and two ``host_rx_clk`` edges
     - both
   * - core reset
     - link packet ``core reset``
     - link packet ``core release`` or ``rst_n``
     - core (``clk``)
   * - link reset
     - link packet ``link reset``
     - 4 ``host_rx_clk`` cycles after the packet's last nibble, then the synchronizer
     - host (``host_rx_clk``)

The core-reset request is a host-domain register that only ``rst_n`` clears, so a link reset
leaves a held core in reset. The link-reset stretch counter is also cleared only by
``rst_n``. The host domain sees the core reset in two ways. It takes the request register
itself, a register of its own clock, to flush its side of both FIFOs and hold the receiver and
transmitter, and it takes the core reset as data through a two-stage synchronizer, which only
``rst_n`` clears, to know when the core runs again. No host register therefore depends on how
fast a clear passes through the core reset tree. While ``scan_mode`` is high every asynchronous reset pin follows ``rst_n``
directly, bypassing the synchronizers and the command resets.

The core reset leaves its synchronizer (with the scan bypass) through one buffer and is
carried to the three regions of the L (north arm, east arm, body) by branches of
``sg13g2_buf_8`` buffers placed like the clock's, one every 200 um, each ending at the
middle of its region's reset pins. Timing repair then fans each branch out to its pins with
buffers of size 2 and larger, sized for the routed load. The whole tree is timed by
recovery and removal at the slow and fast corners in every mode, and it adds no cycle to
the release.

The run bit (``CONTROL.run``) is cleared by every core reset and by BIST. SRAM contents are
undefined after any core reset and after BIST, because an asynchronous reset can land inside
an SRAM access window. The host must reload both sine tables before it sets the run bit
again.

The behaviour of each port during and after each reset is given in the interface
specification.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit (instances)
     - Function
     - Memories
   * - ``cond`` (``u_cond_a``, ``u_cond_b``)
     - sample capture, I/Q pairing, DC removal, 2:1 decimation, capture ring, window posting
     - ``u_capture`` 512x32
   * - ``engine`` (``u_engine``)
     - window scheduler, dechirp load, radix-2 transforms, peak search
     - ``u_work0`` to ``u_work3`` 512x32, ``u_sine_chirp``, ``u_sine_twiddle`` 256x32
   * - ``demod`` (``u_demod_a``, ``u_demod_b``)
     - acquisition, symbol timing, sync, Gray decoding, deinterleaving, Hamming FEC,
       dewhitening, CRC-16, packet framing
     - none
   * - ``hop`` (``u_hop_a``, ``u_hop_b``)
     - hop sequence, control word shifting, retune pulse
     - none
   * - ``lqe`` (``u_lqe``)
     - per-band SNR and packet results, band and rate decisions
     - none
   * - ``host`` (``u_host``)
     - nibble receiver and transmitter, asynchronous FIFOs, command parser, register file,
       table loading, packet buffer
     - ``u_packet_buffer`` 256x32
   * - ``mbist`` (``u_mbist``)
     - March sequencer and one collar for each memory
     - none
   * - ``clock_reset`` (``u_clock_reset``)
     - divider, clock outputs, reset synchronizers and command resets
     - none

Every memory sits behind ``sram_512x32`` or ``sram_256x32``, which registers the read data
beside the macro with no logic ahead of the register. A read therefore returns its data two
cycles after the address is presented. A_DLY is tied high and the bit masks are all ones.

Number formats
~~~~~~~~~~~~~~

Samples and transform data are complex words of two 16-bit two's-complement parts, I (or
real) in bits 31:16 and Q (or imaginary) in bits 15:0. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat16`` clamps a value to -32768 .. 32767.

Conditioning
~~~~~~~~~~~~

Each front end delivers one 12-bit word per sample-clock period, I and Q alternately, with
``band_x_sample_iq`` high during the I word. A word with ``iq`` high is held as I. The next
word with ``iq`` low completes a complex sample with it. A Q word without a held I is
dropped, and an I word that follows another I word replaces it.

DC removal runs on each part separately, once per complex sample, with a 24-bit accumulator
``acc`` that every core reset clears::

    y   = x - (acc >>> 12)          13 bits
    acc = acc + y

Decimation adds two consecutive outputs of DC removal and scales the sum to 16 bits::

    word = (y[2k + p] + y[2k + 1 + p]) << 2

The decimation phase ``p`` is 0 after reset. When the demodulator requests a phase change,
the conditioning unit skips one complex sample, so every later chip word is built from
samples half a chip later than before. The capture ring is written with one word per chip,
72 ``clk`` cycles apart, at address ``chip mod 512``, where ``chip`` is a 24-bit count of
words written since the core reset. A skip puts 108 cycles between two writes. The deadline
and the age of the newest word are still counted at 72 cycles a chip, so across a skip they
show less time than is left and never more.

A window is named by its end ``E`` (the chip count after its newest word is written) and
its size ``N``. It holds the words ``E - N`` to ``E - 1``, oldest first. The oldest word of
a complete window is overwritten ``(513 - N) x 72`` cycles after the window completes.

Window posting
~~~~~~~~~~~~~~

The demodulator tells its conditioning unit how to post windows.

* In acquisition the unit offers a window of the ``N`` most recent words whenever the engine
  reports that it holds no window of that band. The window's end is fixed only when the
  engine takes it, so it always covers the newest words and is never overwritten while it
  waits behind the other band's transform. A 512-word window is offered only within 56
  cycles of the newest ring write, and only once the ring holds ``N`` words. It carries no
  deadline and is withdrawn when acquisition ends or a tracking window is posted. Windows in
  acquisition are therefore not aligned to symbols.
* In tracking the demodulator hands over one window command at a time: end ``E``, size
  ``N``, whether the load dechirps, and an 8-bit tag. The unit posts the window when its
  chip count reaches or passes ``E`` (a command that arrives late is posted at once). The
  demodulator hands over the next command as soon as the previous one is taken, so one
  command is always waiting. When the band returns to acquisition, the command that the unit
  holds is dropped and never posted, and a command handed over while ``acquire`` is high is
  ignored. Windows already posted stay in the queue and are loaded.

Posted windows wait in a queue of four in the conditioning unit and are loaded in
completion order. The unit reports to the engine, for its band, the number of cycles left
until the latest load start of its earliest window, pending or commanded: the time at which
the oldest word is overwritten, less 8 cycles.

Engine
~~~~~~

The engine serves both bands with one datapath. It is busy while it loads or transforms.

Memory layout. Each working bank holds two slots of 256 words, band A in addresses 0 to 255
and band B in 256 to 511. A point with index ``n`` (0 to N - 1) is stored in bank
``parity(n)`` of the pair in use, at word ``n >> 1`` of the band's slot, where ``parity`` is
the exclusive OR of all bits of ``n``. The two points of every butterfly differ in one bit
of their index, so they always lie in different banks of a pair.

Load. A load reads the window from the capture ring, oldest word first, and writes points
``n = 0 .. N - 1`` into bank pair (0, 1). A capture write takes the ring's port for one
cycle in 72, and the load waits for it. For chirp windows each word is multiplied by the
conjugate reference chirp::

    a(n) = (512 * n * n / N - 512 * n) mod 1024
    c, s = cos and sin of table angle a(n)
    re   = sat16((x.re * c + x.im * s) >>> 15)
    im   = sat16((x.im * c - x.re * s) >>> 15)

FSK windows are stored unchanged. When both bands have a window ready to load, the two
loads alternate strictly cycle by cycle, and a read refused by a capture write costs that
band its turn. A band's slot holds one window, so a band's next load waits
until its previous window has been transformed.

Sine table. Both sine memories hold the same quarter wave of a 1024-point circle: word ``k``
(0 to 255) holds ``round(32767 cos(2 pi k / 1024))`` in bits 31:16 and
``round(32767 sin(2 pi k / 1024))`` in bits 15:0. An angle ``a`` of 10 bits is looked up at
``r = a[7:0]`` and turned by its quadrant ``a[9:8]``:

.. list-table::
   :header-rows: 1

   * - Quadrant
     - cos
     - sin
   * - 0
     - C[r]
     - S[r]
   * - 1
     - -S[r]
     - C[r]
   * - 2
     - -C[r]
     - -S[r]
   * - 3
     - S[r]
     - -C[r]

The chirp table serves the load (and the second butterfly's twiddles when ``BUTTERFLIES``
is 2), the twiddle table serves the butterfly. The second butterfly reads its twiddle four
cycles after the first butterfly's read, so with two butterflies a load is taken only once no
fused item between the read and pipeline stage 3 is left to read the chirp table.

Transform. An N-point transform (N = 16, 32, 128, 256 or 512) runs ``log2 N`` radix-2
decimation-in-frequency stages. Stage ``s`` (0 first) reads bank pair (0, 1) when ``s`` is
even and (2, 3) when it is odd, and writes the other pair. Its span is ``h = N >> (s + 1)``.
For every ``i`` with ``i & h = 0``, in increasing order, the butterfly reads points ``i``
and ``i + h`` and computes::

    j  = i mod h
    a  = j * 2^s * (1024 / N)            twiddle angle
    sum.re = (p.re + q.re) >>> 1         sum.im likewise
    d.re   = (p.re - q.re) >>> 1         d.im likewise
    out.re = sat16((d.re * c + d.im * s) >>> 15)
    out.im = sat16((d.im * c - d.re * s) >>> 15)

``sum`` is written to point ``i`` and ``out`` to point ``i + h``. Each stage halves the
data, so the result is the DFT divided by N. A stage starts only once the previous stage's
writes have left the pipeline, because both use the same bank pair. The complex multiply is
a three-stage pipeline of four 16x16 multipliers and serves the load too.

The last stage writes nothing. Its two outputs stream into the peak search each cycle,
point ``n`` standing for bin ``bitreverse(n)`` over ``log2 N`` bits. With one butterfly a
512-point transform takes ``9 x 256`` butterfly cycles, the stage gaps and the pipeline
drain, at most 2,600 cycles.

``BUTTERFLIES`` (1 or 2) is a parameter of the engine. With 2 the engine fuses stage pairs
(radix-2 squared): the second butterfly takes the first one's outputs directly, with the
same rounding and saturation per stage, so the intermediate stage is never stored. An odd
number of stages ends with one single-stage pass. The results are bit for bit those given
above, and a 512-point transform takes 1,326 cycles against 2,354 with one butterfly.

Peak search. For each bin::

    mag = max(|re|, |im|) + (min(|re|, |im|) >> 1)        16 bits, unsigned

The two bins of a cycle are compared in the magnitude pipeline, and the larger enters a
running maximum, which is a one-cycle recurrence. On equal magnitudes the lower bin wins.
The magnitudes are also summed (26 bits) for the noise estimate. The result (bin, peak,
noise, lean) goes to the band's demodulator with the window's tag.

A second register keeps the largest magnitude ``second`` (and its bin) among the pairs other
than the peak's, in the same order, so it is the largest bin outside the peak bin and the
bin ``N / 2`` away from it. Like the maximum it does not depend on the order in which the
pairs arrive. The 2-bit lean tells the demodulator on which side of the peak the energy
leaks, which is where the window's timing error puts it:

.. list-table::
   :header-rows: 1

   * - Lean
     - Condition
   * - late (bit 1)
     - ``second`` is in bin ``(bin + 1) mod N`` and ``16 x second >= 7 x peak``
   * - early (bit 0)
     - ``second`` is in bin ``(bin - 1) mod N`` and ``16 x second >= 7 x peak``

Scheduler. The engine keeps at most one loaded window per band and one result, which both
result ports share. It takes each band's windows as they are posted, whatever the run bit
shows (the demodulators post none while run is 0). When both bands hold a loaded window, a
tracking window (tag bit 6 set) is transformed ahead of the other band's acquisition window,
and two windows of the same kind are transformed in completion order, band A first on a tie.
Three rules apply before a transform starts.

1. The previous result has been taken by its demodulator, so that any timing correction it
   caused is already in the window command of the conditioning unit.
2. For the other band, the cycles left to its latest load start must be at least the
   transform's bound ``log2 N x (N / 2 + 8) + 16``. Otherwise that band's window is loaded
   first, once it completes.
3. Both loads, when both bands have a window ready, finish before the transform starts.

A correction therefore reaches every window that completes after the transform in progress
began, and no window is overwritten before it is loaded. The engine never interrupts a
transform. The deadline rule protects the other band only. A band's own next window cannot
be loaded while its slot is full, which is why the first tracking window ends at least
``N`` chips after the last acquisition candidate. Window sizes outside 16 to 512 are
rejected by an assertion.

Table writes. Writes to the sine tables are accepted only while the run bit is 0 and the
engine has no load or transform pending or in progress. The host unit holds a table write
until then.

Counters. The engine counts its busy cycles and records the largest cycle count of a
512-point transform, from its first butterfly read to its last result. Both are readable
through the register file.

Demodulation
~~~~~~~~~~~~

Frame. A frame is one hop dwell of ``F`` symbols (``BAND_x_FRAME.length``, at least 16) and
carries at most one packet. Its first ten symbols form the preamble, at the preamble rate:
SF of the frame's rate for chirp rates, and SF7 for FSK rates.

.. list-table::
   :header-rows: 1

   * - Symbols
     - Content
   * - 0 to 7
     - unmodulated up-chirps (bin 0)
   * - 8
     - sync word, bin ``BAND_x_FRAME.sync``
   * - 9
     - hop index of the frame, bin 0 to 127
   * - 10 to F - 1
     - packet at the payload rate, then idle symbols to the end of the frame

Rates. The rate code selects the payload modulation: 0 is SF9, 1 SF8, 2 SF7, 3 FSK with 32
tones and 4 FSK with 16 tones. An FSK symbol is a 32- or 16-point transform of that many
chip words with no dechirp, and its bin is the tone.

Acquisition. While a band has no sync, its windows are not aligned. A window ending at ``E``
over a preamble whose symbols start at chip ``T0`` shows its peak at bin
``d = (E - T0) mod N``. The demodulator accepts a result as a preamble candidate when
``peak_q - noise_q`` is at least ``BAND_x_FRAME.threshold`` (``q`` is the quarter-step
logarithm defined under link quality, and ``noise_q`` is taken of the mean magnitude
``noise >> log2 N``). A candidate must have the present acquisition size, and any other
result restarts the search. The first candidate becomes the anchor, and so does every later
candidate whose value of ``(E - bin) mod N`` differs from the anchor's by more than one
chip. The preamble is detected by a candidate that agrees with the anchor within one chip
and ends at least ``2N`` chips after it (ends compared modulo 2048). Every window between
the two agreed, so at least three symbols' worth of chips carried one value, which a
preamble always does and payload or idle symbols rarely do. Acquisition windows come far
less than a symbol apart, so candidates inside one payload symbol cannot detect. The
detection threshold applies to acquisition candidates only. The demodulator then moves to
aligned windows, the first one ending at ``Ed + N + ((-bind) mod N)`` for the detecting
candidate's end ``Ed`` and bin ``bind``. In acquisition the band follows its rate and
threshold registers as they are written.

Decimation phase. When the preamble is detected, the demodulator measures one aligned
preamble symbol at the present decimation phase, requests the other phase, skips one symbol
so that the ring holds only words of the new phase, and measures the next aligned symbol.
It keeps the phase with the larger peak (a tie keeps the new phase), which leaves at most a
quarter of a chip of timing error. The phase is toggled when the first measured symbol's
result is taken. Changing the phase moves every later chip word half a chip later, so the
demodulator keeps its window ends unchanged for the new phase. If the first phase was the
better one, it requests that phase back with one more symbol skipped and moves its window
ends one chip earlier, because two toggles shift the words by a whole chip. Skipped symbols
are not judged, since their words change phase inside the window. This uses up to four
preamble symbols, and every measured one must read 0, 1 or N - 1.

Tracking. Aligned windows are judged by their bins and leans. Before the first sync, each
aligned preamble symbol whose bin is 1 (or N - 1) moves the first window end not yet handed
over one chip earlier (or later). After it, each preamble symbol whose bin ``b`` is 1 to 15
(or ``N - b`` is 1 to 15) and that passes the detection threshold moves that end ``b`` chips
earlier (or ``N - b`` chips later), which takes up the drift over silent symbols. Results of
windows already handed over at the moment of any correction correct nothing more, so the
loop does not overshoot. After a detection, a bin equal to the sync word is symbol 8 only
once the decimation phase is chosen, so at least two measured preamble symbols come before
it. The next symbol's bin (bits 6:0) is the frame's hop index. ``sync_valid`` and the rise
of ``tracking`` come when the hop-index result is taken. The band returns to acquisition
after nine aligned results without an accepted sync word, or at a measured result whose bin
is neither 0, 1, N - 1 nor an accepted sync word. In every later frame, symbol 8 is the sync
word only when its bin equals the sync word and at least four of the frame's eight preamble
symbols read 0, 1 or N - 1.

Timing loop. After the first sync the demodulator also follows the transmitter's chip clock
in half chips. Every tracked chirp result votes with its lean, except the hop index (whose
next window can be an FSK tone), FSK tones, results below the detection threshold, results
that are not fresh in the sense above and preamble results that make a whole-chip
correction. Two votes in a row for the same side make a step, and a vote without a lean
clears the count. A step waits for the first window command not yet handed over, like a
correction:

* Late lean (window late): the decimation phase toggles and that window and every later
  one end one chip earlier, which moves the timing half a chip earlier.
* Early lean (window early): the decimation phase toggles and the window ends stay, which
  moves the timing half a chip later.

The phase toggles when that command is handed over, which happens as the chip count reaches
the end of the last window handed over, so no window handed over mixes the two phases. The
window after an earlier step begins one word before the toggle and holds that word at the
old phase. The lean fraction 7/16 is reached at a timing error of about 0.28 chip, and a
step leaves about 0.22 chip, below it, so the loop does not step back. The peak then stays
within about a quarter of a chip of the symbol's bin, plus the drift over the three
symbols that a step takes.

Clock tolerance. Every packet is received with the transmitter's chip clock up to +-50 ppm
off the receiver's, at every rate and frame length, also after a silent frame. The first
frame after a detection sets the limit at SF9, because the loop starts at symbol 10 and the
timing drifts for about 14 symbols after the decimation phase choice before its first step
(0.36 chip at 50 ppm). The reference model loses that frame at 70 ppm. The drift over the
idle symbols of the longest SF9 frame and one silent frame (12.6 chips at 50 ppm) stays
within the 15 chips that a preamble corrects.

After the first sync the demodulator keeps aligned windows running for every symbol of every
frame, extrapolating the timing, so every frame has a last symbol whether it carries a
packet or not. A frame without sync still ends on its symbol count, and is counted at its
last symbol's result. After the fourth such frame in a row the band returns to
acquisition. A frame's rate, preamble size and length are taken when its first window is
handed over, at the previous frame's last window, and the sync word at each frame end.

A window command is handed over only while its end is at least 4 chips ahead of
``chip_count``. Before the first sync a late window is skipped. After it, a late window
returns the band to acquisition, which can only happen if a command is held past its end.

Tag bits 5:0 belong to the demodulator: bit 5 changes at each new detection, so that results
of an earlier detection are ignored, bits 4:3 give the kind of symbol (preamble, sync word,
hop index or payload), and bits 2:0 count the commands. Rate codes 5 to 7 act as 4. The
demodulator takes a result 6 cycles after it appears, or 11 after a change of schedule.

Payload. A payload symbol's value is its bin converted from Gray code to binary, so value
bit ``k`` is the exclusive OR of the bin's bits ``k`` and above. A value has ``SF`` bits (4
bits for FSK with 16 tones, 5 for 32 tones). Symbols form blocks of eight. Codeword ``j`` of a block
(``j = 0 .. SF - 1``) takes bit ``j`` of symbol ``i`` as its bit ``i``. Each codeword is an
extended Hamming (8,4) word::

    bits 3:0  data d3..d0
    bit 4     d0 ^ d1 ^ d3
    bit 5     d0 ^ d2 ^ d3
    bit 6     d1 ^ d2 ^ d3
    bit 7     parity of bits 6:0

The decoder forms the syndrome ``s = e4 | e5 << 1 | e6 << 2`` from the three check bits and
the overall parity. A non-zero syndrome with odd overall parity flips the data bit of
syndrome 3 (d0), 5 (d1), 6 (d2) or 7 (d3), or a check bit. A non-zero syndrome with even
overall parity is a double error, which is left uncorrected. The decoded nibbles
of a block, codeword 0 first, are paired into bytes low nibble first.

Dewhitening XORs byte ``k`` of the packet with the low byte of a 9-bit register that starts
at 0x1FF and then advances eight times per byte (``feedback = b0 ^ b5``, shift right,
feedback into b8).

The dewhitened packet is a length byte ``L`` (0 to 32), ``L`` payload bytes and a CRC-16
(polynomial 0x1021, initial value 0xFFFF, no reflection, high byte first) over the length
and payload. The packet takes ``8 x ceil(2 (L + 3) / SF)`` symbols. Nibbles after the CRC
are ignored. Every synchronised frame is decoded from symbol 10, so a frame that carries no
packet gives a failed packet. A length above 32 fails at the length byte, and a packet still
open at the frame's end, on return to acquisition or when run falls also fails. The payload
bytes go to the packet buffer as they are decoded, and the packet is kept only if its CRC
matches. A zero-length packet writes no byte. Both outcomes go to the link-quality
estimator.

Hopping
~~~~~~~

Each band follows its own sequence. The channel of hop index ``i`` (7 bits) is::

    channel = (i * step + offset) mod count        count = 16, 32, 64 or 128
    word    = (base + channel * spacing) mod 2^24

``step``, ``offset``, ``count``, ``base`` and ``spacing`` come from the band's registers.
The 24-bit word is shifted most significant bit first, one bit per control-clock period,
and committed by a load pulse one control period long, issued while the control clock is
idle.

* When the run bit is set, the tracker shifts the word of the band's start index, loads it,
  and shifts the word of the next index. The tracker then waits on that channel until the
  first sync.
* At sync, the tracker takes the frame's hop index ``i`` and shifts the word of ``i + 1``
  into the synthesizer's shadow register.
* When the last bin of a frame's last symbol enters the peak search, the tracker issues the
  load pulse, advances the index and shifts the next word straight after the load.
* When tracking ends, no more loads are issued, so the synthesizer stays on its channel.
  Clearing run stops the port at the next control-phase edge.

``ctl_shift`` stays high for exactly 24 control periods per word. The load rises one idle
control period after a shift ends, and the next word starts shifting as the load falls. A
word is computed when run is set (the start index), at each sync (the next index) and as
soon as the previous shift ends (the index after it), each time from the band's registers
of that moment.

From that last bin entering the peak search to ``band_x_ctl_load`` rising in its pad
register takes at most 32 cycles. The tracker records the largest count, readable through
the register file.

Link quality
~~~~~~~~~~~~

The estimator keeps, per band, an SNR average and the outcomes of the last four packets,
which are the packet being decided and the three before it. A core reset makes all four
not good.
Logarithms are taken in quarter steps: for ``x > 0`` with its leading one at bit ``m``,
``q(x) = 4m + x[m-1:m-2]`` (missing bits read as 0), and ``q(0) = 0``. For each symbol of
the packet (idle symbols after it are not counted)::

    snr = q(peak) - q(noise >> log2 N)
    avg = avg + ((snr - avg) >>> 3)              8-bit signed, cleared by core reset

When a packet ends (CRC good or bad), the estimator decides for that band:

* a CRC failure, or ``avg`` below ``LQE_CONFIG.down`` (signed): one rate slower (code - 1,
  not below 0);
* otherwise ``avg`` at least ``LQE_CONFIG.up`` (unsigned) and the last four packets good:
  one rate faster (code + 1, not above 4);
* otherwise the rate stays.

The preferred band changes to the other band when the other band's ``avg`` exceeds the
present band's by more than ``LQE_CONFIG.hysteresis`` and the other band's last packet was
good. It is evaluated after every packet decision, and packets of both bands that end in
the same cycle are decided together. A packet's end reaches the estimator 8 cycles after
its last symbol, and the estimator decides 4 cycles later, 12 cycles after the last symbol,
so that its symbols are in the average. A decision made during a frame
applies from the next frame of that band. Each decision that changes a rate or the
preferred band is sent to the host as a link-quality packet. A band that returns to
acquisition goes back to its configured rate without a packet. A packet that fails because
run falls is counted but not decided, and clearing run returns the rates to their
configuration without a link-quality packet. While
``LQE_CONFIG.enable`` is 0 the rates stay as configured, no decision is made and the
preferred band holds. Packet outcomes still enter the last four packets and the record of
the last packet.

``LQE_CONFIG.band_hold`` (bit 25, cleared by core reset) holds the preferred band while rates
are still decided. While it is 1, a decision that would change the preferred band leaves it
unchanged and sends no link-quality packet for that change, and a rate change in the same
decision is still made and sent. Clearing the bit changes nothing by itself, because the
next packet decision evaluates the band as usual. The band is evaluated in the cycle after
the packet decision, with the value that band hold has in that cycle.

Host link
~~~~~~~~~

The receiver, the transmitter and the host sides of both asynchronous FIFOs run on
``host_rx_clk``, the rest of the host unit on ``clk``. Link-control packets are decoded in
the receiver, ahead of the receive FIFO. Other packets pass through the receive FIFO (64
bytes) to the command parser, which executes them in order. Replies, received packets and
link-quality packets pass through the transmit FIFO (64 bytes) to the transmitter. Each
FIFO crosses with Gray-coded pointers through two-stage synchronizers. A FIFO whose one side
is reset is flushed on both sides, and the side not in reset sees the flush as an event.

Memory BIST
~~~~~~~~~~~

While ``bist_enable`` is high, the sequencer runs March C- on all nine memories at once,
through the memories' BIST ports, with backgrounds of all zeros and all ones::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each collar holds an address counter, the data pattern and a comparator for its memory, and
compares read data two cycles after the read. ``bist_done`` rises when every collar has
finished, and ``bist_fail`` with it if any comparison failed. Both hold until
``bist_enable`` falls. BIST clears the run bit. With ``bist_enable`` raised between two
``clk`` edges, ``bist_done`` rises at the 10,248th rising ``clk`` edge after it. The
256-word memories keep their own address counters and wait through the rest of each 512-address element. ``bist_select`` is held from the start
of the run until it is done, and a ``bist_enable`` that falls early releases the memories
within 2 cycles.

The collars and the sequencer run on ``clk`` behind one clock gate. The layout holds one
copy of that gate beside each memory's collar, all with the same enable, so that each gated
tree stays local and is balanced with the ungated registers of its region. The copies do
not change the logic.

Unit interfaces
---------------

Units talk over the signals below, all on ``clk`` unless noted. A pulse is high for one
cycle. Sizes travel as ``log2 N`` in 4 bits.

Conditioning and demodulator. ``acquire`` high puts the conditioning unit in acquisition,
where it posts a window of ``2^acquire_size`` words (with dechirp, tag 0) in every cycle in
which ``band_empty`` from the engine is high and no window of the band is queued.
``command_valid``, ``command_end``, ``command_size``, ``command_dechirp`` and
``command_tag`` hand over one tracking window command. The unit takes it when
``command_ready`` is high, which it is while its command register is empty, and posts the
window when ``chip_count`` reaches ``command_end``. While ``acquire`` is high the command
register is cleared and a command is not posted. ``decimation_toggle`` is a pulse that
changes the decimation phase. ``chip_count`` is the 24-bit count of words written.

Conditioning and engine. ``window_valid`` shows the head of the queue (``window_end``,
``window_size``, ``window_dechirp``, ``window_tag``), and ``window_take`` pops it when its load
begins. ``deadline`` is the number of cycles left to the latest load start of the earliest
window, pending or commanded (saturating at all ones when there is none). The engine reads
the ring with ``capture_read`` and ``capture_address``. A read is accepted in a cycle in which
``capture_grant`` is high and its data appears on ``capture_data`` two cycles later.
``band_empty`` is high while the engine holds no window of that band, loaded or in a
transform, and no result of the band is waiting.

Engine and demodulator. ``result_valid`` holds ``result_bin``, ``result_peak``,
``result_noise`` (26 bits), ``result_end``, ``result_size`` and ``result_tag`` until the
demodulator pulses ``result_taken``. The demodulator takes a result within 16 cycles, and
hands over the window command that the result calls for before it pulses ``result_taken``.

Engine and hop tracker. ``last_bin_a`` or ``last_bin_b`` pulses in the cycle in which the
last bin of a transform of that band enters the peak search, with the window's tag on
``last_bin_tag``. Tag bit 7 marks the last symbol of a frame, bit 6 a tracking window. The
other bits are the demodulator's own.

Demodulator and hop tracker. ``tracking`` is high from the first sync until the band returns
to acquisition. ``sync_valid`` pulses at each sync with the frame's hop index on
``sync_index``.

Demodulator and link-quality estimator. ``symbol_valid`` pulses for each payload symbol
with its ``symbol_peak``, ``symbol_noise`` and ``symbol_size``. ``packet_done`` pulses at the
end of each packet, with ``packet_good`` high when its CRC matched. The estimator presents
``rate_a`` and ``rate_b``, which each demodulator takes at the start of every frame and on
entering acquisition, and pulses ``decision_event`` when a decision changes a rate or the
preferred band.

Demodulator and host. ``rx_write`` writes ``rx_data``, one payload byte, into the packet
buffer, with ``rx_start`` high on the first byte of a packet. The packet is kept when
``packet_done`` comes with ``packet_good`` and discarded otherwise.

Host and engine. ``table_valid``, ``table_select`` (bit 0 chirp, bit 1 twiddle),
``table_address`` and ``table_data`` offer one table word, which the engine takes in a cycle
in which ``table_ready`` is high. ``table_ready`` is high only while ``run`` is 0 and the
engine is idle. ``busy``, ``idle`` and ``transform_cycles`` feed the register file.

Hop tracker and clock outputs. ``ctl_shift`` is high while a word is shifted and changes only
at the edge where the control phase becomes 1. The control-clock register is high when
``ctl_shift`` is high and the control phase is 0 to 2.

Host and clock_reset. ``core_reset_command``, ``core_release_command`` and
``link_reset_command`` are ``host_rx_clk`` pulses from the receiver.

Memory BIST. Each memory has a control bus (``bist_select``, ``bist_access``,
``bist_write``, address and write data, packed in that order from the most significant bit,
44 bits for a 512-word memory and 43 for a 256-word one) and returns its registered read
data. ``bist_active`` is high while ``bist_enable`` is high.

Scan
----

Eight chains share functional pins. Chains 0 to 6 shift on ``clk``, chain 7 holds the
host-domain registers and shifts on ``host_rx_clk``. The scan-out pins are functional outputs
behind a multiplexer that ``scan_mode`` selects. The RTL connects each scan input to its
scan output through that multiplexer, and scan insertion places the chain between them.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
   * - 0
     - ``band_a_sample[0]``
     - ``band_a_ctl_data``
   * - 1
     - ``band_a_sample[1]``
     - ``band_a_ctl_load``
   * - 2
     - ``band_a_sample[2]``
     - ``band_b_ctl_data``
   * - 3
     - ``band_b_sample[0]``
     - ``band_b_ctl_load``
   * - 4
     - ``band_b_sample[1]``
     - ``bist_done``
   * - 5
     - ``band_b_sample[2]``
     - ``bist_fail``
   * - 6
     - ``host_rx_data[1]``
     - ``host_tx_data[1]``
   * - 7
     - ``host_rx_data[0]``
     - ``host_tx_data[0]``

Sizes and margins
-----------------

Cell count. The planned size is about 38,700 cells with one butterfly, as corrected after the
first synthesis. The first estimate was about 31,000, and the planned cells per unit added up
to about 27,000 with one butterfly and 30,500 with two. The trial synthesis (run r1) measured 37,669
cells with one butterfly and 44,766 with two, so ``BUTTERFLIES`` is 1. The host unit came to
8,315 cells against 4,200, because its two 64-byte FIFOs are built of flip-flops with their
read multiplexers, and the engine to 10,412 against 9,000, of which the complex multiply takes
4,830.

Transform time. With one butterfly a 512-point transform needs ``9 x 256 = 2,304``
butterfly cycles. Each of the eight stage boundaries waits for the pipeline (read, register,
three multiply stages, write, at most 8 cycles), and the last stage drains into the peak
search in at most 16 cycles. The bound is ``2,304 + 9 x 8 + 16 = 2,392`` cycles, under the
2,600 allowed.

Window deadline. A 512-word window's oldest word is overwritten 72 cycles after the window
completes, so its load must start within 64 cycles (8 cycles of margin for the capture
port and the scheduler). A load reads one word a cycle and stays ahead of the writer, which
advances one word every 72 cycles.

Engine load. With both bands acquiring at SF9, each round is two interleaved loads (1,024
cycles plus capture stalls) and two transforms (2 x 2,392), about 5,830 cycles, so each band
gets a window about every 6,000 cycles and the engine is busy for more than 95% of the time.

While one band tracks and the other acquires, the tracking band's windows go ahead of the
acquisition windows. A tracking window then waits at most for the other band's transform in
progress and that band's next load, which its own load shares, about 2,392 + 520 = 2,912
cycles at SF9 and 1,104 + 260 = 1,364 at SF8. The tracking band posts a window every
N x 72 cycles of its payload (1,152 at FSK16, 2,304 at FSK32, 9,216 at SF7), so at most three
windows are posted during that wait and the queue of four holds them. Each of them then needs
its own load and transform (at most 16 + 80 cycles at FSK16), and all of them are transformed
before the next acquisition window, so the queue empties in every round. With both bands
tracking, each band posts one window per symbol and the transforms run in completion order.
At most one 512-point transform (2,392 cycles) then stands ahead of a window, and an FSK16
band posts at most three windows in that time.

Preamble detection. A band's acquisition windows come at most ``s`` chips apart: about 49
chips at SF7 beside an SF9 search (3,500 cycles for one load and transform of each band),
about 60 at SF8 beside an SF9 search and about 83 with both bands acquiring at SF9. Over a
preamble that starts at chip ``T0``, the first window inside it ends by ``T0 + N + s`` and
the detecting one by ``T0 + 3N + 2s``, which stays below ``T0 + 4N`` while ``2s < N`` (98
against 128 at SF7, 120 against 256 at SF8, 166 against 512 at SF9). The first aligned
window then covers symbol 4 at the latest, the decimation phase takes symbols 4 to 7, and
symbol 8 is read after the phase is chosen. FSK rates acquire at SF7.

Retune path. From the last bin entering the peak search: peak-search pipeline (4 cycles),
frame-end flag to the hop tracker (2), wait for control phase 0 (at most 6), load register
(1). The total is at most 13 cycles against the bound of 32.

SRAM read budget. The macros give read data 6.4 ns after the clock at the slow corner, which
leaves 2.1 ns of the 8.547 ns period for the wire and the setup of the register beside the
macro, less 250 ps of uncertainty and the OCV derate. No logic may stand in that path.

Port budgets. Sample inputs have 102.6 ns (12 periods) for a 69 ns budget, the pad and the
wire. Control outputs have 42.7 ns for a 23 ns budget, clock-to-output, the output pad (about
3.4 ns into 5 pF) and the wire. Host inputs have 16 ns of a 40 ns period, host outputs 20 ns.

Die. The first whole build (run r5) measured 1.40 mm2 of standard cells and SRAM (fill and
decap aside), 54.6% of the L of a 1,725 um core box. At 52% that area needs an L of about
2.69 mm2, and with the L at 86% of its box, a core box of about 1,770 um. The core box is
therefore 1,776 um wide (3,700 sites) and 1,776.6 um high (470 rows). With 40 um of core ring,
180 um pads, a 70 um bond pad and 70 um to the seal ring on each side, the die is 2,496 um
square, 6.23 mm2 against the limit of 6.25 mm2. Each pad row stands 140 um inside the die
edge and leaves 1,856 um between corner cells, room for 23 pads of 80 um. The fullest side
carries 21 pads.

L area. The northeast 35% by 40% of the core box (621.6 um by 710.6 um on the site and row
grid) is outside the core, so the L is 2,713,508 um2 of the box's 3,155,242 um2. Run r6 placed
1.34 mm2 of cells and SRAM (49.3%), and the clock tree, the reset tree, timing repair, hold
repair and the pads' delay cells brought it to 1.415 mm2 (52.2%) at global routing. Of that,
17,752 um2 were 2,446 tie cells, one beside each register input without a reset, as
``repair_tie_fanout`` leaves them; the scan-chain stage now merges ties within 30 um up to the
fanout limit of 8 (556 left in run r7). Run r16's final database holds 782,621 um2 of cells
and 626,785 um2 of SRAM, 1.409 mm2 or 51.94% of the L (spares included, fill and decap aside).

Macro positions. The floorplan script derives every SRAM's position from the core box, the
empty corner and three channel widths (80 um between macros side by side, 338 um between the
two rows of working banks, 110.88 um west of the sine tables), so a new outline moves them.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north arm, east end
     - ``u_cond_a`` with its capture memory against the north edge, ``u_hop_a`` under band
       A's control pads, ``u_demod_a``
   * - east arm, north end
     - ``u_cond_b`` with its capture memory at the east end of the lower macro row,
       ``u_hop_b`` beside band B's control pads, ``u_demod_b``
   * - inside corner
     - the engine's butterfly, multiplier and peak search, between an upper row of two working
       banks (pins down) and a lower row of two working banks (pins up) that runs into the east
       arm, with the two sine tables turned R90 at its west end, pins facing east. The upper
       row's second bank stands in the east arm under the empty corner, so that the north arm
       opens into the body between the first bank and the corner
   * - west
     - ``host``, the packet buffer near the host pads, the register file, ``lqe``
   * - south
     - ``clock_reset``, the ``mbist`` sequencer, the clock root beside the ``clk`` pad

Band A's sample pads are the north pads nearest the empty corner, band B's the east pads
nearest it. Channels between macros are at least 80 um. With both upper banks in the body,
the 2,200 nets between the north arm and the body had 271 um of openings and overflowed at
global routing (run r3), which is why the second upper bank moved into the east arm. The clock trunk runs from the south
``clk`` pad to a distribution point near the inside corner, with matched branches to both
arm ends. The core ring on TopMetal1 and TopMetal2 follows the six edges of the L, straps on
TopMetal1 (vertical) and TopMetal2 (horizontal) cover it, and signals route on Metal1 to
Metal5. The ring is a VSS ring 4.5 um outside the core box and a VDD ring outside it, each
10 um wide and 5 um apart, since the kit's recommended rule TM2.bR asks for 5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um.
