Outline 2.5 mm and timing closure
=================================

Run r6 rebuilt the flow from synthesis on the new outline (die 2,496 um, core box 1,776 um)
with ``make``, from a copy of the repository in a folder of its own, on 8 threads, and ran
the sign-off groups side by side on its GDS. It changed the floorplan, the wire parasitics
ahead of extraction, the core reset, the BIST clock gate, the pads' hold repair, the ECO
stage, the metal fill, the SRAM edge keep-out and the signal ports.

.. image:: final_r6.png
   :width: 480

Placement is in ``placement_r6.png``.

Outline
-------

The floorplan script now derives every macro position from the core box, the empty corner
and the channel widths. At placement 1.34 mm2 of cells and SRAM stood on the 2.71 mm2 L
(49.3%); the clock and reset trees, repair and the pads' delay cells brought it to 1.415 mm2
(52.2%) at global routing, above the planned 51.5% because repair now uses no size-1 buffer,
the core reset has its own tree and the BIST gate's copies carry delay chains.

Wire parasitics
---------------

The r5 sign-off read setup -1.97 to -2.14 ns after routing where the flow's global-route
estimate read 0.00 ns. A fit of 17,833 routed nets of r5 against their extraction
(``scripts/calibrate_rc.py``) found the platform's Metal5 capacitance 2.4 times low
(0.086 fF/um against 0.181), Metal2 to Metal4 within 7% of the slow extraction, and the
wire resistance 1.5 to 6 times high. With the fitted values and the corner's capacitance
scale the global-route estimate of r5 read -2.24 ns against -2.14 ns extracted (it read
-0.70 ns with the platform's values). Repair also uses no ``sg13g2_buf_1`` any more.

.. list-table::
   :header-rows: 1

   * - Parasitics, r5 routed database, func at the slow corner
     - WNS (ns)
   * - global-route estimate, platform values
     - -0.70
   * - global-route estimate, fitted values
     - -2.24
   * - extraction (sign-off agreed)
     - -2.14

Core reset and the BIST clock
-----------------------------

The core reset leaves its synchronizer through one ``sg13g2_buf_8`` and reaches the three
regions of the L over branches of the same cell every 200 um (``reports/reset_tree.txt``);
repair fans each branch out. The tree stage first takes off the fanout buffers that placement
repair had strung on the net, so that the branches start from the synchronizer.

The single BIST clock gate gave one gated tree across the whole L, whose registers were
clocked 1.0 ns apart (r5: 4.61 ns at one collar against a mean of 3.31). The gate is now
copied once for each memory's collar, each copy among its registers, and each copy is fed
from the branch of its region and brought to the mean of the ungated registers with buffers
ahead of it.

.. list-table::
   :header-rows: 1

   * - Clock tree estimate at the slow corner, after balancing
     - r6 gated registers
     - r6 port registers on ``clk``
   * - mean arrival
     - 3.607 ns
     - 3.666 ns
   * - spread
     - 0.148 ns
     - 0.321 ns

Timing through the stages
-------------------------

The flow now reads the same picture at every stage (func, slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - after repair (placement)
     - placement estimate
     - +0.06
     - +0.35
   * - global routing, after repair
     - global-route estimate
     - +0.18
     - +0.06
   * - detailed routing
     - own extraction
     - +0.154
     - +0.135
   * - ECO setup round (354 nets, 0 antenna nets left)
     - own extraction
     - +0.207
     - +0.090
   * - ECO hold round, func at the fast corner (80 nets)
     - own extraction
     - +5.181 (fast)
     - -0.029 before, +0.045 after

Stage errors met and fixed in this run
--------------------------------------

- ``repair_design`` stopped with EST-0104 ("inconsistent parasitics state") once a placement
  estimate had been set and global routing was incremental; the setup round now estimates
  after it. The first func hold round stopped the same way in ``repair_timing -hold``.
- The shift hold round's legalization failed (DPL-0036) for three delay cells placed at the
  input pads' core pins, beyond the default reach; the ECO now legalizes with the flow's
  wider reach.

Not yet done when this record was written: the shift hold round, the final stage, the GDS and
the sign-off run on it.

Sign-off
--------

The sign-off command ran on the r6 GDS in four groups side by side (``--only`` timing,
layout, logic and DRC, each with its own ``--out``), since a whole run would not have ended
within the session. The timing group ran with ``--record``.

::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   22 of 28 items passed
    FAIL  slack        63 of 64 items passed
            fail pending/*: nothing fails under the pending row lanesboro:slack: remove the row
    PASS  corners      15 of 15 items passed
    PASS  constrained  26 of 26 items passed
    OPEN  clocks       21 of 24 items passed
            fail slew/func/typ_1p20V_25C: 214.88 ps (at most 150), u_core.u_demod_b.u_control.noise_log[1]_reg/CLK; 1 of 6004 pins over
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          30 of 30 items passed
            fail slew/func/slow_1p08V_125C: 42 pins over; worst u_core.u_engine.u_butterfly.u_multiply.data_real[5]_reg/D 2.901 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_engine.u_sine_chirp.u_sram/A_DOUT[0] 65.77 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 (sign-off)
     - r6 (sign-off)
   * - setup WNS, func and bist at slow
     - -3.71 ns
     - +0.209 ns
   * - hold WNS
     - -0.23 ns (shift, fast)
     - +0.045 ns (shift, fast)
   * - removal
     - -0.06 ns (shift, fast)
     - met
   * - clock slew at typical
     - 202 ps on 2 pins
     - 214.9 ps on 1 pin
   * - port skew
     - 1.31 ns against 1.2
     - 0.51 ns, within the allowance
   * - slew / capacitance pins over at slow
     - 35 / 18
     - 42 / 1
   * - utilization over the L (own check)
     - 54.6%
     - 52.21%
   * - cells beyond 150 um of a spare group (own check)
     - 17
     - 0 (farthest 111 um)

The flow's own extraction and sign-off agree within 2 ps on setup (+0.207 against +0.209 ns)
and within 1 ps on the fast corner's hold in func (+0.045 ns both).

The slew misses sit on nets that the router detoured around the lower bank row (the
``o21ai_1`` ``_38561_`` drives 0.2 pF for 263 um of distance). The ECO's ``repair_design``
judges each net with its own estimate rather than the extracted wire, so it resized gates but
did not buffer these nets; a targeted buffer step on the extracted violators is the next fix.
The clock slew miss is one leaf register of band B's demodulator.

The layout, logic and DRC groups and the own checks had not all ended when this record was
committed; what ended is listed in the README's table.

Static IR drop
--------------

Sign-off put the workload's power at 68.68 mW in run r6, in mode ``func`` at ``typ_1p20V_25C``, with the activity of the bench run ``test=workload`` over 859.7 us. The pads take 2.74 mW of it, and their own current is left out of the drop, which spreads 65.90 mW over each core rail.

The specification allows 2% of static drop on each rail at 1.25 times the workload's power. Static drop is proportional to the current, so sign-off holds each rail to 1.6% at the workload's power (``ir_drop_pct``), and the drop at 1.25 times the power below is the measured drop scaled by 1.25.

The sign-off configuration sets no ``[power] sources``, so each rail is fed over its pin shapes, the TopMetal2 openings of the bond pads of the core supply pads: 6 VDD (2 west, 2 south, 1 north, 1 east) and 6 VSS (2 west, 2 south, 1 north, 1 east).

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (r6)
     - At 1.25 times the power
     - Limit at the workload's power
     - Worst place (um)
     - Nearest feed
   * - VDD
     - 0.59% (7.09 mV), pass
     - 0.74%
     - 1.6%
     - ``u_core.u_engine.u_sine_chirp.u_sram_5116`` (598, 1467)
     - ``IO_BOND_u_pad_vdd_west_1``, 510 um away
   * - VSS
     - 0.51% (6.07 mV), pass
     - 0.63%
     - 1.6%
     - ``hold8396`` (1381, 1001)
     - ``IO_BOND_u_pad_vss_south_1``, 1075 um away

The check's other lines and notes in run r6::

    note: the pads' own current is left out
    note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
    note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads

Layout group
------------

::

    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       19 of 19 items passed
    PASS  lvs          24 of 24 items passed

``routing`` now passes its ``top_layer`` item: the 54 signal ports stand on the bond pads'
Metal5, on the same node as their TopMetal2 (``flow/terminals.tcl``).

DRC group
---------

The DRC group ran on the r6 GDS with ``signoff run signoff/lanesboro.toml --only drc -j 4``
(4,740 s; it did not end in the session that built r6 and was run again in the next)::

    FAIL  drc          3 of 4 items passed, 4740 s
            fail pending/*: nothing fails under the pending row lanesboro:drc: remove the row
            note: not counted: 934 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker is left that sign-off counts: the 430 MnFil.b markers of r5 went with the fill
script's 0.42 um spacing between pieces, and the M1.e near the twiddle table's SRAM went with
the Metal1 keep-out around the SRAMs in detailed routing. The only failing item is the stale
pending row, which is removed.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-utilization``
     - fail: 52.21% over the L against 52%; spares 2.18%, every cell within 150 um (111 um)
   * - ``make clock-report``
     - pass: north arm end 2.924 ns mean, 0.125 ns skew; east arm end 2.835 ns, 0.221 ns;
       port registers on ``clk`` 2.911 ns, 0.272 ns (slow, extracted, func)
   * - ``make check-scan``
     - pass: 8 chains, 5,858 scan flops
   * - ``make check-bist``
     - pass: ``bist_done`` after 10,248 cycles from four starts, a stuck cell seen as
       ``bist_fail``, on the final netlist with spares and decap
   * - ``make four-state``, ``make check-fill``, ``make multicycle-self-test``
     - pass
   * - ``make views``, ``make pinout``
     - pass: every view read back; ``doc/pinout.rst`` written from the r6 database

The ``goals`` item read no figure in the logic group because the bench and placement ran
in other groups; it is judged in a whole run only. A whole run with ``--record`` was not
made this session, so ``runs/signoff.csv`` carries r6's timing figures and r5's others.

Antenna ratios
--------------

The kit's antenna rules are given in the SG13G2 Layout Rules (Rev. 0.4), section 7.1
Antenna Rules. Without a protection diode, the metal area connected to a gate, summed from
Metal1 to TopMetal2, may be at most 200 times the gate area (Ant.b), and the via area from
Via1 to TopVia2 at most 20 times (Ant.d). With a protection diode the limits are 20,000 and
500 (Ant.e, Ant.f). Contacts are held to 20 (Ant.c) and GatPoly over field oxide to 200
(Ant.a), and the protection diode is sized at 0.16 um2 (Ant.g).

The router, ``repair_antennas`` and ``check_antennas`` apply the technology LEF's form of
these rules, which ``scripts/antenna_report.tcl`` reads back from the database. Every metal
layer has a cumulative ratio of 200 (``ANTENNACUMAREARATIO``) and every via layer a partial
ratio of 20 (``ANTENNAAREARATIO``). A net that carries diffusion (a diode, or the drain of
its driver) is held to the ``ANTENNACUMDIFFAREARATIO`` table instead, which rises from 200
below 0.16 um2 of diffusion to 3,200 at 0.16 um2. The LEF's via rule is partial where the
is 1.32 (Via4), so the difference does not matter here.

The figures below were made by ``make antenna-report ODB=build/flow/13_final.odb
BEFORE=build/flow/12_detail_route.odb`` on run r6 (``reports/antenna_regions.txt``).
Global routing's repair placed 100 diodes and 74 jumpers on 63 nets; after detailed routing
19 nets (20 pins) still broke the rule. The ECO's antenna rounds added 27 diodes in the setup
round and 3 in the shift hold round, and rerouted the nets, which moved wire off Metal4 and
Metal5 (17 nets with less Metal4, 15 with less Metal5).

.. list-table::
   :header-rows: 1

   * - Region
     - Failing nets, routed
     - Worst share, routed
     - Failing nets, final
     - Worst share, final
   * - inside corner (engine)
     - 4
     - 2.01 (Metal3, ``net2725``)
     - 0
     - 0.98 (Metal3, ``u_core.u_engine.stage2[1]``)
   * - clock trunk and branches
     - 0
     - 0.31 (Metal2)
     - 0
     - 0.31 (Metal2)
   * - north arm
     - 7
     - 1.83 (Metal3, ``net1301``)
     - 0
     - 0.96 (Metal4, ``net722``)
   * - east arm
     - 2
     - 2.13 (Metal3, ``u_core.bist_work_data[60]``)
     - 0
     - 0.86 (Metal3)
   * - rest of the L
     - 6
     - 1.84 (Metal4, ``net1299``)
     - 0
     - 0.95 (Metal4, ``net1074``)

The kit's KLayout antenna deck was not run on the r6 GDS, so Ant.a, Ant.c and the cumulative
via rule are checked only in the LEF's form; several nets end within 5% of the limit.
