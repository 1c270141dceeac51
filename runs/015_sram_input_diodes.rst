Run r15: every SRAM input under the antenna limit, on run r14's layout
=======================================================================

Run r14's final GDS met sign-off, but the stricter copy of the kit's antenna deck marked two
inputs of the chirp sine table (``u_core.u_engine.u_sine_chirp.u_sram``): ``A_BIST_CLK`` at a
cumulative ratio of 218.0 and ``A_DIN[22]`` at 201.2, against 200, on Metal4 and above
(``runs/014_receiver_signoff.rst``). The ECO's diode round protects only the SRAMs' address and
control inputs, and ``make sram-pin-ratios`` read only those, so nothing but that deck saw an
SRAM's data, bit-mask or clock inputs. Run r15 widens the reading to every SRAM input, adds a
last ECO round that acts on it, and signs the result off. It ran in the checkout that made run
r14's ``build/`` (12 threads), which make resumed: every stage through the pad round found its
inputs unchanged by content and kept r14's database.

The per-layer reading
---------------------

``make sram-pin-ratios`` now reads the 1,398 signal inputs of the nine SRAMs and every terminal
of their nets. A net that reaches several SRAM pins and cells (the BIST data and bit-mask
patterns go to every bit of several SRAMs) shares its wire among the gates that a layer joins,
and a cell's drain of more than 0.16 um2 (``ANTENNADIFFAREA`` in the cell LEF, an output or a
diode) protects the gates from the layer at which it joins, as in the deck. A first widening
without shared gates and drains read 369 inputs over 200.

On r14's final database the reading fails with the deck's two pins and no other:

.. list-table::
   :header-rows: 1

   * - Input
     - Reading (cumulative, Metal4)
     - Stricter deck
   * - chirp table ``A_BIST_CLK``
     - 217.9
     - 218.0
   * - chirp table ``A_DIN[22]``
     - 201.1
     - 201.2

The next inputs stood at 175.1 (chirp table ``A_DIN[17]``) and 171.0 (twiddle table
``A_DIN[6]``).

The measured diode round
------------------------

``12_eco_sram_diodes`` runs after the pad round: the reading of the pad round's database, an
``sg13g2_antennanp`` beside each SRAM input over ``sram_diode(ratio)`` (180), and a routed ECO
round (``flow/eco_sram_diodes.tcl`` through ``flow/eco.tcl``). The stage fails if the reading of
its own result finds an input over 200. It was run three times on r14's database:

.. list-table::
   :header-rows: 1

   * - Commit
     - Round
     - Result
   * - 2d65fd3
     - two diodes; the legaliser moved two of the diode round's diodes, so four nets were
       routed again
     - whole sign-off SIGNOFF PASS, strict deck 0 markers, every own check passed; hold
       +0.051049 ns against r14's +0.051058, at the twiddle table's ``A_BIST_ADDR[6]`` in
       every mode (its capture clock 0.01 ps later at the fast corner, beside the new routes)
   * - (not committed)
     - the same with every other cell locked: only the two diode nets routed again
     - hold still +0.051049 ns by OpenSTA on the round's extraction; not signed off
   * - b40a696
     - cells locked, and ``sg13g2_buf_2`` ahead of the twiddle table's ``A_BIST_ADDR[6]``,
       whose diode moves onto the buffer's net with the pin
     - below

The third is main's layout. The reading of the pad round's database found the same two
inputs over 180 (217.9 and 201.1) and no other, and the round placed:

.. list-table::
   :header-rows: 1

   * - Cell (``reports/eco_sram_diodes_func_1_*.txt``)
     - Place (um)
     - For
   * - ``sram_diode_1``
     - (595.2, 1409.9)
     - chirp table ``A_DIN[22]`` (net ``net4004``)
   * - ``sram_diode_2``
     - (601.0, 1296.5), 5.8 um east of where the round put it, beside the diode round's
       diodes
     - chirp table ``A_BIST_CLK`` (net ``net7715``)
   * - ``sram_hold_19109`` (``sg13g2_buf_2``)
     - (603.8, 790.0)
     - twiddle table ``A_BIST_ADDR[6]``, with ``macro_diode_87`` moved onto its output net

Its setup repair (margin +0.336442 ns, the input's +0.331442 plus 5 ps) took only the parser's
``remaining[2]`` endpoint and swapped the inputs of one gate on that path (``RSZ-0043`` in the
stage's log; the stage's ``setup.txt`` lists resized and added cells only, and names none). No
other cell moved. The round touched 6 nets, the router left 0 markers and the flow's antenna
check 0 nets, and its extraction read setup +0.341 ns and hold +0.179 ns at the slow corner in
func (+0.331 and +0.171 before it). The stage's reading of its own result passed: every SRAM
input at most 175.1 (chirp table ``A_DIN[17]``, as before the round),
``A_DIN[22]`` 16.0 and ``A_BIST_CLK`` 23.7, each now protected from Metal3, and
``A_BIST_ADDR[6]`` of the twiddle table 55.7.

Sign-off
--------

``make signoff`` with every own check but ``antenna-deck`` in ``SIGNOFF_CHECKS``, and ``make
antenna-deck`` in a run of its own beside it, on commit 9b5dace after ``make gds picture``
(the sign-off 48 minutes, DRC the last to end; ``.ci/run`` ran on a clean clone of the same
commit at the same time and passed). Both make runs ended with status 0::

    PASS  slack        63 of 63 items passed, 138 s
    PASS  clocks       24 of 24 items passed, 235 s
    PASS  gatesim      24 of 24 items passed, 775 s
    PASS  ir           2 of 2 items passed, 1213 s
    PASS  lvs          24 of 24 items passed, 1824 s
    PASS  drc          3 of 3 items passed, 2837 s
    SIGNOFF PASS lanesboro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r15
     - r14
   * - setup, worst (func and bist, slow; ``read_pointer[1]`` of the receive FIFO to the
       parser's ``remaining[2]``)
     - +0.34072 ns
     - +0.33144 ns
   * - hold, worst (fast)
     - +0.051756 ns in shift, +0.051774 in func and bist (``stage1[6]`` to ``stage1[1]`` of
       the engine, scan input)
     - +0.051058 ns in func and bist (twiddle table ``A_BIST_ADDR[6]``), +0.051086 in shift
   * - removal, recovery
     - +0.261 ns at fast, +1.33 ns at slow
     - +0.261 ns, +1.33 ns
   * - clock slew at typical
     - 89.3 ps, 0 of 6,031 pins over 150 ps
     - 89.3 ps
   * - port skew
     - 0.206 ns in func and bist, 0.5915 ns in shift
     - 0.206 ns, 0.591 ns (as that record gives it, to three places)
   * - slew, capacitance, fanout
     - 0 pins over at every corner
     - 0
   * - power (workload, typical)
     - 67.996 mW, 2.74 mW of it in the pads
     - 68.03 mW
   * - IR drop
     - 0.657% on VDD, 0.504% on VSS
     - 0.657%, 0.504%
   * - DRC, LVS, routing, antenna
     - 0 counted markers (934 inside the pad cells, not counted), 24 of 24, 6 of 6, 0 nets
     - the same
   * - gatesim, equiv, rtl; coverage; mutants
     - 24 of 24, 6 of 6, 6 of 6; 96.6% lines, 94.6% branches; 26 of 30 and 16 of 20
     - the same
   * - cell area (own check: utilization over the L)
     - 782,297 um2, 51.93% (51.9285%)
     - 782,277 um2, 51.93% (51.9277%)
   * - spares (own check)
     - 1.64% in 109 groups, farthest cell 128.5 um
     - the same
   * - bench: transform, retune, engine busy
     - 2,354 cycles, 6 cycles, 97%
     - the same

The two diodes and the buffer add 20 um2 of cells, so utilization over the L is 0.0008
points higher than r14's, the same to the two places of the specification's figure.

Own checks
----------

Passed on r15's final database: ``review-band-hold``, ``reset-paths``, ``check-utilization``,
``clock-report``, ``check-scan`` (chains of 747, 746, 746, 747, 747, 746, 746 and 697 cells),
``check-bist``, ``four-state``, ``check-fill``, ``sram-pin-ratios`` (1,398 inputs, 0 over
200, worst 175.1), ``multicycle-self-test``, ``band-hold-mutants`` (9 of 9),
``engine-butterflies``, ``views`` (derates move the written arcs by up to 0.736, 0.451 and
0.302 ns at slow, typical and fast; the netlist's earliest change at an output up to 1.700,
1.046 and 0.684 ns sooner than the model's delay), ``pinout`` (``doc/pinout.rst`` unchanged)
and ``antenna-deck``::

    kit deck: 0 markers
    strict deck: 0 markers
    PASS antenna decks on build/flow/13_final.gds

Not checked
-----------

- No ``signoff run --release`` was made on main.
- The stages through the pad round were not run again in this run: make compared their inputs
  by content with r14's and kept r14's databases (the spare round ran again, since a comment in
  its script changed, and wrote r14's database bit for bit). r15 is not a build from a clean
  checkout of 9b5dace.
- The reading and the deck were compared on r14's and r15's final GDS only.
