Run r9: the diode stage from a clean checkout
=============================================

Run r9 is ``make signoff`` from a clean checkout of main with an empty ``build/``, on 12
threads, on a new machine (the builds of r7 and r8 were not on it). The checkout was commit
23744df, which adds the ECO's diode stage ``12_eco_diodes`` and the own check ``make
antenna-deck``. The first start stopped at global routing::

    Error: global_route.tcl, 58 can't set "diodes": variable is array

since the diode stage's settings array ``diodes`` had the name of a count in
``flow/global_route.tcl`` (r8 had built only the new stages on r7's build and so never ran
global routing with it). Commit 087f943 renamed the array ``macro_diode``; the checkout was
brought to it and ``make signoff`` started again at global routing (16:00 to 17:41 for the
flow from global routing to the filled GDS). Once the GDS was written, the make was stopped at
its sign-off step and the same body ran by hand in the same checkout: ``signoff run
signoff/lanesboro.toml --record --out build/signoff-full``, with ``make antenna-deck`` beside
it and every other own check after one another, so that the 33-minute antenna decks did not
wait for the sign-off run.

The layout picture of r9's GDS is byte for byte that of r8 (``final_r8.png``).

Timing through the stages
-------------------------

Every stage up to the hold rounds gave r7's figures to the picosecond (the stage reports of
the setup, electrical and hold rounds read the same lines), so the flow is repeatable at 12
threads. The new stage and the one after it:

.. list-table::
   :header-rows: 1

   * - Stage (func, slow corner by the flow's extraction)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after the hold rounds (as r7)
     - +0.096
     - +0.140
   * - ECO diode round: 217 diodes, 235 nets rerouted, 0 antenna nets by the flow
     - +0.050
     - +0.136
   * - ECO electrical round 2: 45 nets touched, pins over the bounds 36 before and 32 after
       (all 32 on the output pads' board load)
     - +0.051
     - +0.140
   * - sign-off (func and bist at slow; func and shift at fast for hold)
     - +0.0505
     - +0.0327

The diode round left two SRAM inputs without a diode of their own, ``A_WEN`` of
``u_cond_a.u_capture`` and of ``u_sine_twiddle``, whose nets had a diode already
(``reports/eco_diodes_func_1_diodes.txt``). Its rerouting cost 46 ps of setup on the worst
path, ``u_host.u_receive_fifo.read_pointer[1]_reg`` to ``u_host.register_address[2]_reg``,
the same path as in r7. The electrical round buffered ``A_BIST_WEN`` of ``u_sine_chirp``,
whose net the round had lengthened to 2.40 ns of slew.

Sign-off
--------

``signoff run --record`` on r9's database (2,544 s)::

    SIGNOFF PASS lanesboro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared in this checkout. Figures, with r7's beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r9
   * - setup WNS, func and bist at slow
     - +0.0965 ns
     - +0.0505 ns (``u_host.u_receive_fifo.read_pointer[1]_reg`` to ``u_host.register_address[2]_reg``)
   * - hold WNS
     - +0.0341 ns
     - +0.0327 ns (func and shift, fast, ``u_host.u_receive_fifo.memory[10][6]_reg`` to ``memory[8][5]_reg/SCD``)
   * - removal WNS
     - +0.247 ns
     - +0.247 ns (func and bist, fast)
   * - clock slew at typical
     - 88.4 ps
     - 88.6 ps, 0 of 6,004 pins over 150
   * - port skew on ``clk`` (func and bist, slow)
     - 0.496 ns
     - 0.496 ns against 0.5 (``u_core.hop_ctl_data_b_reg`` at 3.891 ns, mean 3.396)
   * - slew / capacitance pins over, every corner
     - 0 / 0
     - 0 / 0 (fast: ``u_sine_chirp`` ``A_BIST_ADDR[7]`` 0.371 ns against 0.38)
   * - power, workload, typical
     - 68.69 mW
     - 68.69 mW
   * - IR drop, VDD / VSS
     - 0.60% / 0.51%
     - 0.60% (7.17 mV at (1209.6, 959.7)) / 0.51% (6.07 mV at (1327.6, 994.4)); limit 1.6%
   * - DRC markers counted
     - 0
     - 0 (934 inside the kit's pad cells not counted)
   * - LVS
     - 24 of 24
     - 24 of 24
   * - antenna (LEF values)
     - 0 nets
     - 0 nets
   * - cell area / wire
     - 776,289 um2 / 2,639 mm
     - 777,525 um2 / 2,647 mm

Own checks
----------

``build/own/summary.txt`` of the run: every own check passed but the antenna decks.

- ``check-utilization``: 51.75% over the L (cells 777,525 and macros 626,785 of 2,713,508
  um2), 146 spare groups, spares 2.21% of the cell area, farthest cell 112.7 um from a group,
  decap in all 16,867 row gaps (97,189 decap cells).
- ``clock-report`` (slow, extracted)::

    group                        corner registers       min       max      mean      skew
    north arm far end            slow          61     2.807     2.932     2.924     0.125
    east arm far end             slow          94     2.693     2.914     2.835     0.221
    port registers clk           slow          43     2.805     3.077     2.911     0.272

- ``check-scan``: each of the 8 chains shifted through (697 to 738 flops).
- ``check-bist`` on the final netlist (168,228 instances, 1,314 spare, 97,189 decap)::

    PASS BIST with the kit's SRAM models from random 1, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with the kit's SRAM models from random 2, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with the kit's SRAM models from random 3, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with the kit's SRAM models from all ones, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with +sram_fault=u_engine.u_work2 +sram_fault_address=300 +sram_fault_bit=17 +sram_fault_value=1, fail with done: ...; bist_done after 10248 cycles; bist_fail 1
    PASS BIST with +sram_fault=u_engine.u_sine_chirp +sram_fault_address=45 +sram_fault_bit=4 +sram_fault_value=0, fail with done: ...; bist_done after 10248 cycles; bist_fail 1

- ``four-state``, ``check-fill``, ``multicycle-self-test``, ``views`` (every view read back)
  and ``pinout`` (``doc/pinout.rst`` regenerated unchanged) passed.
- ``antenna-deck`` failed::

    kit deck: 0 markers
    strict deck: 12 markers (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)
      strict marker at (548.7, 789.2) um: cumulative ratio 200.5
      strict marker at (550.5, 789.2) um: cumulative ratio 200.5
    FAIL antenna decks on build/flow/13_final.gds

Antenna decks before and after the diodes
-----------------------------------------

The diode stage cleared all five nets that the stricter copy of the kit's deck marked on r7's
GDS (cumulative ratios 209 to 253 at Metal2 to Metal4, ``runs/008_release_1_0.rst``). It
marks one other net on r9's GDS: two gates inside ``u_sine_twiddle`` at (548.2 to 549.2,
789.2) and (550.2 to 551.2, 789.2) um, 40 um inside the SRAM's pin edge, at a cumulative ratio
of 200.5 against 200, reached at Metal2 (Metal2 199.6, Metal1 0.9) with no diode joined to the
gate at that layer (the deck's ``has_diode`` 0). The kit's deck passes the net, since a diode
lies on it when every layer is joined. The nearest SRAM pins are ``A_ADDR[6]`` (789.65 um) and
``A_BIST_ADDR[6]`` (790.16 um), whose nets carry the round's diodes ``macro_diode_85`` and
``macro_diode_86`` 9 um east of the pins; which pin the gates belong to was not traced inside
the SRAM's layout, and how the router joined those diodes (through Metal3, by the marker) was
not read from the database. The net was under 200 on r7's GDS, where the stricter copy did
not mark it; the round's rerouting added Metal2 to it.

This item is open. A diode that joins the SRAM pin on the pin's own layer, or a route that
leaves the pin upward at once, would clear it; neither was tried in this run.

The flow's antenna report by region (``make antenna-report`` on r9's ``13_final.odb`` against
``12_detail_route.odb``) is in ``reports/antenna_regions.txt`` of the build; its summary is
below.

By the technology LEF's rules (cumulative 200 on each metal, partial 20 on each via, the
LEF's diffusion tables once a diode or a driver's drain is on the net), 12 nets (12 pins)
broke a rule after detailed routing and none on the final database; 395 diodes are in it,
217 of them from the diode stage:

.. list-table::
   :header-rows: 1

   * - Region
     - Failing nets, routed
     - Worst share, routed
     - Failing nets, final
     - Worst share, final
     - Diodes (global route / ECO rounds / diode stage)
   * - inside corner (engine)
     - 3
     - 1.28 (Metal4, ``u_butterfly.u_multiply.data[27]``)
     - 0
     - 0.96 (Metal4, ``u_sine_chirp.macro_data[4]``)
     - 37 / 11 / 143
   * - clock trunk and branches
     - 0
     - 0.31 (Metal2)
     - 0
     - 0.31 (Metal2)
     - 0 / 0 / 0
   * - north arm
     - 3
     - 1.92 (Metal4, ``net3386``)
     - 0
     - 0.98 (Metal4, ``net730``)
     - 21 / 17 / 47
   * - east arm
     - 2
     - 2.13 (Metal3, ``u_core.bist_work_data[60]``)
     - 0
     - 0.88 (Metal3)
     - 5 / 2 / 26
   * - rest of the L
     - 4
     - 1.84 (Metal4, ``net1299``)
     - 0
     - 0.97 (Metal4, ``net8363``)
     - 45 / 39 / 2

Global routing's repair placed 108 diodes and 75 jumpers (hops to a higher layer) on 60
nets; the kept ECO rounds added 69 diodes (65 in the first electrical round, 3 in the hold
rounds, 1 in the last electrical round) and the diode stage 217 and one by repair. The LEF's
gate area for an SRAM input is 0.20 um2, larger than the gates that the KLayout decks find
inside the SRAM, so this report reads the SRAM inputs lower than the decks do.

Release run
-----------

After ``runs/signoff.csv`` held r9's figures (commit ad2810a), a new clone of ad2810a with
``build/`` linked to r9's build ran ``signoff run signoff/lanesboro.toml --release --out
build/signoff-release`` (1,326 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 109 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  ir           2 of 2 items passed, 753 s
    PASS  lvs          24 of 24 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1326 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lanesboro: 30 passed; not applicable: frozen, rebuilt, levels, faults

(every other check of the run passed as well; the lines above are an excerpt). The commit is
not marked a release, since the own check ``antenna-deck`` fails on the same build; release
1.0 stays commit e9d5e66.

Weaknesses seen in this run
---------------------------

- The stricter antenna deck marks one net into ``u_sine_twiddle`` at 200.5 against 200 (above).
- The diode round skips a pin whose net has a diode anywhere, so a diode far from the SRAM
  pin is taken as protecting it; the two pins it skipped were not marked by either deck.
- Setup margin fell from +0.0965 to +0.0505 ns on the same host path; no setup round ran after
  the diode round.
- A settings array and a script variable could share a name without any check noticing until
  the stage that holds both ran; run r8's incremental build did not run that stage.
