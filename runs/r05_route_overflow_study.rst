=====================================
Run 05: global-route overflow study
=====================================

Global routing of the signed-off ``base`` layout (run 04) ends 399 tracks over the derated capacity. A series of runs to the first global route after the clock tree, each on three placement seeds with 8 threads, looked for the cause and a fix. None reached zero, so nothing was changed in the flow, and the open item stays in ``signoff/pending``.

Cause
=====

The west mouth of the south channel (x 745 to 800 um) is full of wires that pass through it, not of cells. About 280 to 320 nets cross it against about 320 horizontal tracks over the channel's height:

- strip data of layers 5 and 7 on its way to the east column, about 60 to 90 nets,
- the write path of layers 4 and 6, from the strip port registers to the SRAM's write registers, about 80 nets, and their read data to the logic in the west region, about 64,
- 40 to 80 nets between the channel and the south region (band map data, fetch registers, written-bit banks, centroid unit 0), which take the mouth because the 20 um column gap is full with the buses from the south to the north channels (about 50 to 70 nets against about 57 vertical tracks).

Most of the overflow sits at the power strap columns, where the via stacks from the straps to the rails leave 24 or 25 horizontal tracks instead of 27 to 29. The placement seed moves the figure more than any setting did: the unchanged flow gave 399, 1,717 and 665 tracks on seeds 1, 2 and 3.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks), seeds 1 / 2 / 3
   * - base
     - none
     - 399 / 1,717 / 665
   * - e1
     - density cap at the mouths from 30% to 15%
     - 652 / - / -
   * - e2
     - strip pins of layers 4 to 7 spread over y 700 to 1,150 um
     - 497 / - / -
   * - e3
     - routability-driven global placement
     - 446 / - / -
   * - e5
     - pins of layers 4 and 6 beside the channel, 5 and 7 apart, port registers of 5 and 7 at the east mouth
     - 388 / 628 / 518
   * - r1
     - port and bypass registers of layers 4 and 6 in a placement region in the west (x 400 to 700, y 800 to 1,070 um)
     - 108 / - / -
   * - r2
     - r1, and the port registers of layers 5 and 7 in a region beside their pins (x 100 to 400 um)
     - 25 / 394 / 202
   * - r4
     - r2, and a density cap of 10% at the mouths
     - 56 / 739 / 1,271
   * - r5
     - r2, and all other logic of layers 5 and 7 east of the column gap
     - 2,269 / 2,664 / 3,848, timing broken

With r2 every seed met timing after the repair on the global routes (setup +0.236 to +0.598 ns, hold at the fast corner +0.086 to +0.100 ns), against +0.252 ns for the unchanged flow. More router iterations on r2 changed little (394 to 317 on seed 2, 202 to 228 on seed 3).

Outcome
=======

Placement regions for the strip port registers (r2) are the best step found, but they do not bring the overflow to zero on every seed, so they were not taken into the flow on their own. The congestion is a floorplan matter: the next attempt should plan where each charge buffer's logic sits and how the buses from the south band reach the north channels, for example a wider column gap or the fetch and window buses routed over the array on Metal5, and judge each change on several seeds. Detailed routing of the signed-off layout is clean, and the sign-off passes.
