Release run: shared ties and electrical rounds
==============================================

Run r7 is ``make signoff`` from a clean checkout: a new clone of commit 5f3ad1d with an empty
``build/``, on 12 threads. After the two hold rounds the checkout was brought forward to
635dff4, which adds the last electrical round (``12_eco_last``), and ``make signoff`` was
started again; it reran only that stage, the final stage and the GDS, since no other stage's
inputs had changed. Before the sign-off step began the checkout was brought to 6d96f29, which
changes only ``signoff/pending``. The run changed the tie cells, added the electrical rounds
to the ECO stage and kept every other setting of r6.

.. image:: final_r7.png
   :width: 480

Tie cells
---------

Every flip-flop of the kit has a reset pin, so each register without a reset has its
``RESET_B`` on a tie cell. ``repair_tie_fanout`` puts one tie cell beside each input whatever
its ``-max_fanout`` (r6: 2,446 ``sg13g2_tiehi`` for 2,446 inputs, 17,752 um2, 2.2% of the cell
area). The scan-chain stage now merges ties that stand within 30 um of each other, up to the
kit's fanout limit of 8, and moves each kept tie to the centre of its inputs before
legalization: 2,446 became 556 in r7 (``8_scan_chains.log``), about 13,700 um2 less.

Electrical rounds
-----------------

The r6 sign-off found 42 slew pins over at the slow corner on nets that the router had
detoured around the lower bank row, and one SRAM output over its load limit. ``repair_design``
in the ECO judges each net by its own estimate, so it saw none of them. The ECO stage now has an
electrical round on the extraction: every pin over the bound in ``report_check_types
-violators`` (2.0 ns of slew against Liberty's 2.507, Liberty's capacitance limits) gets a
buffer (``sg13g2_buf_4``) on its net, beside the driver where the driver is a macro and
halfway between the driver and its loads' centre otherwise; a register's clock pin over
0.18 ns at the slow corner (at most 133 ps at typical, from the slow-to-typical ratios of
1.35 to 1.77 that r6's sign-off extraction showed) gets an ``sg13g2_buf_8`` beside its net's
driver. The round runs after the setup rounds and again after the hold rounds.

Tried first on r6's ECO database (a trial folder, not a run of its own): 16 nets and 2 clock
pins buffered, 92 pins over the bounds before and 32 after, all 32 on the output pads' board
load (listed under ``[[timing.macro_pin]]``); setup +0.207 to +0.219 ns.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (func, slow corner unless named)
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after repair (placement)
     - placement estimate
     - +0.06
     - +0.35
   * - global routing, after repair
     - global-route estimate
     - 0.00 (no endpoint below 0)
     - +0.10
   * - detailed routing
     - own extraction
     - -0.110
     - +0.091
   * - ECO setup round (500 nets): not kept
     - own extraction
     - -0.147 (its estimate read +0.151)
     - +0.058
   * - ECO electrical round 1 (48 nets, 3 clock pins, 280 nets rerouted)
     - own extraction
     - +0.100
     - +0.130
   * - ECO hold round, func at the fast corner (87 nets)
     - own extraction
     - +5.190 (fast)
     - -0.044 before, +0.034 after
   * - ECO hold round, shift at the fast corner (21 nets)
     - own extraction
     - +14.018 (fast)
     - +0.034
   * - ECO electrical round 2 (1 net, 26 nets rerouted)
     - own extraction
     - +0.097
     - +0.132
   * - sign-off (func and bist at slow; shift at fast for hold)
     - sign-off's extraction
     - +0.0965
     - +0.0341

The setup round was not kept: ``repair_timing`` read +0.151 ns from its estimate, and the
extraction read -0.147 ns. The worst path after routing, ``u_host.u_receive_fifo.read_pointer[0]_reg``
to ``u_host.register_address[1]_reg``, spent 1.90 ns in one ``nand3_1`` (``_54594_``) driving
0.175 pF of detoured wire at 2.37 ns of slew, which the estimate does not see. The electrical
round buffered that net and the other detoured ones, and setup went from -0.110 to +0.100 ns.

The flow's own extraction and sign-off agree within 1 ps on setup (+0.097 against +0.0965 ns)
and on the fast corner's hold (+0.034 ns both).

The second electrical round found one pin over its bound after the hold rounds,
``u_core.u_engine.u_work0.u_sram/A_DOUT[0]`` at 65.9 fF against 64, and buffered it beside
the macro; 32 pins were left, all on the output pads' board load.

Sign-off
--------

``make signoff`` ran the whole sign-off with ``--record`` (``runs/signoff.csv``)::

    SIGNOFF PASS lanesboro: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable in that checkout, which had no limits to compare with beside it;
the release run below, from a checkout that has them, compared the lock. Every other check
passed. Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - r6 (sign-off in groups)
     - r7 (whole sign-off)
   * - setup WNS, func and bist at slow
     - +0.209 ns
     - +0.0965 ns (``u_host.u_receive_fifo.read_pointer[1]_reg`` to ``u_host.register_address[2]_reg``)
   * - hold WNS
     - +0.045 ns (shift, fast)
     - +0.0341 ns (func and shift, fast, ``u_host.u_receive_fifo.memory[10][6]_reg`` to ``memory[8][5]_reg/SCD``)
   * - removal WNS
     - met
     - +0.247 ns (func, fast)
   * - clock slew at typical
     - 214.9 ps on 1 pin
     - 88.4 ps, 0 of 6,004 pins over 150
   * - port skew on ``clk`` (func, slow)
     - 0.484 ns
     - 0.496 ns against 0.5
   * - slew / capacitance pins over at slow
     - 42 / 1
     - 0 / 0
   * - power, workload, typical
     - 68.7 mW
     - 68.69 mW
   * - IR drop, VDD / VSS
     - 0.59% / 0.51%
     - 0.60% / 0.51% (limit 1.6%)
   * - DRC markers counted
     - 0
     - 0 (934 inside the kit's pad cells not counted)
   * - LVS
     - 24 of 24
     - 24 of 24
   * - utilization over the L (own check)
     - 52.21%
     - 51.71% (cells 776,289 + macros 626,785 of 2,713,508 um2)
   * - spares (own check)
     - 2.18%, farthest cell 111 um
     - 2.22%, farthest cell 112.7 um

The port skew on ``clk`` in func and bist, 0.496 ns against 0.5, is the figure closest to its
limit; the register at 3.892 ns is ``u_core.hop_ctl_data_b_reg``.

Own checks
----------

``make signoff`` then ran every own check on the final database, and each passed (the make
ended with status 0):

- ``check-utilization``: 51.71% over the L, 146 spare groups with 1,022 cells (2.22%), every
  cell within 150 um of a group (farthest 112.7 um), decap in all 16,903 row gaps.
- ``clock-report`` (slow, extracted, func)::

    group                        corner registers       min       max      mean      skew
    north arm far end            slow          61     2.807     2.932     2.924     0.125
    east arm far end             slow          94     2.693     2.914     2.835     0.221
    port registers clk           slow          43     2.805     3.077     2.911     0.272

- ``check-scan``: 5,858 scan flops on 8 chains, each pattern shifted through (697 to 738 flops).
- ``check-bist`` on the final netlist with spares and decap (168,113 instances, 1,314 spare,
  97,295 decap)::

    PASS BIST with the kit's SRAM models from random 1, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with the kit's SRAM models from random 2, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with the kit's SRAM models from random 3, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with the kit's SRAM models from all ones, done within 11000 cycles and no fail: bist_done after 10248 cycles; bist_fail 0
    PASS BIST with +sram_fault=u_engine.u_work2 +sram_fault_address=300 +sram_fault_bit=17 +sram_fault_value=1, fail with done
    PASS BIST with +sram_fault=u_engine.u_sine_chirp +sram_fault_address=45 +sram_fault_bit=4 +sram_fault_value=0, fail with done

- ``four-state``, ``check-fill``, ``multicycle-self-test`` (each assertion fails on its broken
  case), ``views`` (every view read back) and ``pinout`` (``doc/pinout.rst`` regenerated
  unchanged; each bad settings case refused).

Weaknesses seen in this run
---------------------------

- The ECO's setup round cannot judge detoured nets; with the electrical round after it, a
  setup round is discarded rather than repaired. Running the electrical round first is the
  next change to the order.
- The flow counts antenna diodes as fanout (15 on one buffer), sign-off does not; the flow's
  fanout report is read with that in mind.
- The hold rounds and the last electrical round are judged at their own corner only; sign-off
  checked every mode at every corner after them.

Release run
-----------

``signoff run signoff/lanesboro.toml --release`` ran on the same build from a checkout of
6d96f29 that has the locked limits beside it::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  record       16 of 21 items passed, 0 s
            fail core_area_um2: 3.1552e+06, recorded as 2.9736e+06 (within 5.95e+04)
            fail die_area_um2: 6.23e+06, recorded as 5.978e+06 (within 1.2e+05)
            fail excepted_endpoints: 1144, recorded as 1160 (within 0.02)
            fail power_mw: 68.687, recorded as 66.088 (within 1.32)
    SIGNOFF FAIL lanesboro (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``record``: that checkout's ``runs/signoff.csv`` still held run r5's
and r6's figures, since the ``--record`` of the ``make signoff`` run wrote r7's into the run's
own checkout. r7's figures are now committed; the release run has to be made again on that
commit before release 1.0 is marked. It was not, for want of time in the session.
