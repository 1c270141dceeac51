ECO stage and second whole sign-off
===================================

Run r5 rebuilt the flow from a clean ``build/`` with ``make gds`` (2 h 37 min on 8 threads,
with other runs beside it) and ran ``signoff run signoff/lanesboro.toml --record`` whole on
its GDS (65 minutes, DRC the last to end). The flow now has an ECO stage between detailed routing and the final views, a
changed clock tree, buffered test pins, new grid stubs at the north and south pads and
its own Metal1 to Metal5 fill.

.. image:: final_r5.png
   :width: 480

Placement is in ``placement_r5.png``.

Timing after routing
--------------------

The first whole sign-off (r4) read setup -1.97 ns where the flow's own timing at global
route read 0.00 ns. The flow now extracts the routed database itself (OpenRCX with the
platform's rules, capacitance scaled by 1.12 and 0.88 as sign-off does) and reads the same
-1.97 ns, so the gap was the global-route estimate, not the sign-off setup. The misses sit
on the fanout trees that repair built from ``sg13g2_buf_1`` on the core reset and the BIST
command nets: a size-1 buffer drives 0.2 to 0.3 pF of routed wire at 1.5 to 2 ns a stage.

The ECO stage (``flow/eco.tcl``) takes the routed database, one corner a session, in two
rounds. The setup round at the slow corner repairs antennas, slew, capacitance and fanout
(with a 1.0 ns slew bound), setup and hold; the hold round at the fast corner repairs hold.
Each round takes out decap and fill, places the edits, strips the wires of every net whose
pins changed or moved, routes again and repeats antenna repair while nets fail. With two
corners in one session the forwarded control clocks read 6 ns of false hold misses, which
is why the rounds are split.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, func)
     - Routed, before the ECO
     - Estimated after the setup round
     - Sign-off on the final GDS
   * - setup WNS
     - -2.14 ns
     - -0.26 ns (8 endpoints)
     - -3.71 ns (141 endpoints)
   * - recovery WNS
     - -0.41 ns
     - met
     - see below
   * - hold WNS (slow)
     - -0.34 ns
     - +0.10 ns
     - met
   * - nets touched, antenna nets
     - 14 antenna nets
     - 1,353 nets, 3 antenna rounds
     - 0 antenna nets

The setup round made setup worse, not better. Its new nets have no extracted parasitics
in that session, so repair saw them with pin loads alone and used ``sg13g2_buf_1`` fanout
buffers (``fanout8287``, ``fanout8403``, ``fanout8422``) that now drive 265 to 365 fF of
routed wire. The worst path goes from ``u_core.u_mbist.command_valid_reg`` to
``u_core.bist_buffer_control[39]_reg`` through three of them. The next step is to estimate
the changed nets from their global routes in the ECO session, and to repeat the setup
round on a fresh extraction until it converges.

::

    fail setup/func/slow_1p08V_125C: -3.7139 ns (at least 0), u_core.u_mbist.command_valid_reg/Q
         to u_core.bist_buffer_control[39]_reg/D; 141 of 12507 endpoints miss, by 243.5 ns in all
    fail capacitance/func/slow_1p08V_125C: 18 pins over; worst fanout8425/X 469.3 fF (at most 300)

Clock tree
----------

The tree builder had left leaf buffers up to 990 um from the registers that they drive,
at the memory collars behind the BIST clock gate and on the host clock, and those wires
broke the 150 ps clock slew limit. Every tree buffer now moves to the middle of its loads,
leaves first, and ``repair_clock_nets`` puts repeaters on clock wires over 300 um (223
buffers moved, 44 repeaters). Sign-off's clock slew misses fell from 30 pins at 357 ps to 2
at 202 ps. The own clock report on the final database (extracted, func):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow mean (ns)
     - Slow skew (ns)
     - Fast mean (ns)
     - Fast skew (ns)
   * - north arm far end (56 registers)
     - 2.887
     - 0.299
     - 1.249
     - 0.134
   * - east arm far end (98 registers)
     - 2.798
     - 0.221
     - 1.212
     - 0.094
   * - port registers on clk (43)
     - 2.848
     - 0.395
     - 1.233
     - 0.174

Grid, fill and routing
----------------------

The VSS stubs at the south pads now keep 2 um from every TopMetal1 shape, and a VDD stub
takes no via where the pad already has TopMetal2 over its rail. On the grid's own GDS this
took TV2.b from 154 to 0, TV2.a from 156 to 0 and TM1.b from 4 to 0. The kit's Metal1 to
Metal5 fill put squares on one fixed grid and left the space between routed wires at 17 to
24% per 800 um window. ``flow/fill.py`` now fills those layers itself (squares in open
areas, pieces cut between wires), and the lowest window on Metal2 to Metal5 reached 33.6%
on the routed database of the build before r5. Global routing had no overflow; Metal2 was the
fullest layer at 30% of its resources.

Results by check
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - bench, coverage, mutants, gatesim (both netlists, three random starts and all ones)
     - pass
   * - equiv, rtl, crossings (seven ``[[crossing]]`` entries), parasitics
     - pass
   * - antenna
     - pass (0 nets, 12 in r4)
   * - power, ir
     - pass
   * - lvs
     - pass (24 of 24 items)
   * - routing
     - open on top_layer alone: the 54 signal ports on the bond pads' TopMetal2
   * - slack
     - fail: setup -3.71 ns (func and bist, slow), shift hold -0.23 ns and removal -0.06 ns
       (fast)
   * - clocks
     - fail: clock slew 202 ps on 2 pins at typical, one shift port register 1.31 ns from
       the mean
   * - electrical
     - fail: 35 slew and 18 capacitance misses at the slow corner, most at ECO fanout
       buffers
   * - drc
     - open: 431 markers, the one M1.e near the twiddle table's SRAM and 430 of MnFil.b
       (0.42 um between fill shapes; 306 on Metal2, 103 on Metal3, 19 on Metal4, 2 on Metal5)
       between pieces of the own fill. Density, TM1.b and TV2.b pass. The 934 pad exit-length
       markers where a bond pad meets its I/O cell lie inside the kit's cells and are not
       counted.

The verdict is SIGNOFF FAIL, and ``runs/signoff.csv`` holds the run's figures. Besides the misses above,
the run fails every check whose pending row no longer had a miss under it (antenna,
parasitics, power, ir, gatesim, rtl, structure, crossings, equiv); those rows are removed. The pending list now holds the misses
of this run.

Own checks on the final database: scan shift through all eight chains passes (5,858
flops), memory BIST on the final netlist passes from four starts (``bist_done`` after
10,248 cycles), the four-state reset check passes, and decap fills all 17,637 row gaps.
Utilization over the L is 54.6% against 52%, and 17 cells lie farther than 150 um from a
spare group (the farthest, the hold buffer ``hold7864``, at 221 um).
