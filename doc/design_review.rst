Lanesboro-HLC design review
===========================

The plan was reviewed against the requirements before design work, by working concrete
cases through it. A second reading of the plan added cases R1 to R6. Each row gives the
failing case, its severity, the fix or the reason for none, and the testbench run or flow
run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``core reset`` lowered ``host_rx_ready``, so the host could never send the packet
       that released the core. Only ``rst_n`` recovered the chip.
     - high
     - Link-control packets are decoded ahead of the receive FIFO and accepted whatever
       ``host_rx_ready`` shows.
     - ``reset_core``
   * - 2
     - A free-running control clock shifted idle bits into the synthesizer for the rest of
       the frame, so every load committed garbage.
     - high
     - The control clock toggles once per bit while a word is shifted and is low otherwise.
     - ``frames``, every committed word checked
   * - 3
     - Loading every window that completes during a transform first starved a 512-point
       transform while the other band ran FSK (a 16-word window every 1,152 cycles).
     - high
     - Deadline rule: only a window whose latest load start falls before the transform's
       end is loaded first.
     - ``fsk_sf9``
   * - 4
     - Windows came once per symbol, so the engine was 13 to 17% busy and the power
       workload had no mechanism.
     - high
     - A band without sync requests a window whenever the engine is free.
     - ``workload`` (``FIGURE engine_busy_pct``)
   * - 5
     - The butterfly made two bins a cycle but the peak search took one.
     - high
     - The peak search compares the pair and keeps a one-cycle running maximum.
     - ``chirp_both`` (``FIGURE transform_cycles``), peak bins against the model
   * - 6
     - Pad rows sit 140 um inside the die edge, so a 2.2 mm die held 19 pads a side.
     - high
     - Die of about 2.45 mm, rows of 1,805 um for 22 pads.
     - floorplan stage and the floorplan check
   * - 7
     - Six engine macros with pins on one edge could not all face the engine unrotated,
       and 40 um channels fail global routing on this kit.
     - high
     - Two rows of working banks facing each other, sine tables turned R90, channels of at
       least 80 um.
     - placement run and the floorplan check
   * - 8
     - The 1.0 ns BIST output budget missed by 0.25 to 0.45 ns once the pad, the clock
       insertion and OCV were counted.
     - medium
     - ``bist_done`` and ``bist_fail`` change once per run, so they carry a two-cycle
       multicycle path, proven by an assertion.
     - ``bist``, timing in ``bist`` mode
   * - 9
     - Picking the butterfly count nearest 31,000 cells always chose two.
     - medium
     - Two only if nearer 31,000 and the floorplan still meets 52% over the L.
     - first synthesis, both counts in the run records
   * - 10
     - Flushing an asynchronous FIFO when one side was reset cut packets, and the rest was
       framed as a new packet.
     - medium
     - The flush reaches the other side as an event, and every packet carries its length
       and a CRC-16.
     - ``reset_link``, ``reset_core``
   * - 11
     - During scan shift, pattern bits asserted asynchronous resets and cleared the chains.
     - high
     - In scan mode every asynchronous reset pin follows ``rst_n``.
     - scan shift simulation (with scan insertion)
   * - 12
     - The engine ran on unloaded sine tables after boot, and table writes met engine
       reads.
     - medium
     - A run bit holds the datapath off, and table writes need run at 0.
     - ``boot``
   * - 13
     - A ``link reset`` seen early in its packet left the rest to be parsed as a new one.
     - medium
     - After a host-domain reset the receiver waits for ``host_rx_valid`` low.
     - ``reset_link``
   * - 14
     - ``host_rx_ready`` ignored the bytes still in the receiver, so a second back-to-back
       packet of the largest length overflowed the FIFO.
     - medium
     - Ready counts the free bytes less those in flight against the largest packet.
     - ``host_link``
   * - R1
     - Fixed 2:1 decimation leaves a packet half a chip off the decimation instant with its
       tone between two bins, and whole-chip timing cannot correct it.
     - high
     - The decimation phase is selectable, and the demodulator keeps the phase with the
       larger preamble peak.
     - ``review``: half-chip and half-bin packets
   * - R2
     - A sync correction made after a transform began could create a window whose load
       deadline fell inside that transform.
     - high
     - No transform starts until the demodulator has taken the previous result, so the
       deadline check always sees corrected window times.
     - ``review``: both bands at SF9, sync during the other band's transform
   * - R3
     - A frame with no sync had no last symbol, so nothing triggered its retune.
     - medium
     - Before the first sync the tracker waits on one channel. After it, windows run for
       every symbol of every frame, so each frame ends on its symbol count.
     - ``frames``: frame without a packet while tracking
   * - R4
     - Clearing the run bit did not stop a transform, so a table write could meet a
       twiddle read.
     - medium
     - Table writes wait until run is 0 and the engine is idle.
     - ``review``: run cleared during a transform, then a table write
   * - R5
     - ``core release`` sent soon after ``link reset`` began while the receiver was in
       reset and was lost.
     - medium
     - The interface specification gives the spacing after a ``link reset`` (8 cycles with
       ``host_rx_valid`` low).
     - ``reset_link``: release at exactly that spacing
   * - R6
     - An asynchronous core reset can disturb SRAM contents, and the sine tables were loaded
       only at boot.
     - medium
     - SRAM contents are undefined after any core reset, and the host reloads both tables
       before it sets run.
     - ``reset_core``: tables reloaded before run

Implementation findings
-----------------------

The implementation runs added these findings. Each row gives what was found, the fix, and
the run or test that closes it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 34 22

   * - #
     - Finding
     - Fix
     - Closed by
   * - I1
     - The ECO setup round of run r5 made setup worse (-2.14 ns before, -3.71 ns at
       sign-off) and was kept. Its new nets carried no parasitics in the session, and the
       result was not extracted before the stage ended.
     - A net that the edits make or change takes the placement estimate while the rest keep
       their extracted values. Each round is routed and extracted afresh, and is kept only
       while the extracted setup slack improves.
     - run r6, ``eco_setup_func_rounds.txt``
   * - I2
     - Repair built fanout trees of ``sg13g2_buf_1`` on the core reset and the BIST command
       and control nets, from an estimate whose Metal5 capacitance was 2.4 times low. Those
       buffers drove 0.2 to 0.3 pF of routed wire at 1.5 to 2 ns a stage.
     - Wire parasitics fitted to the extraction (``scripts/calibrate_rc.py``), the corner's
       capacitance scale before routing, no size-1 buffer in repair, and the core reset as a
       planned branch tree.
     - run r6, setup and recovery at the slow corner
   * - I3
     - The macro positions were typed coordinates, so a new outline left them behind.
     - The floorplan script derives each position from the core box, the empty corner and
       the channel widths.
     - run r6 floorplan; ``check-floorplan`` in CI
   * - I4
     - The sample-port and control-port multicycle paths, between clocks generated from
       ``clk`` and ``clk`` itself, had no proof of the relation that each states.
     - Testbench assertions ``sample_hold``, ``capture_phase``, ``control_data_phase`` and
       ``control_load_phase``.
     - every bench run; ``make multicycle-self-test`` shows each one failing
   * - I5
     - The diode round's diodes joined the SRAM address and control nets above the pins'
       Metal2, and the router could run Metal2 from a pin along the SRAM's edge. In run r9 the
       stricter antenna deck marked ``A_BIST_ADDR[6]`` of the twiddle table at 200.5 against
       200 at Metal2, about 29 um2 of Metal2 past a pin whose budget is 29.2 um2.
     - Metal2 is kept out of the halo in front of each SRAM's control pins, from 2 um past the
       edge, and the strip along the edge is closed at both ends of the pin group, so every
       route leaves these pins upward. ``make sram-pin-ratios`` holds each of them under 200 at
       every layer.
     - run r10, ``make antenna-deck`` and ``make sram-pin-ratios``
   * - I6
     - The diode round skipped a pin whose net already carried a diode elsewhere (``A_WEN`` of
       the band A capture memory and of the twiddle table in run r9), although such a diode
       protects the pin only from the layer at which it joins.
     - Every SRAM address and control pin takes a diode of its own.
     - run r10, ``eco_diodes_func_1_diodes.txt``
   * - I7
     - The ECO's setup round was discarded in runs r7 and r9. It ran ahead of the electrical
       round, so its estimate could not see the nets that the router had detoured (+0.151 ns
       estimated, -0.147 ns extracted), and the diode round's rerouting then cost 46 ps with
       no setup round after it.
     - The electrical round runs first, the setup rounds keep the extraction of every net that
       they do not change and repeat toward a 0.2 ns target, and a setup round follows the
       diode round. A round that leaves setup worse is not kept.
     - run r10, ``eco_setup_func_*_round.txt``
   * - I8
     - The port skew on ``clk`` stood at its 0.5 ns bound (0.496 ns in runs r7 and r9, and
       0.521 ns after detailed routing in run r10). Four registers, band B's control data and
       load and both control clock dividers, hang deep on the body tap's tree, which the tree's
       estimate put 0.2 ns past the port registers' mean and routing 0.5 ns.
     - The ECO's port clock round moves each port register more than 0.2 ns past the mean onto
       the net of its own clock path that puts it nearest the mean, on the extraction, and fails
       the stage if one is left beyond 0.5 ns.
     - run r10, sign-off ``clocks``
   * - I9
     - The Liberty models of ``make views`` stated ``host_rx_clk`` to ``host_tx_clk`` as edge
       arcs whose opposite transitions held -18 ns, which moved the host outputs' capture edge
       22 ns early at the next level.
     - The forwarded clock is taken from a second model written without the ``host_rx_clk``
       clock, as a positive combinational arc, and ``make views`` compares every arc at the
       host, sample and control ports with the final netlist within 1 ps.
     - run r10, ``make views``

Release 1.2 review
------------------

The changed specification and the plan of the metal change were reviewed apart from their
writing, each finding with a case that was run and seen to fail. Each row gives the finding,
the fix, and the test that closes it.

.. list-table::
   :header-rows: 1

   * - #
     - Finding
     - Case that failed
     - Fix
     - Test
   * - E1
     - The testbench and the reference model still expected ID 0x4C484301 and the old
       ``LQE_CONFIG`` writable bits, and no run exercised band hold: with band hold cut out of
       the estimator the bench still passed.
     - bench ``boot`` and ``reset_core``: register 00 reads 4c484302, expected 4c484301
     - The model takes the new ID and bit 25, and the bench gains band hold cases written from
       the changed specification.
     - bench ``lqe`` and ``reset_core``; ``make review-band-hold``, which also fails on an
       estimator with band hold cut out
   * - E2
     - ``[frozen]`` named Metal1 to Metal5 and their vias, which the check holds unchanged, so
       it forbade the change itself.
     - sign-off ``frozen`` on the trial database: layer/Metal1 15 changes and 8 more layers
     - ``[frozen]`` names the layers above Metal5, and ``base_layers`` holds the rest.
     - sign-off ``frozen``
   * - E3
     - The change is made in ``rtl/`` and the main sign-off configuration, not as a patch in
       ``eco/`` with a configuration of its own, and release 1.1's database is rebuilt from
       the checkout's history, so an export or a shallow clone cannot build it.
     - ``make base`` in a clone of depth 1: release 1.1 is not in this checkout's history
     - Not changed: release 1.2 is the design from now on, so its RTL, testbench and
       sign-off configuration carry the change, and ``make base`` stops with that message.
     - ``make base`` in a clone of depth 1
   * - E4
     - The row on an ``LQE_CONFIG`` write meeting a packet decision named an internal cycle
       that the pins do not define, since a register write crosses the receive FIFO.
     - the review bench could reach the case only through the estimator's internal delay line
     - The row keeps the cycle rule and states that, seen from the pins, the order is free.
     - ``make review-band-hold`` (cycle rule, at the estimator)
   * - E5
     - The same row did not say what a write that clears enable does in a decision that
       changes a rate.
     - review bench: rates 3 3, expected 2 3, after enable cleared in the decision cycle
     - The row states that the decided rate lasts one cycle, the rates then return to their
       configuration, and the link-quality packet carries the configured rates.
     - ``make review-band-hold``
   * - E6
     - The plan said the band hold register is neither controlled nor observed by scan, but
       it loads through its write multiplexer during shift and keeps its value into capture.
     - shift of the patched netlist: band hold changed in 13 of 17,760 shift cycles
     - The specification and the integration notes state that it loads during shift and must
       be taken as a non-scan flop of unknown state.
     - the patched netlist's scan shift (``make check-scan``) with the text
   * - E7
     - ``flow/patch_timing.tcl`` wrote no path through the patch cells, because the reports
       of ``report_checks`` do not reach ``with_output_to_variable``.
     - the trial's timing reports held the worst slacks alone
     - The paths are written to the report file directly, and the script fails with fewer
       paths than patch cells.
     - ``make patch-timing``
   * - E8
     - The specification placed a packet's decision 4 cycles after its last symbol. The
       design, unchanged since release 1.0, decides 12 cycles after it: the packet's end
       reaches the estimator 8 cycles after the last symbol, and the decision follows 4
       cycles later.
     - same-cycle bench (``tb/band_hold_cycle.sv``): a write placed 4 cycles after the last
       symbol changed band B's rate (link-quality packet 0004030509, expected 0003040509)
     - The specification states the design's timing, and the bench places its writes 12
       cycles after the last symbol.
     - ``make band-hold-mutants`` (its same-cycle run passes and catches band hold sampled a
       cycle late)
