Run r13: receiver mends in a new layout
=======================================

Run r13 is ``make gds`` and then ``make signoff`` on main, in the integration checkout's own
``build/`` on 12 threads, from commit 386b29e (the spare grid at 170 um) through the ECO's hold
rounds, and then from a3f284e (the ECO spare round) and 0425548 (the ECO pad round) for the
stages that those commits add. Every stage ran again, since synthesis changed. For much of its
time it shared the cores with run r12, which ran at the lowest priority. The other commits
after 386b29e change the reset path check, the crossing entries and documents, none of them an
input of a flow stage.

Receiver defects and the core-reset path
----------------------------------------

Each defect below was reported with its input and cause. Each mend comes with a testbench
case that fails on the earlier RTL and passes after it, and the specification, reference model
and RTL changed together where a rule changed.

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Test, on the earlier RTL
   * - An FSK band lost its packets beside an SF9 search: transforms ran in completion order,
       so band B's 512-point acquisition window went ahead of each tracking window of band A,
       whose queue of four overflowed
     - a band's tracking window is transformed ahead of the other band's acquisition window
       (``engine_scheduler.v``); the specification's Scheduler rules and "Engine load" give the
       tracking band's wait (about 2,912 cycles at SF9)
     - ``fsk16_search`` and ``fsk32_search`` (in the ``fsk_sf9`` run): ``window queue overflow``
       at chip 1,811 (FSK16)
   * - A band synchronised without a preamble: three acquisition windows inside one payload
       symbol agreed, and symbol 8 was accepted on its bin alone
     - a detection needs candidates that agree over window ends at least 2N chips apart; the
       hunt accepts the sync word only once the decimation phase is chosen; in tracking, symbol
       8 needs at least four of the frame's eight preamble symbols at 0, 1 or N - 1
     - ``mid_frame`` (run set at chip 1,790 of a payload): synchronised on payload, loaded
       ``0d863a``, lost the next frame; ``no_preamble``: ``band 0 committed 2 words, at most 1
       expected`` (both in the ``review`` run)
   * - Symbol timing did not follow a transmitter's chip clock a few ppm off
     - the peak search also keeps the largest magnitude outside the peak's pair and reports a
       lean when it is in a neighbouring bin at 7/16 of the peak or more; two leans in a row to
       one side step the timing half a chip at the next hand-over (``demod_timing.v``); after
       the first sync a preamble bin within 15 of 0 corrects whole chips. The specification
       states a tolerance of 50 ppm (``make timing-sweep`` on the model: rates 0 to 4, F = 18
       and 255, every packet received at +-50 ppm)
     - ``drift`` (in the ``frames`` run, SF7 at +100 and -100 ppm): ``band 0 packet of 3 bytes,
       expected 7``
   * - A tracking window command handed over before the return to acquisition was posted
       later and missed its deadline
     - the conditioning unit drops a held command while ``acquire`` is high and posts none then
       (``cond_window.v``)
     - ``foreign_frame`` (in the ``chirp_both`` run): ``deadline reached zero with the window
       ending at chip 5719 unloaded``
   * - With two butterflies a load met the second butterfly on the chirp table
     - loads wait while a fused item can still read the chirp table (``engine.v``); the chip has
       one butterfly, so its netlist is unchanged by this
     - ``make engine-butterflies`` (one and two butterflies side by side, 100 windows a band,
       seeds 1 to 4): ``load and second butterfly met on the chirp table`` on every seed
   * - The core reset reached host registers through two clear-to-output arcs, which the
       timer leaves out
     - the host domain's view of the core reset is a synchronizer that only ``rst_n`` clears
       and that samples the core reset as data, and ``core_ready`` falls with the request
       register itself (``host.v``, ``clock_reset.v``)
     - ``make reset-paths`` (OpenSTA with clear arcs on): 103 host data pins reached through a
       clear on the placed database of the earlier RTL, 14 of them first stages of FIFO pointer
       synchronizers, which the check allows. A zero-delay RTL simulation cannot show this path,
       so the bench has no case for it

Utilization
-----------

The mends add about 650 cells at synthesis (38,642 against 37,583 for release 1.2's RTL on
this machine), most of them the peak search's second magnitude and bin and the two timing
loops. A trial placement of the mended RTL before the preamble rule read 49.6% over the L,
against 49.3% for release 1.2's RTL, and release 1.1's final database (r10) reached 51.75% from
about the same start. So the spare groups moved from a 150 um to a 170 um grid: 105 groups,
1.76% of the placed cell area (at least 1.5% is asked), farthest cell 123.8 um from a group
(at most 150).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 38,642 cells
   * - detailed placement
     - 1,344,692 um2 of cells and macros, 49.6% of the L
   * - timing repair (``repair_1-func-slow``)
     - setup +0.10 ns, hold +0.06 ns on the placement estimate (release 1.2's RTL: +0.01)
   * - global routing
     - no overflow (Metal2 29.3% used), setup -0.62 ns on the route estimate
   * - detailed routing
     - 0 router markers, 12 antenna nets by the flow's check ahead of the ECO's diode repair
   * - extraction ahead of the ECO
     - setup -0.771 ns, all on the receive FIFO's read multiplexer (``read_pointer[1]`` to
       ``table_address[3]``, a NAND3 driving 0.157 pF of detoured wire), hold +0.10 ns

Checks on the routed database
-----------------------------

Before the ECO, ``signoff run --only`` on a copy of the configuration whose final database is
the detailed-routing one gave ``equiv`` 6 of 6, ``structure``, ``size``, ``rtl``, ``sdc``,
``constrained``, ``exceptions`` and ``macros`` passed. ``crossings`` failed first, 8 of 12:
the core reset request register is now named ``u_core.core_hold_reg`` in the flat netlist,
since ``clock_reset`` drives it out as a port; with the entries renamed it passed 12 of 12.

ECO rounds
----------

Each round is judged on a fresh extraction (``eco_*_round.txt``).

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
   * - electrical (func, slow)
     - setup -0.771 ns, hold +0.097 ns, 216 pins over the bounds
     - setup +0.038 ns, hold +0.116 ns, 131 pins over (pad pins counted); 191 nets touched
   * - setup 1 (func, slow)
     - setup +0.038 ns
     - setup +0.316 ns, 6 nets touched; no further round needed
   * - diodes and the setup round after them
     - setup +0.326 ns, hold +0.170 ns
     - unchanged, 0 nets touched by the setup round
   * - port clock
     - 40 port registers, largest distance from their mean 0.545 ns
     - 0.171 ns (limit 0.5); setup +0.326 ns, hold +0.067 ns
   * - hold, func at the fast corner
     - hold -0.024 ns
     - hold +0.051 ns, 31 nets touched
   * - hold, shift at the fast corner
     - hold +0.051 ns
     - hold +0.051 ns, 34 nets touched (the pads' delay cells)
   * - electrical, second (func, slow)
     - setup +0.326 ns, hold +0.172 ns, 54 pins over the bounds
     - setup +0.331 ns, hold +0.190 ns, 111 pins over (pad pins counted: most of them the diodes
       on ``core_scan_mode``, below); 25 nets touched
   * - spares (func, slow)
     - 36 cells farther than 150 um from a group
     - four groups added, farthest cell 128.5 um; 27 nets touched, setup +0.331 ns, hold
       +0.190 ns
   * - pads (func, slow)
     - ``u_pad_scan_mode/p2c`` 2.017 ns (limit 1.2)
     - one buffer, ``eco_pad_1`` at (885.0, 364.1); 2 nets touched, setup +0.331 ns, hold
       +0.171 ns, no input pad over its limits

After the func hold round the own utilization script read 51.90% over the L (781,497 um2 of
cells and 626,785 of SRAM), spares 1.58% of the cell area, and 36 cells farther than 150 um
from a spare group, the farthest 253.3 um (``wire7705`` at 2124.0, 1421.3, above band B's
capture memory, under the empty corner). The spare stage samples one row segment at each
height, so the rows east of that memory, at heights already sampled further west, were never
covered. The 150 um grid of the earlier runs left no such gap by chance. The ECO's new spare
round (``flow/eco_spares.tcl``, stage ``12_eco_spares``) adds a group at the farthest cell
until every cell is within 130 um of one. On the func hold round's database, as a trial
outside the flow, it added four groups (at 2130.0, 1423.2; 1909.2, 1423.2; 1441.7, 2133.8;
2133.4, 1192.6) and left the farthest cell at 128.5 um. The spare stage itself is unchanged,
so that the stages before the ECO keep their results; its sampling should take every row
segment in the next layout that reruns it.

The shift hold round stopped at its end with a Tcl error (``eco.tcl, 360 invalid command name
"}"``): the session read ``flow/eco.tcl`` while the working tree held a draft of the spare
round in that file, which was moved to a file of its own before the round was started again.
That second start was stopped by the end of a session during the round's antenna repair, and
``make gds`` was started a third time from the func hold round's database; the shift hold round
then ran to its end.

The pad round
-------------

Before the final stage, ``signoff run --only`` on a copy of the configuration whose final
database was the last electrical round's (``12_eco_last``) gave ``clocks`` 24 of 24 and
``slack`` 63 of 63 (setup +0.33144 ns, hold +0.051584 ns), and failed ``electrical``::

    FAIL  electrical   25 of 28 items passed, 253 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_mode/p2c 2.017 ns (at most 1.2)

(the same pin in shift and bist). Cause: ``core_scan_mode`` runs from the south pad to the
eight copies of the memory collars' clock gate across the die, about 4 mm of wire (0.614 pF in
the extraction), and global routing's antenna repair put 84 of its 183 diodes on that net (0.11
pF of pins in all). The input pad's core-side output has a 1.2 ns limit at the slow corner,
lower than the electrical round's bound, and the electrical round leaves every pad net alone
because the board-facing pins of the output pads are judged by their tables' range. The ECO's
pad round (``flow/eco_pads.tcl``, stage ``12_eco_pads``) puts a buffer (``sg13g2_buf_16``)
inside the core beside each input pad whose ``p2c`` pin is over its slew or capacitance limit
on the extraction, routes it as every round does, and fails unless no such pin is left on its
own extraction. On the unbuffered database the round's selection lists ``u_pad_scan_mode/p2c``
alone (``reports/eco_pads.txt``).

Stage dates after ``make -n``
-----------------------------

``make -n eco`` and ``make -n gds``, run to read the new stage's commands, executed the setup
stage's recipe, since it calls ``$(MAKE)`` and make runs such lines even with ``-n``. The setup
round ran again from the unchanged electrical database on 12 threads and gave the same round
report (6 nets touched, +0.038 to +0.316 ns) and a database of the same size, but its SPEF was
extracted again and carried a new ``*DATE`` line, so the diode stage's digest changed and the
next ``make gds`` started the diode round again. That was stopped four minutes in, once its
diode list matched the kept diode database (219 diodes, same names and nets). The diode stage's
database and SPEF then got file dates after its digest, set outside make, so that the stages after it
kept their results. A clean rebuild runs every stage. Extracted SPEF files now get a fixed
``*DATE`` line (``Makefile``), so that a second extraction of an unchanged database no longer
changes a digest.


Sign-off of r13
---------------

``make signoff`` ran on r13's filled GDS, built before the spare round's supply fix (b4f59f6).
It was not run to its end: the session stopped while ``drc`` and the own checks were running,
and the machine that held r13's ``build/`` was then replaced, so r13's databases are gone and
the next layout (r14) is built from synthesis. What the run printed before it stopped:

- passed: lock, design, size, structure, antenna, placement, bench, equiv (6 of 6), crossings
  (12 of 12), parasitics, electrical (28 of 28), slack (63 of 63), corners, coverage,
  constrained, clocks (24 of 24), exceptions, sdc, power, macros, mutants, lvs (24 of 24),
  routing (6 of 6), rtl (6 of 6);
- failed ``grid``: 64 supply pins of the spare groups that the spare round added
  (``spare_105`` to ``spare_108``) were on no net; ``ir`` could not be counted for the same
  reason. The spare round's supply fix (b4f59f6) mends this and checks it;
- failed ``gatesim``, 22 of 24: on the final netlist with random initial state, the ``review``
  test on seed 1 missed band B's packet and its third commit in the "table rewrite" restart
  (``expected results missing``, cycle 945,253), and the ``lqe`` test with a stuck cell in the
  working memory read link-quality packet ``010403000d`` where ``0003030400`` was expected.
  Rerun outside sign-off with Verilator's random initial state, the ``review`` test failed on
  seeds 1 and 10 and passed on seeds 2 to 9 and 11; the RTL passed on 12 seeds of 12 and the
  synthesis netlist on every seed tried. The cause was not found in r13;
- ``drc`` had not ended.

Own checks that ended before the stop and passed: review-band-hold, reset-paths, utilization
(51.93% of the L, 109 spare groups, spares 1.64% of the cell area, farthest cell 128.5 um,
46,925 cells), clock report, scan (chains of 747, 746, 746, 747, 747, 746, 746 and 697 cells),
BIST, four-state and fill. Not run: antenna-deck, sram-pin-ratios, multicycle-self-test,
band-hold-mutants, engine-butterflies, views and pinout.

With random initial state the RTL's assertions ``working bank read and written in one cycle``
(``engine.v``) and the capture phase check (``cond.v``) fire at 4 ns, before reset is
released: they are not gated by reset, so a bench run with random initial state stops on them
unless they are off. This is a weakness of the assertions, not of the design, and is left as it is.
