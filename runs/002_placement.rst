Placement at full size
======================

First run of the flow through detailed placement on the full RTL with one butterfly:
synthesis, scan replacement, floorplan with the pad ring and the nine macros placed by
query, the L-shaped core ring and straps, global placement with repair, spare groups and
detailed placement with setup repair. Timing is at slow_1p08V_125C with 5% derates, the
specification's uncertainty, ideal clocks and placement parasitics.

.. image:: placement_r1.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement
     - 42,842 (4,117 repair buffers, 1,056 spare cells)
   * - cell area after placement
     - 698,266 um2
   * - utilization over the L
     - 51.8% (1,325,051 of 2,555,855 um2)
   * - setup WNS / TNS on ``clk``, func and bist
     - +0.04 ns / 0
   * - hold, ideal clocks
     - -0.56 ns at SRAM ``A_DIN`` pins, left to the clock-tree stage
   * - shift mode
     - -5.02 ns, through the scan-in to scan-out multiplexers of the unstitched chains
   * - spare groups
     - 132 on a 150 um grid, 2.28% of cell area, farthest cell 126 um
   * - trial global route (outside the flow)
     - 14% usage, 9 overflowing tiles

Worst setup endpoints on ``clk`` (from ``place_timing.txt``)::

    u_core.u_engine.u_load_b.slope[0]_reg/D                      7.94    7.90    0.04 (MET)
    u_core.u_engine.u_butterfly.u_multiply.real_sum[23]_reg/D    7.93    7.89    0.04 (MET)
    u_core.capture_address_b[8]_reg/D                            7.91    7.86    0.05 (MET)
    u_core.u_engine.u_scheduler.cycle_count[9]_reg/D             7.91    7.85    0.06 (MET)

The first starts at the band's frame rate in the demodulator and fans out through a wide
decode to the load's chirp slope. The second is the carry-propagate add of the complex
multiply, about 27 levels with the fanout buffers. Both meet with little margin.

The overflow of the trial global route lies in the 40 um gap east of the empty corner and
along the pin edge of the upper working-bank row. Units are placed without fences, so the
hop trackers sit beside ``clock_reset`` rather than under their control pads.

Open after this run: utilization will pass 52% once the clock tree and hold repair add
cells, scan chains are not stitched, and no IR or DRC run has been made on the grid.
