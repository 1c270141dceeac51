Run r12: release 1.2 from a clean checkout
==========================================

Run r12 is ``make signoff`` on a new clone of commit 0579a16 with an empty ``build/``, on 12
threads, on a machine that held no build of the project. The target first synthesizes the
changed RTL, which the sign-off compares with the patched netlist, and then runs ``make base``,
which rebuilds release 1.1 from commit a65beca's own files before the patch stages. It repeats
run r11 of the previous machine, whose record was not kept and whose sign-off could not read the
synthesis.

.. list-table::
   :header-rows: 1

   * - Stage of release 1.1's flow
     - Figure
   * - synthesis of a65beca
     - 37,718 cells
   * - detailed placement
     - 49.3% of the L
   * - detailed routing
     - 0 router markers, 12 antenna nets by the flow's check
   * - extraction ahead of the ECO
     - setup -0.11 ns, hold +0.09 ns
   * - ECO electrical round
     - written

The run was stopped in the ECO's first setup round, three hours in, so that run r13 (the
receiver mends in a new layout) had the cores. Its build is kept outside the repository, and
the run can go on from that round. Nothing of release 1.2's patch, GDS or sign-off ran, so
release 1.2 is not signed off.
