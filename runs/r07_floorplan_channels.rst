======================================================
Run 07: channel widths and via stacks for global route
======================================================

Global routing of the ``base`` layout of run r06 ended 205 tracks over the derated capacity on the pinned placement seed, and 659 and 235 on seeds 2 and 3. This study planned the passages into the charge buffer channels from the track counts of the global router, changed the floorplan in steps, and judged every step at the first global route after the clock tree, on three placement seeds with 4 threads each, with timing after the repair on the global routes. The change was taken at commit 2f35e87 and reviewed as the plan was (DR-12 to DR-21).

Cause
=====

Only Metal5 runs over the macros, so every wire between a channel and the logic outside enters by a mouth or by the column gap. At the south channel's west mouth, 90 um high, the router offers 27 tracks in each 7.2 um gcell on Metal3 and Metal5, 24 or 25 where a strap-to-rail via stack crosses a rail, and about 385 wires crossed it: strip data of layers 5 and 7, the write and read buses of layers 4 and 6, and lookups of written bits that the placer had put in the south band. The column gap, 20 um wide, offers 57 vertical tracks against 55 to 65 wires, most of them fetch addresses and slot clears to both channels. The placer also filled the channels' east ends and the mouths' approaches with centroid units, whose read buses then crossed the mouths.

Steps
=====

Overflow is in tracks over the derated capacity at the first global route, for placement seeds 1, 2 and 3. Setup is the worst slack at the slow corner after repair on the global routes, for the same seeds.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow
     - Setup (ns)
   * - reference
     - the floorplan of run r06
     - 205 / 659 / 235
     - not kept / +0.60 / +0.43
   * - via
     - no strap-to-rail via stacks in the channels' west mouths and where the channels cross the column gap
     - 94 / 351 / 139
     - +0.57 / +0.47 / +0.66
   * - via2
     - via, and no stacks 60 um above and below the mouths west of the array
     - 72 / 359 / 106
     - +0.32 / +0.41 / +0.46
   * - c110
     - via2, south channel 110 um
     - 112 / 160 / 296
     - +0.39 / +0.24 / +0.36
   * - x1
     - c110, centroid units 0 and 2 in a region west of the array and 1 and 3 east of it
     - 41 / 40 / 452
     - +0.29 / +0.23 / +0.25
   * - x8
     - x1, north channel 110 um as well
     - 71 / 42 / 18
     - +0.11 / +0.27 / +0.21
   * - taken
     - x8, no via stacks along the whole column gap, and a buffer beside each input port whose net reaches farther than 100 um
     - 50 / 60 / 28
     - +0.36 (routed) / -0.51 / +0.02

Steps that made it worse and were not taken, on the same three seeds:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - the centroid units, the fit, window and output all east of the array
     - 377 / 2,282 / 3,248
   * - port and bypass registers of the south layers in regions beside the strip pins (r05's best step, with via2)
     - 1,165 / 3,166 / 407
   * - strip pins of layers 5 and 7 facing the macros, with their port registers, bypass and written bits east of the array
     - 4,018 / 2,156 / 1,943
   * - a partial blockage of 50% over the whole channels
     - 1,485 / 1,539 / 2,395, setup down to -8.2 ns
   * - written bits of each layer in a region beside its mouth, or under its column in the south band
     - over 5,000 on every seed
   * - the channels fenced for their own logic during global placement
     - over 10,000 on every seed
   * - column gap of 30 um (x8) or 40 um (x1)
     - 161 / 35 / 43, and 179 / 14 / 834
   * - south channel of 120 um (x8)
     - 106 / 84 / 21
   * - 150 rounds of the router in place of its default early end (x1)
     - unchanged

Result
======

With the taken floorplan the pinned seed ends 50 tracks over on 32 gcell edges for ``base`` and 239 on 180 for ``final`` (2,871 more cells after synthesis, 52,588 against 49,717), one to three tracks an edge at the south channel's west mouth and at the column gap's ends. Detailed routing of both is clean, and the routing stage's limit stays at 400 tracks. The item stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure, pinned seed
     - r06 (c9a0d9d)
     - base, 2f35e87
     - final, 2f35e87
   * - global route overflow (tracks / edges)
     - 205 / 154
     - 50 / 32
     - 239 / 180
   * - setup after the ECO stage, flow's own timing (ns)
     - +0.857
     - +0.356
     - +0.466
   * - hold at the fast corner (ns)
     - +0.098
     - +0.048
     - +0.075
   * - utilization at placement (floorplan check)
     - 52.3%
     - 50.5%
     - 51.6%

The review of the change (DR-12 to DR-21) found the mouth still at 99% of its capacity and the gap over it, and named the next steps: fix every SRAM pin register in its channel, narrow the west centroid region off the mouth's approach, and plan a reset tree. They were not taken before sign-off, because on this design any change of the placement moved the overflow as much as a new seed did (25 to 450 tracks among the steps above), so a step could not be judged on one run.

Not done: the two other seeds were not routed in detail, and the final revision was judged on the pinned seed only.
