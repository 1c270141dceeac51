First whole sign-off run
========================

``signoff run signoff/lanesboro.toml --out build/signoff-full`` on the database and GDS of
run r3 (``build/flow/13_final.odb`` and ``13_final.gds``), in every mode and corner. The
run was started with about an hour left in the working session, and the lines below are
those that had finished when this record was written. The verdict was SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - bench, coverage, mutants
     - pass (mutants 26 of 30 and 15 of 20 after the bench's closing BIST runs)
   * - slack
     - fail: setup -1.97 ns on ``clk`` (func and bist, 253 endpoints, worst from
       ``u_core.u_host.link_running_reg`` to ``reply_data[29]_reg``), recovery -0.70 ns at the
       BIST collars' resets, shift hold -0.09 ns at three scan inputs
   * - clocks
     - fail: clock slew 357 ps at the BIST collars behind the clock gate (30 of 5,991 pins)
   * - electrical
     - fail: 129 slew and 34 capacitance misses at the slow corner
   * - drc
     - fail: density minima (AFil.g, AFil.g2, GFil.g, M2Fil.h to M5Fil.h; the Activ fill step was
       left out), TM1.b (1) and TV2.b (40) in the grid's top-metal vias
   * - lvs
     - pass (24 of 24 items; SRAMs, pads and bond pads as black boxes)
   * - routing
     - fail top_layer only: 54 pad nets on TopMetal2 at the bond pads; markers, opens, shorts
       and the die outline pass
   * - antenna
     - fail: 12 nets, worst ratio 259 against 200 on Metal4
   * - parasitics
     - fail: 40 nets without parasitics, the nets whose driving cell has the same name
   * - power, ir, gatesim (final), rtl, structure, crossings, equiv
     - error: the final netlist does not read, because 41 cells share a net's name
   * - gatesim (synthesized netlist)
     - fail: ``workload`` and ``chirp_both`` fail from random starts (seed2, all ones)

Tool lines::

    FAIL  slack  fail setup/func/slow_1p08V_125C: -1.9727 ns (at least 0),
          u_core.u_host.link_running_reg/Q to u_core.u_host.reply_data[29]_reg/D;
          253 of 12501 endpoints miss, by 160.2 ns in all
    ERROR power  yosys exited with 1: ... ERROR: Cannot add cell `\clock_branch_body_1'
          because a signal with the same name was already created

Fix that followed: the final stage now renames every cell whose name equals a net's (41
cells, tried on the routed database: none left). The final stage, the GDS and this run
must be made again with it. The setup miss follows the registered host-link reset view
into the reply register's enables and needs a look at the routed path. Every miss stands
in ``signoff/pending`` with its figure.
