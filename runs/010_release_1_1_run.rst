Run r10: release 1.1
====================

Run r10 is ``make gds`` and then ``make signoff`` from a clean checkout with an empty
``build/`` (``/work/devA``, 12 threads), started on commit 53a103c (main at run r9). Its
stages up to detailed routing gave r9's figures (``route_summary.txt``: 0 router markers, 12
antenna nets by the flow's check, as in r9). The ECO stages changed in this run, so the checkout
was brought forward three times, each time before the stages that the new commit changed had
run to their end:

- after detailed routing, to fba5e67 (new ECO order); the old order's first setup round,
  already started, was stopped and its output never written;
- after the ECO's electrical round, to 7447df8 (port clock round after the hold rounds, the
  Metal2 walls of the diode round, ``make sram-pin-ratios``), whose inputs to the electrical
  round are those of fba5e67;
- after the port clock round failed (below), to 908af85, which runs it ahead of the hold
  rounds. The hold rounds of 7447df8's order had run once already; their results were replaced
  when make ran them again on the port clock round's output.

At the end ``make signoff`` recomputed every stage's digest against the last commit and rebuilt
nothing. The record run ran as ``make signoff SIGNOFF_CHECKS=``, and the own checks ran beside
it as make targets (``antenna-deck`` in a run of its own), so that the 33-minute decks did not
follow the 33-minute sign-off; each target ended with status 0. The flow's stages up to
detailed routing took 44 minutes, the ECO about 2.5 hours, two flows sharing the cores for the
first hour of it.

Antenna: the diode joined above the reached layer
-------------------------------------------------

Cause. The stricter copy of the kit's antenna deck marked two gates of one net inside the
twiddle table on r9's GDS, at a cumulative ratio of 200.5 against 200, Metal2 alone giving
199.6. ``scripts/sram_antenna.py`` reads the SRAM's own GDS with the deck's layer derivations
and per-net measure. The two gates are the input inverter of ``A_BIST_ADDR[6]`` (master
coordinates x 192.00, y 39.17 and 40.98, which land at y 789.2 um on the chip, as the markers
do; ``A_ADDR[6]``'s inverter lands at 787.7). That pin's own Metal2 gives 54.40 of the ratio,
so r9's route must have joined about 29.3 um2 of Metal2 to the pin at Metal2, against a budget
of 29.24 um2 (146 um of 0.2 um wire), while the diode that the round placed beside the pin
joined the net only above Metal2. Nothing kept the router from running Metal2 on from a pin:
Metal2 is the preferred direction along the pin edge of the two turned sine tables and across
it for the other seven SRAMs.

The SRAM's figures by pin (both masters, ``make sram-pin-ratios`` writes them to
``build/checks/sram_pins/``): the LEF's ANTENNAGATEAREA matches the GDS on every pin, and its
ANTENNAPARTIALMETALAREA leaves out the 0.26 um pin square (0.0676 um2, 0.34 of the ratio).

.. list-table::
   :header-rows: 1

   * - Pins (address and control)
     - Ratio of the SRAM's own metal
     - Metal2 past the pin before 200
   * - ``A_ADDR[0..7]``, ``A_BIST_ADDR[0..7]`` joined at Metal2
     - 40.0 to 70.6
     - 26.0 to 32.1 um2 (130 to 161 um)
   * - ``A_ADDR[2,3,8]``, ``A_BIST_ADDR[2,3,8]`` (gates joined at Metal3)
     - 7.8 to 20.9 at Metal3
     - not counted at Metal2; 35.9 to 38.6 um2 of Metal3
   * - ``A_MEN``, ``A_WEN``, ``A_REN`` and the BIST copies
     - 15.6 to 22.0
     - 35.7 to 37.0 um2 (179 to 185 um)
   * - ``A_BIST_EN``
     - 17.8 at Metal3 (27.2 um2 of gates)
     - 270 um2

Fix. The diode round (``flow/eco_diodes.tcl``) now keeps Metal2 out of the halo in front of
each SRAM's control pins, from 2.0 um past the edge to the rows, and closes the 2 um strip
along the edge at both ends of the pin group, so that a route leaves these pins upward and no
Metal2 runs along the edge away from them. A first trial with the keep-out from 1.0 um, routed on
r10's global routes with the control nets alone and without the SRAMs' Metal1 keep-out, still
had 119 spacing markers at the pins after 20 iterations (pins at 0.51 um pitch need their vias
staggered); from 2.0 um, with the Metal1 keep-out, the same trial routed clean. OpenROAD's ``-via_access_layer Metal2`` was tried
first and changed no route. Each pin also takes a diode of its own, also where its net carries
one elsewhere, since such a diode protects the pin only from the layer at which it joins (r9
left ``A_WEN`` of two SRAMs so). ``make sram-pin-ratios`` computes every control input's
cumulative ratio by layer from the database's routes and the SRAM's own figures and fails on a
pin over 200.

``make sram-pin-ratios`` on the diode round's result of both versions, from the same input
(r10's setup-round database; the old round was run again from commit 53a103c in a scratch
folder), and on r10's final database. Each figure is the worst cumulative ratio by layer over
the 219 SRAM address and control inputs, with the SRAM's own metal counted:

.. list-table::
   :header-rows: 1

   * - Database
     - Metal2
     - Metal3
     - Metal4 and Metal5
     - Diodes joined first at Metal2 / 3 / 4 / 5 / not found
   * - old diode round (r9's code)
     - 89.6
     - 93.1
     - 369.3 (``u_cond_a.u_capture`` ``A_WEN``, the pin that round skipped)
     - 55 / 92 / 57 / 14 / 1
   * - new diode round (r10)
     - 84.2
     - 113.2
     - 113.2
     - 12 / 40 / 147 / 19 / 1
   * - r10 final
     - 84.2
     - 113.2
     - 113.2 (``u_cond_b.u_capture`` ``A_REN``)
     - 12 / 39 / 148 / 19 / 1

On the old round's result the skipped ``A_WEN`` of the band A capture memory carried 65.8 um2
of Metal4 on the pin's side of the net's only diode, which joined at Metal5, so the per-layer
reading put it at 369.3; the new round gave that pin its own diode (17.5). The old round's
result did not repeat r9's marker on ``A_BIST_ADDR[6]`` of the twiddle table (58.3 there), since
its input routes differ from r9's; r9's database itself was lost with the earlier machine and
could not be read. With the keep-outs the diodes join mostly at Metal4, and the Metal2 past a pin that no diode
joins at Metal2 is 5.7 um2 at worst (``A_ADDR[6]`` of the band B capture memory, along the strip
inside its pin group), a fifth of the smallest budget.

Setup: the ECO's rounds in a new order
--------------------------------------

In r7 and r9 the setup round ran first and was discarded (a copy of r10's build run in the old order repeated it:
-0.110 to -0.147 ns, its estimate +0.151). The worst path
after detailed routing ran from ``u_host.u_receive_fifo.read_pointer[0]_reg``
through the fanout buffers of the FIFO's read select into its read multiplexer, where
``_54594_`` (``sg13g2_nand3_1``) drove 0.175 pF at 2.37 ns of slew (1.90 ns of delay) to
``u_host.register_address[1]_reg``. That net has one load 174 um away (Manhattan), but its
routed wire is about 1 mm: the driver stands west of the turned sine tables and the load east
of them, and the tables block Metal1 to Metal4, so the router detours. The next path has the
same shape (``_60240_``, an ``o21ai_1`` driving 0.180 pF to a load 260 um away). The host's
logic is placed on both sides of the sine tables. Placement was not changed in this run; the
ECO buffers and sizes those nets on the extraction, which sees the detours.

The ECO's rounds now run as follows, each on a fresh extraction of the one before: the
electrical round, setup rounds toward ``eco(setup_target)`` (0.2 ns) with a repair margin of
0.3 ns, the diode round, one setup round on the diode round's result, the port clock round,
hold at the fast corner in func and in shift, and the electrical round again. A setup round no
longer runs ``repair_design``, so every net that it does not change keeps its extracted
parasitics, and it is not kept if it leaves setup worse.

.. list-table::
   :header-rows: 1

   * - Stage (the flow's extraction; func at slow unless named)
     - Nets touched
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after detailed routing (as r9)
     -
     - -0.110
     - +0.091 (slow)
   * - electrical round: 48 buffers and 3 clock buffers (one on the collar register that
       sign-off's slew check had marked); pins over the bounds 187 before, 33 after (the output
       pads' board load and one pin at the flow's own 2.0 ns bound, inside Liberty's 2.51)
     - 280
     - +0.100
     - +0.130 (slow)
   * - setup round 1 (its estimate +0.304); target met, no second round
     - 13
     - +0.312
     - +0.130 (slow)
   * - diode round: 219 diodes, the Metal2 keep-outs
     - 236
     - +0.289
     - +0.108 (slow)
   * - setup round after the diode round
     - 2
     - +0.315
     - +0.108 (slow)
   * - port clock round: four registers moved, port skew 0.547 to 0.154 ns
     - 5
     - +0.315
     - +0.081 (slow)
   * - hold round, func at fast
     - 73
     -
     - -0.059 before, +0.032 after (fast)
   * - hold round, shift at fast
     - 21
     -
     - +0.032 (fast)
   * - electrical round 2: pins over the bounds 37 before, 33 after
     - 48
     - +0.321
     - +0.129 (slow)

Port skew: the control-port registers
-------------------------------------

Sign-off's ``clocks`` check, run on r10's database after detailed routing (a trial of
``signoff run --only clocks``), failed its port skew: ``u_core.hop_ctl_data_b_reg/CLK at
3.92, mean 3.399; 2 of 36 port registers over`` (0.521 ns against 0.5 at the slow corner;
0.343 at typical and 0.244 at fast), and the clock slew of one memory collar register at
typical (152.1 ps, which the electrical round's clock buffers then cleared). The flow's own
reading of the same database found four registers 0.57 ns past the mean of the 40 registers
that the func mode's data ports reach: ``core_band_a_ctl_clk_reg``, ``core_band_b_ctl_clk_reg``,
``u_core.hop_ctl_data_b_reg`` and ``u_core.hop_ctl_load_b_reg``. They stand together in the
body's southwest, on the eighth level of the body tap's tree, while the sample-port registers
hang on the arms' branches. The clock tree script balances whole taps by the placement
estimate, which put these four 0.19 ns past the mean (``clock_tree.txt`` of r10: port
registers 3.510 to 3.987 ns); routing moved them to 0.5 ns.

Fix. Because the distance appears only once the clock nets are routed, it is corrected on the
extraction, in an ECO round of its own (``flow/eco_port_clock.tcl``) rather than in the clock
tree script, whose estimate cannot see it. Each port register more than 0.2 ns past the mean
takes the net of its own clock path that puts it nearest the mean, and the stage fails if the
extraction then leaves one beyond 0.5 ns. Run first after the hold rounds, the round moved the
four registers onto ``net7668`` but left hold at -0.032 ns at the slow corner (they launch
earlier), so it was not kept and the stage failed; it now runs ahead of the hold rounds with a
hold repair of its own.

.. list-table::
   :header-rows: 1

   * - Port skew on ``clk``, slow corner
     - func and bist
     - shift (limit 1.2 ns)
   * - sign-off after detailed routing (trial)
     - 0.521 ns, ``hop_ctl_data_b_reg`` at 3.92, mean 3.399 (fails)
     - not read
   * - flow's extraction, before and after the port clock round
     - 0.547 to 0.154 ns
     - not judged
   * - sign-off on the final database
     - 0.212 ns, ``u_cond_b.sample_word[10]_reg`` at 3.188, mean 3.399
     - 0.540 ns

At typical and fast sign-off read 0.134 and 0.090 ns in func. The margin to the 0.5 ns bound is
now 0.29 ns at slow; the limit is the band B sample-port registers at the east arm's end, which
the tree clocks 0.21 ns before the mean. No register was moved later.

Timing models: the forwarded host clock
---------------------------------------

Cause. The func constraints put a generated clock on the ``host_tx_clk`` port, which the model
session already deleted, so that clock was not the cause. OpenSTA's ``write_timing_model``
states a clock that reaches an output through buffers and a pad as a ``rising_edge`` and a
``falling_edge`` arc, each with both output transitions, and only rise from rise and fall from
fall are paths; the other two values are no delay of the netlist. The model at slow held::

    timing_type : falling_edge;
    cell_rise(template_1) { values("-19.77837,-19.33512,-18.62059,-18.28113,-17.77801,-17.27753");

while the netlist's clock arrivals at that port were 4.282 ns (rise) and 24.764 ns (fall, half
a period later). At the next level the generated clock took that arc: ``host_tx_data[0]``
setup read -6.03 ns from the model against +15.82 ns from the netlist, on r10's database after
detailed routing.

Fix. The model session writes a second model with the ``host_rx_clk`` clock deleted, in which
the forwarded path is a positive combinational arc, and puts that arc in place of the two edge
arcs, naming the arc that it replaced. ``make views`` then compares every arc of each model at
the host, sample and control ports with OpenSTA on the final netlist, its SPEF and the same
func constraints at that corner, within 1 ps (``MODEL_TOLERANCE_NS``: both sides are OpenSTA on
the same parasitics and the model rounds to 0.00001 ns), and fails on an arc outside it, a
missing arc or a line it cannot read. ``tests/cases/views/host_tx_valid_late.tcl`` moves one
arc by 0.5 ns in a copy of the slow model and must fail the comparison. On r10's database after
detailed routing all 162 arcs agreed at slow, typical and fast, the writer's own model failed on
the four ``host_tx_clk`` edge arcs, and the broken copy failed on its one arc.

On r10's final database ``make views`` gave, at each corner, ``162 arcs at the host, sample
and control ports within 0.001 ns of the netlist`` (largest difference 0.00001 ns), named the
replaced arc (``host_rx_clk to host_tx_clk: write_timing_model states falling_edge and
rising_edge arcs, replaced by the combinational arc written without the clock on
host_rx_clk``), and the broken copy failed as it must (``FAIL model arc: host_tx_valid
host_rx_clk rising_edge cell_rise is 8.2369 ns, the netlist 7.7369 ns``). The models carry no
OCV derate, so their setup and hold arcs at the inputs read 0.22 to 0.50 ns optimistic against
the derated netlist (measured after detailed routing); the README says so.

Sign-off
--------

``signoff run --record`` on r10's database (the make target ``signoff``)::

    SIGNOFF PASS lanesboro: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r10
   * - setup WNS, func and bist at slow
     - +0.0505 ns
     - +0.3208 ns (``u_demod_a.u_schedule.frame_rate[2]_reg`` to ``u_engine.load_angle_a[4]_reg``)
   * - hold WNS
     - +0.0327 ns
     - +0.0325 ns (func and shift, fast, ``u_receive_fifo.memory[10][6]_reg`` to ``memory[8][5]_reg/SCD``)
   * - removal and recovery
     - +0.247 ns, met
     - +0.248 ns, met
   * - clock slew at typical
     - 88.6 ps
     - 90.9 ps, 0 of 6,004 pins over 150
   * - port skew on ``clk``, func and bist
     - 0.496 ns
     - 0.212 ns (limit 0.5)
   * - power, workload, typical
     - 68.69 mW
     - 68.69 mW
   * - IR drop, VDD / VSS
     - 0.60% / 0.51%
     - 0.60% / 0.51% (limit 1.6%)
   * - DRC, LVS, routing, antenna (LEF values)
     - clean, 24 of 24, 6 of 6, 0 nets
     - clean, 24 of 24, 6 of 6, 0 nets
   * - cell area, wire
     - 777,525 um2, 2,647 mm
     - 777,572 um2, 2,646 mm

Own checks, each passing: ``check-utilization`` (51.75% over the L, 146 spare groups, spares
2.21%, farthest cell 112.7 um), ``clock-report`` (port registers of ``clk`` at most 0.268 ns
from their mean at slow by the flow's own selection of 43), ``check-scan``, ``check-bist`` on
the final netlist from four starts and with stuck cells, ``four-state``, ``check-fill``,
``multicycle-self-test``, ``views`` (above), ``pinout`` (``doc/pinout.rst`` unchanged),
``sram-pin-ratios`` (113.2 at worst) and ``antenna-deck``::

    kit deck: 0 markers
    strict deck: 0 markers
    PASS antenna decks on build/flow/13_final.gds

Release run
-----------

``signoff run signoff/lanesboro.toml --release`` on commit a65beca, which records these figures,
with r10's build, from the same checkout beside the locked limits (about 19 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lanesboro: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is commit a65beca. The commits after it change only records and documents.

What was not checked
--------------------

- r9's database was lost with the earlier machine, so r9's marked net was not read from it; the
  cause rests on the deck's figures and the SRAM's own, and the old diode round was repeated
  on r10's database instead, where it put another pin over 200.
- ``make sram-pin-ratios`` was not compared with the stricter deck on a GDS that the deck marks.
- The port clock round judges the slow corner by the flow's extraction; sign-off judged every
  mode and corner after it.
- The hold rounds and the last electrical round judge only their own corner.
- The models' comparison covers delay and constraint arcs, not transition tables, and the
  output arcs' hold (minimum) delays are not compared.
- The placement of the host's logic around the sine tables was not changed.
