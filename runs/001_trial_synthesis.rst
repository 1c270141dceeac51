Trial synthesis: butterfly count
================================

The full RTL was synthesized twice with the project's synthesis script
(``flow/synth.tcl``, flat, slow_1p08V_125C Liberty, ABC at 8.547 ns), once with
``BUTTERFLIES`` at 1 and once at 2 (a scratch copy of ``lanesboro_core.v`` with the
instance parameter changed). Counts exclude the 76 pads and 9 SRAM macros, and synthesis
inserts no buffers.

.. list-table::
   :header-rows: 1

   * - BUTTERFLIES
     - Cells
     - Distance from 31,000
     - Synthesized area with pads and macros (um2)
   * - 1
     - 37,669
     - 6,669
     - 2,287,655
   * - 2
     - 44,766
     - 13,766
     - 2,380,209

The count with one butterfly is nearer 31,000, so ``BUTTERFLIES`` stays at 1 by the plan's
rule, and the floorplan question does not arise. Both counts lie above the plan's 27,000
and 30,500. The units that grew most against the plan are the host unit (8,315 cells
against 4,200, two 64-byte FIFOs of flip-flops) and the engine (10,412 against 9,000,
the complex multiply taking 4,830). A second butterfly adds about 7,100 cells, against the
3,500 planned.

The 512-point transform takes 2,354 cycles with one butterfly and 1,326 with two, both
measured in the engine's own unit test against the arithmetic model.
