Run r14: the receiver mends' layout, rebuilt and signed off
===========================================================

Run r14 is ``make gds`` and then ``make signoff`` on commit 9fccf41 in a clean clone of main
with an empty ``build/`` on 12 threads. The machine that held run r13's ``build/`` had been
replaced, so every stage ran again from synthesis. The commits after 9fccf41 change the bench
and documents, none of them an input of a flow stage.

Every stage gave r13's figures (``runs/013_receiver_layout.rst`` explains each round): the
same thread count and inputs repeat a run exactly. ``make gds`` and ``make picture`` took 3 h 8
min, from 13:24 to 16:32, sharing the cores with the bench runs below for part of that time.

.. list-table::
   :header-rows: 1

   * - Stage or round (``reports/eco_*_round.txt``)
     - Figures
   * - global routing
     - no overflow, setup -0.62 ns on the route estimate
   * - detailed routing
     - 0 router markers, 12 antenna nets by the flow's check
   * - extraction ahead of the ECO
     - setup -0.771 ns, hold +0.097 ns
   * - electrical, setup, diodes, setup
     - setup +0.038, +0.316, +0.326, +0.326 ns; 191, 6, 228 and 0 nets touched
   * - port clock
     - 8 nets touched; setup +0.326 ns, hold +0.067 ns
   * - hold (func, then shift, at the fast corner)
     - hold -0.024 to +0.051 ns, 31 nets; +0.051 ns, 34 nets
   * - electrical, second
     - setup +0.331 ns, hold +0.190 ns, 25 nets
   * - spares
     - groups ``spare_105`` to ``spare_108`` at r13's places, farthest cell 128.5 um; 27 nets
   * - pads
     - ``eco_pad_1`` on ``core_scan_mode`` at (885.0, 364.1); setup +0.331 ns, hold +0.171 ns

The gate simulation failure of r13
----------------------------------

r13's sign-off failed ``gatesim`` on the final netlist from random start 1 (``review`` and
``lqe``). The RTL fails the same way from random starts: of 60 seeds
(``+verilator+rand+reset+2 +verilator+seed+N``), ``review`` missed the restart's packets on
seeds 37, 40 and 55, and 12 others stopped at 4 ns on an RTL assertion (below). On seed 37
every read of band A's capture memory returned one word, ``8156062a``, whatever its address:
the memory was on its BIST port. The collar's ``select`` register, which chooses the port, is
clocked by the BIST clock gate, which is closed during reset, and its reset is the core reset.
On seed 37 the core reset net started low and never fell, so in the simulation, where an
asynchronous reset acts on its falling edge or at a clock edge, nothing cleared ``select``, and it
kept its random start of 1 (as did five of the nine collars). In the silicon the reset is
level-sensitive and clears it. In the netlists every register behind a clock gate that
synthesis inserts is in the same case. r13's final netlist is gone, so its own failure (band B's
packet lost after the restart, and a link-quality packet that differed in ``lqe``) was not
traced to a register; the mechanism above is the one seen on the RTL.

The bench's ``power_on`` now gives a first reset and release (three host clock cycles low,
four high) before the reset that it checks, so that the core, host and host power-on resets
are high when the checked reset falls, and that fall reaches every register. With it the 60
seeds of ``review`` on the RTL give 47 passes and 13 stops on the RTL assertions at 4 ns, and
seeds 37, 40 and 55 pass. ``signoff run --only gatesim`` on r14's detailed-routing database
passed 24 of 24 with the new bench, and with the old bench also 24 of 24, so the gate-level
runs on that database do not show the failure; twelve more random starts of ``review`` on that
netlist with the new bench (seeds 4 to 15) passed. The whole sign-off below ran the new bench.

The RTL assertions in ``engine.v`` and ``cond.v`` are gated by the core reset, which starts
high on some random starts, so they fire at 4 ns before reset has acted. This is left as it is
(the RTL is frozen, and sign-off's gate simulation and the bench with its zero start do not
meet it); a bench run with random starts on the RTL stops on them.

Sign-off
--------

``make signoff SIGNOFF_CHECKS=`` (the whole ``signoff run signoff/lanesboro.toml --record``) ran
on commit c87523e with r14's build, and the own checks ran beside it as make targets, with
``antenna-deck`` in a run of its own. The sign-off took 58 minutes, DRC the last to end::

    PASS  slack        63 of 63 items passed, 172 s
    PASS  clocks       24 of 24 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  ir           2 of 2 items passed, 1197 s
    PASS  lvs          24 of 24 items passed, 2140 s
    PASS  drc          3 of 3 items passed, 3454 s
    SIGNOFF PASS lanesboro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, r14)
     - Value
   * - setup, worst
     - +0.33144 ns, func and bist at slow (``read_pointer[1]`` of the receive FIFO to the
       parser's ``remaining[2]``)
   * - hold, worst
     - +0.051058 ns, func and bist at fast (to the twiddle table's ``A_BIST_ADDR[6]``); shift
       +0.051086 ns
   * - removal and recovery, worst
     - removal +0.261 ns at fast, recovery +1.33 ns at slow
   * - clock slew at typical
     - 89.3 ps, 0 of 6,031 pins over 150 ps
   * - port skew
     - 0.206 ns in func and bist (at most 0.5), 0.591 ns in shift (at most 1.2)
   * - slew, capacitance, fanout
     - 0 pins over at every corner
   * - power (workload, typical)
     - 68.03 mW, 2.74 mW of it in the pads
   * - IR drop
     - 0.657% on VDD, 0.504% on VSS (at most 1.6)
   * - DRC, LVS, routing, antenna
     - 0 counted markers (934 inside the pad cells, not counted), 24 of 24, 6 of 6, 0 nets
   * - cells after synthesis, placed cells
     - 38,611; 47,906
   * - coverage, mutants
     - 96.6% lines and 94.6% branches; 26 of 30 and 16 of 20

Own checks
----------

Passed on r14's final database: ``review-band-hold``, ``reset-paths`` (every mode and corner,
and the self-test that refuses a 0.5 ns host clock), ``check-utilization`` (51.93% of the L,
109 spare groups, spares 1.64% of the cell area, farthest cell 128.5 um, every row gap of at
least 1.92 um filled with decap), ``clock-report``, ``check-scan`` (chains of 747, 746, 746,
747, 747, 746, 746 and 697 cells), ``check-bist`` (four starts, and two stuck cells found),
``four-state``, ``check-fill``, ``sram-pin-ratios`` (0 pins over 200; worst 138.4 at
``u_cond_b.u_capture``'s ``A_ADDR[1]``), ``multicycle-self-test``, ``band-hold-mutants`` (9 of
9), ``engine-butterflies`` (seeds 1 to 4, 0 results differ), ``views`` (168 arcs a corner
within 0.00001 ns; the derates move the written arcs by up to 0.736 ns at slow) and
``pinout`` (``doc/pinout.rst`` unchanged). ``reset-paths`` first failed in the loop because it
started while the sign-off's make was still extracting ``13_final_*.spef`` (``cannot read
file``); run again once the files were written, it passed.

Failed: ``antenna-deck``::

    kit deck: 0 markers
    strict deck: 16 markers (Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)
      strict marker at (573.9, 1297.9) um: cumulative ratio 218.0
      strict marker at (575.7, 1297.9) um: cumulative ratio 218.0
      strict marker at (582.3, 1408.7) um: cumulative ratio 201.2
      strict marker at (584.1, 1408.7) um: cumulative ratio 201.2
    FAIL antenna decks on build/flow/13_final.gds

The four places lie inside the chirp sine table (``u_core.u_engine.u_sine_chirp.u_sram``, origin
at 470.88, 1096.2, turned). Mapped back onto the SRAM's own gate list (``make
sram-pin-ratios``' table of the master), each pair of places is the two input gates of one
pin: ``A_BIST_CLK`` (master x 201.69, gates at y 13.97 and 15.78) at 218.0 and ``A_DIN[22]``
(master x 312.48, gates at y 5.57 and 7.38) at 201.2. The ECO's diode round puts a diode beside
each SRAM address and control input only, and ``sram-pin-ratios`` reads only those 23 inputs
of each SRAM, so neither covers these two. The routes of these nets were not read pin by pin,
and no ECO was made for them in this run.

Not checked
-----------

- No ``signoff run --release`` was made on main.
- The two strict-deck places above were not mended; the rest of the SRAMs' data and clock
  inputs are read only by the two decks, not by the per-layer reading.
- The bench's first reset pulse was checked on the RTL with 60 random starts of ``review`` only;
  the other eleven bench runs were run from random starts only in sign-off's gate simulation
  (three starts and all ones each).
