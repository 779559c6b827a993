First synthesis and the lane count
==================================

Run: ``make synth`` (``flow/synth.tcl``) at commit 115dc73 with ``LANES`` set to 2, 3 and 4 on the make command line.
The counts are logic cells as the sign-off counts them, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Logic cells
     - Flip-flops
     - Buffers
     - Ties
     - Cell area, um2
   * - 2
     - 64,985
     - 8,580
     - 3,689
     - 345
     - 11,599
   * - 3
     - 74,131
     - 9,379
     - 4,121
     - 345
     - 12,820
   * - 4
     - 83,101
     - 10,171
     - 4,585
     - 345
     - 14,026

One lane costs about 8,600 logic cells, against the plan's estimate of 4,500 to 5,500. The rest of the design is
also larger than planned: unit trial syntheses gave about 14,000 cells for the basis generator (nine 16 x 16
multipliers, each split into registered halves to fit a stage), 9,100 for the two decimators, 6,000 to 7,000 for the
FMA and 4,100 for the solver control. The synthesis script maps for delay at the 1,176 ps period, with buffering and
sizing in ABC. An area-oriented ABC script on the same RTL gave 61,586 cells at 2 lanes, and 57,336 with Booth
multipliers as well, but left -248 ps and -218 ps of unplaced setup slack at SS in the lane accumulators, against
+166 ps for the delay script. The delay script stays.

``LANES`` is set to 2, which is nearest the planned 50,000 cells. The count stays about 30% over the plan at that
setting. No logic was added to reach a size and no function was cut. The 140-pass table at 2 lanes gives a Gram phase
of 71,709 cycles in the workload run, 143,418 lane-cycles against the limit of 150,000.

The hold buffers on the macro inputs, the clock trees and timing repair come on top of these counts, as the design
review's DR-11 expects.
