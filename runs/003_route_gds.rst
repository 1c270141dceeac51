Routing and GDS
===============

First pass from the placed database to a GDS: scan stitching by location, the clock tree
with its own trunk, timing repair one mode and corner a session, global routing with
antenna repair and decap in every row gap, detailed routing on Metal1 to Metal5, and the
GDS with seal ring and fill (``make gds``).

.. image:: final_r3.png
   :width: 480

Global routing first overflowed by about 84,000 at the mouth of the north arm: with both
upper working banks in the body, 2,200 nets between the north arm and the body had 271 um
of openings. The second upper bank moved into the east arm under the empty corner, which
opens the north arm to the body between the first bank and the corner. Global routing
then had no overflow. A sort on the wrong key had also given 2.1 m of scan wiring; ordered
along their bands the chains take 127 mm.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first global route)
     - After
   * - global-route overflow
     - about 84,000
     - 0
   * - setup WNS at global route, routed parasitics
     - -2.97 ns
     - 0.00 ns after repair
   * - hold WNS at global route
     - n/a
     - +0.15 ns
   * - antenna diodes at global route
     - 150 inserted
     - 0 violations left at global route
   * - detailed-route markers
     - 3,718 after the first pass
     - 0 after 6 iterations (16 min 39 s, 8 threads)
   * - antenna check after detailed routing
     - n/a
     - 12 nets, 13 pins (``ANT-0002``)
   * - utilization over the L, final database
     - 51.8% at placement
     - 54.3% (1,387,254 of 2,555,855 um2, decap aside)

Tool lines::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 12 net violations.
    [INFO ANT-0001] Found 13 pin violations.
    utilization_pct 54.3

The 12 antenna nets left after detailed routing need another repair round ahead of the
router. Utilization is 2.3 points over the 52% target: the RTL is about 38,700 cells
against the 31,000 planned, and the clock tree and hold repair added the rest. The whole
``signoff run`` on this GDS is recorded in ``004_signoff.rst``.
