Run r16: core rings 5 um apart, main rebuilt from synthesis
===========================================================

The two 10 um core rings stood 2 um apart. On TopMetal2, where the rings run east to west on the
north and south sides and along the empty corner's south edge, that breaks the kit's recommended
rule TM2.bR: 5 um of space beside a line wider than 5 um over a parallel run of more than 50 um.
The sign-off deck runs the kit's recommended rules, but the kit states TM2.bR as a separation of
TopMetal2 from its own wide part, and that finds no marker even on two 10 um lines 2 um apart
(KLayout 0.30.8, deep and flat). ``pdn(ring_spacing)`` is now 5.0 um (commit 4363685), and the
own check ``scripts/top_metal_spacing.py`` checks the edges that bound TopMetal2's wide part
against every TopMetal2 edge, after nine cases of its own (three with one marker each, six with
none). ``make top-metal-spacing`` runs it on the final GDS in ``make signoff``, and
``make top-metal-spacing-pdn`` in CI on the power grid stage streamed with its pads.

On the power grid stage of this build, streamed with its pads:

.. list-table::
   :header-rows: 1

   * - Ring space
     - Markers
   * - 2 um (commit f9625e4)
     - 3: (1248.00, 343.60) 1814.17 um long, (937.20, 2151.20) 1192.57 um long, (1840.70,
       1440.56) 628.77 um long, each 2.00 um wide
   * - 5 um (commit 4363685)
     - 0

The VDD ring moved 3 um outwards, so the Metal1 rails' via stacks onto it moved too, and every
stage from the power grid on ran again. The machine that held run r15's ``build/`` had been
replaced, so the run started from synthesis, in a clean checkout of f9625e4 brought forward to
each commit below between stages, on 12 threads.

Through detailed routing
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r16
     - r14 (same RTL, rings 2 um apart)
   * - global routing
     - no overflow, setup -1.21 ns on the route estimate (the host former's ``state[6]`` to
       the transmit FIFO, through a ``sg13g2_nand3_1`` at 3.4 ns of slew)
     - no overflow, -0.62 ns
   * - detailed routing
     - 0 router markers, 16 antenna nets by the flow's check
     - 0, 12
   * - extraction ahead of the ECO
     - setup -1.109 ns, hold +0.134 ns
     - -0.771 ns, +0.097 ns

The ECO
-------

Three faults of the ECO showed on this layout and were mended in turn, each time restarting
make from the round that changed:

- The electrical round's buffer on the chirp table's ``A_BIST_WEN`` net (its slew 0.648 ns
  against the SRAM's 0.595) left that input's hold at -0.039 ns at the slow corner, so the
  round was refused (setup -1.109 to +0.045 ns, 138 to 37 pins over their bounds) and the setup
  round began with the slow nets. The electrical round now repairs hold at its corner after its
  buffers (b70e1d7): setup +0.048 ns, hold +0.131 ns, 278 nets touched, 37 pins left over their
  bounds with the pad pins counted (of the 20 over their slew bound, 18 are pad pins).
- The first setup round stopped in ``repair_timing -setup`` at its first move, on RSZ-0074
  (net ``net3238``, then ``net443``: its route found to reach 1 of its 6 or 8 pins in the
  incremental global route). Skipping rebuffering (2102a43) did not help. In a session of its
  own on the electrical round's database, the same repair with the extraction read in stopped
  the same way, and on the placement estimate alone it ran to its margin (estimated worst
  +0.212 to +0.304 ns, one cell resized). The setup repairs now work on the placement estimate
  (a9c10d9), and hold repair in the setup round still reads the extraction.
- That setup round resized ``u_core.u_mbist.command_first_reg`` from ``sg13g2_sdfrbpq_1`` to
  ``sg13g2_sdfrbpq_2`` where it stood. No net's pins moved, so the round counted 0 nets touched,
  routed nothing and left the flop on the old wires, although the two cells' Q pins differ. The
  rounds now count a cell's master in each net's pin list (f14fe21), so such nets are routed
  again. Rounds of earlier runs that resized a cell in place would have left it the same way;
  their layouts passed LVS, and none of their databases is left to look at.

The rounds with these mends (``reports/eco_*_round.txt``; slow corner in func unless named):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup after (ns)
     - Hold after (ns)
     - Nets touched
   * - electrical
     - +0.048 (from -1.109)
     - +0.131
     - 278
   * - setup (one round; the resized flop's nets)
     - +0.048
     - +0.131
     - 6
   * - diodes
     - +0.036
     - +0.170
     - 229
   * - setup after the diodes
     - +0.036
     - +0.170
     - 0
   * - port clock
     - +0.036
     - +0.071
     - 8
   * - hold, func at the fast corner
     - (met)
     - +0.033 (from -0.001)
     - 7
   * - hold, shift at the fast corner
     - (met)
     - +0.033
     - 27
   * - electrical, second
     - +0.035
     - +0.182
     - 40
   * - spares
     - +0.035
     - +0.182
     - 27
   * - pads (``eco_pad_1`` on ``core_scan_mode`` at (885.0, 364.1))
     - +0.035
     - +0.182
     - 2
   * - measured diode round (``sram_diode_1`` for the chirp table's ``A_DIN[19]``, read at
       183.1)
     - +0.037
     - +0.182
     - 3
   * - last setup round (one cell sized up, three pin swaps, on the extraction; estimated
       +0.306)
     - +0.199
     - +0.182
     - 8

The spare round added groups ``spare_105`` to ``spare_108`` at r13's places, and left the
farthest cell 128.5 um from a group. The measured diode round's reading found 1 of the 1,398 SRAM
inputs over 180. Its setup repair, on the placement estimate, changed no cell.
The last setup round's result passed the SRAM input reading, as the stage requires: every SRAM
input at most 164.4 (the chirp table's ``A_DIN[17]``).

``make gds picture`` ended at 23:53 (``runs/final_r16.png``). ``make top-metal-spacing`` on the
final GDS: its nine cases right, and 0 markers.

Sign-off
--------

``make signoff`` in the same checkout, brought to commit 86fcad4 (documents only since
7124598), from 23:53. The signoff command ended::

    PASS  lvs          24 of 24 items passed, 2082 s
    SIGNOFF PASS lanesboro: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in that checkout, which has no lock beside it. Figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r16
     - r15 (rings 2 um apart)
   * - setup, worst (func and bist, slow)
     - +0.199075 ns
     - +0.34072 ns
   * - hold, worst (fast, every mode)
     - +0.037031 ns
     - +0.051756 ns
   * - clock slew at typical
     - 87.7 ps
     - 89.3 ps
   * - port skew
     - 0.216 ns in func and bist (limit 0.5), 0.563 ns in shift (limit 1.2)
     - 0.206 ns, 0.5915 ns
   * - power (workload, typical), IR drop
     - 68.05 mW; 0.663% on VDD, 0.505% on VSS
     - 68.00 mW; 0.657%, 0.504%
   * - DRC, LVS, routing, antenna
     - 0 counted markers, 24 of 24, 6 of 6, 0 nets
     - the same
   * - coverage, mutants
     - 96.76% lines, 94.70% branches; 26 of 30 and 16 of 20
     - 96.6%, 94.6%; the same
   * - cells, utilization over the L (own check)
     - 782,621 um2, 51.94%
     - 782,297 um2, 51.93%

The own checks ran one after another beside it, and all passed:
``review-band-hold``, ``reset-paths`` (with its failing case), ``check-utilization`` (spares
1.64%, farthest cell 128.5 um), ``clock-report``, ``check-scan``, ``check-bist``, ``four-state``,
``check-fill``, ``antenna-deck`` (kit deck and strict copy 0 markers each),
``top-metal-spacing`` (0 markers), ``sram-pin-ratios`` (1,398 inputs, 0 over 200, worst 164.4)
``multicycle-self-test``, ``band-hold-mutants`` (9 of 9), ``engine-butterflies`` (4 seeds, 0
results differ), ``views`` (the models' arcs at most 1.708 ns later than the netlist's earliest
change, at slow) and ``pinout`` (``doc/pinout.rst`` unchanged). ``make signoff`` ended at 01:45
with status 0.

Setup and hold margins are smaller than r15's. The setup rounds on the placement estimate left
the host's nets that detour round the sine tables as they were, and the last setup round took
the worst setup from +0.037 to +0.199 ns. The worst hold is at the fast corner after the hold
rounds, which repair to a 0.03 ns margin.
