Release 1.0: the release run on run r7, and run r8
===================================================

Release 1.0 is commit e9d5e66 with the database, GDS and views that run r7 (``make signoff``
from a clean checkout, ``runs/007_release_run.rst``) built from it. This record holds the
release run on that build and an antenna check of its GDS that sign-off does not make.

Release run
-----------

A new clone of e9d5e66, with the locked limits beside it and ``build/`` linked to r7's build,
ran ``signoff run signoff/lanesboro.toml --release --out build/signoff-release2`` (2,149 s)::

    signoff 1.6d: lanesboro (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  crossings    11 of 11 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   28 of 28 items passed, 175 s
    PASS  slack        63 of 63 items passed, 181 s
    PASS  corners      15 of 15 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  grid         11 of 11 items passed, 189 s
    PASS  clocks       24 of 24 items passed, 319 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  constrained  26 of 26 items passed, 320 s
    PASS  sdc          30 of 30 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  macros       19 of 19 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1129 s
    PASS  routing      6 of 6 items passed, 1365 s
    PASS  rtl          6 of 6 items passed, 1437 s
    PASS  lvs          24 of 24 items passed, 2053 s
    PASS  drc          3 of 3 items passed, 2149 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lanesboro: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes, in short: the antenna check could not judge the inputs of ``sg13g2_IOPadOut16mA``
and ``bondpad_70x70``, whose LEF has no gate area; DRC and LVS treat the SRAMs and the kit's
pad cells as black boxes, and DRC did not count 934 markers inside them where a bond pad meets
its I/O cell; the kit's extra DRC rules were not run, since the design has over 10,000 cells;
equivalence and the RTL comparison held scan_mode and scan_enable at 0; power left glitches
out; IR drop was static, fed at the six VDD and six VSS core pads. Its figures equal r7's
(``runs/signoff.csv``): setup +0.0965 ns, hold +0.0341 ns, power 68.687 mW, die 6,230,016 um2,
cell area 776,290 um2, wire 2,639 mm, 49,540 timed endpoints, 29 exceptions over 1,144
endpoints.

Antenna decks on the GDS
------------------------

Sign-off's antenna check reads the LEF's antenna values, and its DRC leaves antennas aside.
The kit's KLayout antenna deck (``antenna.drc`` of the kit's rule decks) relaxes a gate's
limits once a diode lies anywhere on its net, which lets a gate pass whose net reaches its
driver's drain only through a higher metal. Both the kit's deck and a stricter copy of it, in
which only a diode of over 0.16 um2 (the size of Ant.g in the SG13G2 Layout Rules, section 7.1
Antenna Rules) on the net at that layer protects a gate, ran on r7's ``13_final.gds``: first by
hand (the copy made by ``sed``, three threads each, 48 minutes), then as
``scripts/antenna_deck.py``, which makes the same copy and fails on any marker of either deck.

- The kit's deck: no marker.
- The stricter copy: 42 markers on 10 gates, in pairs on five nets, all inside the two sine
  SRAMs (``u_sine_chirp``, ``u_sine_twiddle``, turned R90), 10 to 45 um from their pin edge,
  beside their address and control pins:

  .. list-table::
     :header-rows: 1

     * - Gates at (um)
       - SRAM
       - Cumulative ratio, Metal1 to the layer marked
       - Layers marked
     * - (577.8, 1303.5), (579.6, 1303.5)
       - ``u_sine_chirp``
       - 208.8 (Metal2 139.9, Metal3 67.7)
       - Metal3 to TopMetal2
     * - (557.5, 1300.0), (559.0, 1300.0)
       - ``u_sine_chirp``
       - 245.1 (Metal4 152.7)
       - Metal4 to TopMetal2
     * - (548.5, 1308.0), (550.5, 1308.0)
       - ``u_sine_chirp``
       - 253.4 (Metal4 170.9)
       - Metal4 to TopMetal2
     * - (544.5, 809.0), (546.5, 809.0)
       - ``u_sine_twiddle``
       - 222.4 (Metal4 124.9)
       - Metal4 to TopMetal2
     * - (548.5, 809.0), (550.5, 809.0)
       - ``u_sine_twiddle``
       - 212.7 (Metal4 109.9)
       - Metal4 to TopMetal2

The ratios on Metal2 include the SRAM's own wiring from its pin to the gate, which its LEF
gives as ``ANTENNAMAXAREACAR`` (15 to 70 on the address and control pins, 4 to 10 on data and
bit-mask pins), over a gate area of 0.20 um2 for every pin. OpenROAD's check of the same nets
(for example ``net241`` to ``A_ADDR[3]`` of ``u_sine_chirp``: 53.0 on Metal4) is lower, since
it divides by the LEF's gate area, and it lifts the limit once the driver joins (Metal4 on that
net). Which of the SRAM's pins each marked gate belongs to was not traced inside the SRAM's
layout; the nearest pins are ``A_ADDR[0]`` to ``A_ADDR[3]``, ``A_BIST_ADDR[0]`` to
``A_BIST_ADDR[3]``, ``A_BIST_EN``, ``A_REN``, ``A_WEN``, ``A_BIST_REN`` and ``A_BIST_WEN``.

Release 1.0 carries these five nets as an open weakness: the kit's deck passes them, the
stricter copy does not.

Run r8: a diode beside each SRAM input
--------------------------------------

Commit 23744df adds the ECO stage ``12_eco_diodes`` (``flow/eco_diodes.tcl``) between the hold
rounds and the last electrical round: an ``sg13g2_antennanp`` beside every SRAM address and
control input (``A_ADDR``, ``A_BIST_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_EN`` and their
BIST twins), 5.5 um outside the macro's edge, on nets that have no diode yet, followed by the
ECO's incremental routing and extraction. It also adds ``make antenna-deck`` to ``make
signoff``. Run r8 built these stages on a copy of r7's build, so every earlier stage is r7's.
Its figures, read from the stage logs and the flow's own extraction:

- 217 diodes placed; two SRAM inputs were left, whose nets already had a diode; 235 nets
  rerouted; the flow's antenna check 0 nets; largest displacement of a legalized cell 37 um.
- Setup at slow by the flow's extraction +0.096 ns before and +0.050 ns after the round (worst
  endpoint ``u_core.u_host.register_address[2]_reg/D``); hold at slow +0.136 ns.
- One new slew miss, ``u_sine_chirp.u_sram/A_BIST_WEN`` at 2.40 ns against the flow's 2.0 ns
  bound, which the last electrical round buffered (pins over the flow's bounds 36 before, 32
  after, all of them pad pins that face the board); then setup +0.051 ns and hold at slow
  +0.140 ns.

.. image:: final_r8.png
   :width: 480

The whole sign-off on r8's GDS was started and was cut off when the machine was shut down,
with routing, IR, RTL, LVS and DRC not finished and the antenna decks not finished; its
results were lost with the build. No figure of r8 is a sign-off figure. Run r9 builds commit
23744df from a clean checkout and is recorded on its own.
