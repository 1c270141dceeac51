Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r1 trial synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,287,655 with pads and macros
     - 001_trial_synthesis.rst
   * - r2 placement
     - detailed placement
     - +0.04
     - 0
     - -0.56 (ideal clocks)
     - 9 tiles (trial)
     - not run
     - 698,266 cells
     - 002_placement.rst
   * - r3 route and GDS
     - GDS with seal ring and fill
     - 0.00 (global route estimate)
     - 0
     - +0.15 (global route estimate)
     - 0
     - 0 router markers, 12 antenna nets
     - 1,387,254 cells and macros (54.3% of the L)
     - 003_route_gds.rst
   * - r4 whole sign-off on r3
     - sign-off (partial, DRC and LVS unfinished)
     - -1.97
     - -160.2
     - -0.09 (shift, fast)
     - 0
     - not finished
     - as r3
     - 004_signoff.rst
   * - r5 ECO stage and whole sign-off
     - sign-off (whole, recorded)
     - -3.71
     - -243.5
     - -0.23 (shift, fast)
     - 0
     - 431 DRC markers (430 fill spacing, one M1.e)
     - 1,396,765 cells and macros (54.6% of the L)
     - 005_eco_signoff.rst
   * - r6 outline 2.5 mm and closure
     - GDS with seal ring and fill; sign-off in four groups
     - +0.209 (sign-off; own extraction +0.207)
     - 0
     - +0.045 (shift, fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean (sign-off)
     - 1,416,800 cells and macros (52.21% of the L)
     - 006_outline_closure.rst
   * - r7 shared ties, electrical rounds, release run
     - ``make signoff`` from a clean checkout; whole sign-off, recorded
     - +0.0965 (sign-off; own extraction +0.097)
     - 0
     - +0.0341 (func and shift, fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean (sign-off)
     - 1,403,074 cells and macros (51.71% of the L)
     - 007_release_run.rst
   * - Release 1.0: ``signoff run --release`` on r7's build, commit e9d5e66
     - release run, SIGNOFF PASS (30 passed)
     - +0.0965 (sign-off)
     - 0
     - +0.0341 (sign-off)
     - 0
     - DRC clean (sign-off); the stricter antenna deck marks five nets into two SRAMs
     - as r7
     - 008_release_1_0.rst
   * - r8 diode round on r7's build
     - GDS; sign-off cut off unfinished
     - +0.051 (own extraction)
     - 0
     - +0.140 (slow, own extraction)
     - 0
     - flow's antenna check 0 nets; not signed off
     - not measured
     - 008_release_1_0.rst
   * - r9 diode stage, ``make signoff`` from a clean checkout
     - whole sign-off, recorded; own checks (``antenna-deck`` fails)
     - +0.0505 (sign-off; own extraction +0.051)
     - 0
     - +0.0327 (func and shift, fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean (sign-off); stricter antenna deck 1 net at 200.5
     - 1,404,310 cells and macros (51.75% of the L)
     - 009_diode_stage_run.rst
   * - ``signoff run --release`` on r9's build, commit ad2810a
     - release run, SIGNOFF PASS (30 passed); not a release (own ``antenna-deck`` fails)
     - +0.0505 (sign-off)
     - 0
     - +0.0327 (sign-off)
     - 0
     - DRC clean (sign-off)
     - as r9
     - 009_diode_stage_run.rst
   * - r10 new ECO order, diode keep-outs, port clock round; ``make signoff`` from a clean checkout
     - whole sign-off, recorded; every own check passes
     - +0.3208 (sign-off; own extraction +0.321)
     - 0
     - +0.0325 (func and shift, fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean (sign-off); both antenna decks 0 markers
     - 1,404,357 cells and macros (51.75% of the L)
     - 010_release_1_1_run.rst
   * - ``signoff run --release`` on r10's build, commit a65beca
     - release run, SIGNOFF PASS (30 passed, lock and record included); release 1.1
     - +0.3208 (sign-off)
     - 0
     - +0.0325 (sign-off)
     - 0
     - DRC clean (sign-off)
     - as r10
     - 010_release_1_1_run.rst
   * - r12 release 1.2, ``make signoff`` from a clean checkout of 0579a16
     - release 1.1's flow through its first ECO round; stopped
     - -0.11 (extraction ahead of the ECO)
     - -0.11
     - +0.09
     - 0
     - 0 router markers, 12 antenna nets ahead of the ECO
     - 49.3% of the L at placement
     - 012_release_1_2_run.rst
   * - r13 receiver mends, new layout of main
     - flow to the filled GDS; sign-off not run to its end (grid and gatesim failed, drc
       unfinished); build lost with the machine
     - +0.33144 (sign-off, on the last electrical round's database)
     - 0
     - +0.051584 (sign-off, same database)
     - 0
     - 0 router markers, 12 antenna nets ahead of the ECO; routing 6 of 6, antenna, LVS 24 of 24
       (sign-off)
     - 51.93% of the L on the final database (own check)
     - 013_receiver_layout.rst
   * - r14 receiver mends, main rebuilt from a clean checkout; ``make gds`` and the whole
       sign-off with the bench's first reset pulse
     - whole sign-off, recorded, SIGNOFF PASS (29 passed); every own check passes but
       ``antenna-deck`` (strict copy: two chirp table inputs at 218.0 and 201.2)
     - +0.33144 (sign-off; own extraction +0.331)
     - 0
     - +0.051058 (func and bist, fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean, LVS 24 of 24 (sign-off)
     - 1,409,062 cells and macros (51.93% of the L)
     - 014_receiver_signoff.rst
   * - r15 measured diode round on r14's database; the whole sign-off
     - whole sign-off, recorded, SIGNOFF PASS (29 passed); every own check passes, the strict
       antenna deck 0 markers
     - +0.34072 (sign-off; own extraction +0.341)
     - 0
     - +0.051756 (shift, fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean, LVS 24 of 24 (sign-off)
     - 1,409,082 cells and macros (51.93% of the L)
     - 015_sram_input_diodes.rst
   * - r16 core rings 5 um apart (TM2.bR), main rebuilt from synthesis with the ECO's mends
     - whole sign-off, recorded, SIGNOFF PASS (28 passed)
     - +0.199075 (sign-off; own extraction +0.199)
     - 0
     - +0.037031 (fast, sign-off)
     - 0
     - 0 router markers, 0 antenna nets, DRC clean, TM2.bR 0 markers (own check), LVS 24 of 24
     - 1,409,406 cells and macros (51.94% of the L)
     - 016_core_ring_space.rst
