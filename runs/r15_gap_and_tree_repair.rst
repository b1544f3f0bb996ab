=====================================================================
r15: column gap, SRAM pin registers and the router's clock tree repair
=====================================================================

What was run
============

A sixth attempt at two targets of release 1.1 that stand in ``signoff/pending``: the global-route overflow (none on the pinned placement seed, at most 10 tracks on each of two other seeds) and the clock skew of 0.30 ns. Nothing here changed the flow or the released layouts, and sign-off was not run.

Overflow trials ran the flow of commit b3c3a42 with the changes of ``runs/r15_trials.patch`` (written by ``git diff b3c3a42 -- flow`` in the trial's work tree, in its last state, trial v6), from the floorplan to the clock tree stage, for both revisions at placement seeds 1 (the pinned seed), 2 and 3, at two threads each. Each was then judged at the routing stage's first global route, with the same call and derating as ``flow/route.tcl``, in a session of its own: tracks over the derated capacity, summed from the congestion report as the routing stage sums them. Their timing was not read, and none was routed in detail. Each trial took about four minutes for the six placements side by side.

The clock trial ran the router's own repair of routed clock trees on run r13's final layouts of both revisions (the build of commit 101e638's layouts, which the ECO stage rebuilt unchanged at b3c3a42), with sign-off's parasitics loaded and the fill cells taken out, at four threads; the command and its round lines are in ``tools/logs/r15_clock_tree_repair.txt``. Its layouts were then extracted by ``flow/extract.tcl`` and timed as the ECO stage times them.

Overflow
========

Tracks over the derated capacity at the first global route, for seeds 1, 2 and 3. Places are in die coordinates, as the congestion report gives them (the core starts 10.08 um east and 11.34 um north of the die's corner). The row r13 is the routing stage of runs r10 and r11, which run r13 keeps, with the figures for seeds 2 and 3 that ``signoff/pending`` gives. Each trial's settings are those of the patch, with the values in the row.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``base``
     - ``final``
     - Where the overflow lies
   * - r13
     - none (column gap 20 um)
     - 37, 41, 30
     - 183, 23, 36
     - the south channel's west mouth and the column gap's ends
   * - v1
     - column gap 30 um; the east column and the east centroid region 10 um further east
     - 30, 22, 20
     - 87, 10, 8
     - the column gap's ends, vertical; the mouth clear in ``final``
   * - v2
     - v1, and every SRAM pin register fixed beside its pins (``fix_pin_registers 1``): the 50 registers that drive each charge buffer's inputs with its 32 capture registers, and 137 at the band map, within 150 um of the pin and the four rows beside it
     - 153, 346, 119
     - 158, 62, 13
     - the south channel's west mouth, x 720 to 800 um, where the fixed registers fill the four rows on both sides (49 of 82 off their pin's row or place at each charge buffer)
   * - v3
     - column gap 40 um; the east column and region 20 um further east; pin registers as in r13
     - 14, 44, 34
     - 30, 1, 5
     - the column gap's ends
   * - v4
     - v1, and partial blockages of 30% at the column gap's ends: 30 um either side of the gap, 40 um deep below the array, and across each channel between its capture rows
     - 858, 8, 24
     - 80, 9, 11
     - the column gap's ends; in ``base`` seed 1 also the whole gap and the mouth
   * - v5
     - v3 with v4's blockages
     - 14, 7, 19
     - 35, 10, 3
     - the column gap's ends
   * - v6
     - v5, and the band map 40 um lower (``band_map_south`` 445 um), which widens the passage between its top and the array from 11 to 51 um
     - 18, 3, 16
     - 55, 7, 9
     - the column gap's ends; in ``final`` seed 1 also the new passage between the band map and the array, at its west end

Findings:

- After the wider gap the overflow lies at the gap's two ends of the lowest macro row: at y 600 to 640 um, where the gap opens below the array beside the band map's north-east corner, and at y 810 to 847 um, where it meets the south channel. A wider gap takes more wires, and at 40 um it still overflows there by one to twelve tracks in each 30 um stretch.
- Fixing every SRAM pin register in its channel, the review's next step of DR-13, made the overflow larger on every placement, up to 346 tracks against v1's 22 on ``base``'s seed 2: the write and address registers fill the rows beside the pins over the south channel's west end, which the mouth's wires need. The fetch unit's buses to the address registers still cross the gap, as DR-13 foresaw.
- One placement change still moves the overflow as much as a new seed does: v4's blockages gave 858 tracks on ``base``'s seed 1 and 8 on seed 2.
- The best trial, v5, left 14 and 35 tracks on the pinned seed and 3 to 19 on the others, short of the target on three of its six placements and on the pinned seed in both revisions. It was not taken, because a floorplan change that misses the target would still need a review, new layouts and a sign-off of both revisions.
- The router's congestion rounds are not what stops it: on run r13's placements, 50 and 150 rounds (OpenROAD's ``-congestion_iterations``, which also turns the early end off) ended at 37 and 183 tracks as the default does, every overflowing edge with free tracks left.
- Metal2's 50% derating stands for the tracks that pin access takes among the cells, and the gap has no rows. Derating Metal2 by 5% for the layer and by 50% in regions outside the gap's rowless stretches gave 57 and 87 tracks on run r13's placements: a region's cut applies to every gcell that it touches, so the gcells across the gap's edges lost capacity and the layer's derated total fell from 451,990 to 445,422 tracks. Not taken; the derating stays as the specification gives it.

Clock tree repair on the routed layout
======================================

The router's own repair of a routed clock tree changes tree cells and their connections, routes and extracts again, and keeps a round where its figures improve, judged on its own extraction, which gives about a quarter of sign-off's wire resistance (tools/README.rst, Hand-off views). It was asked for 0.25 ns of skew in up to four rounds. Its own skew figure counts the SRAMs' clock pins, whose 0.3 ns lead is planned, so it reads higher than the register spread.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``base``: register spread, mean latency (ns), hold at fast (ns)
     - ``final``: the same
   * - run r13, sign-off's parasitics (flow's figures)
     - 0.614, 2.175, +0.037
     - 0.405, 2.085, +0.055
   * - repaired, the router's own extraction
     - 0.352, 2.393, +0.034
     - 0.395, 2.271, +0.017
   * - repaired, OpenROAD's extraction as sign-off's
     - 0.488, 2.577, -0.034
     - 0.456, 2.437, -0.053

On the extraction that sign-off reads the repair left ``base`` at 0.488 ns and made ``final`` wider than before, added 0.35 to 0.40 ns of mean latency and missed hold at the fast corner in both. It was not taken.

What was not run
================

Sign-off, detailed routing and timing of the overflow trials, and the ECO stage after the clock repair. The trial layouts were not kept.
