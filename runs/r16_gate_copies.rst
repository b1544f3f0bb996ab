=============================================
r16: clock gate copies by region
=============================================

What was run
============

A seventh attempt at the clock targets that stand in ``signoff/pending`` (the skew of 0.30 ns, ``base``'s mean latency of 2.14 ns and the tree's single-load buffers). Nothing here changed the released flow or layouts, and sign-off was not run.

Eight trials, a to h, ran the flow of commit 85cca1f with the changes of ``runs/r16_trials.patch`` to the final report, two flows side by side at seven threads each: both revisions from the clock tree stage in trials a to d and h, from global placement in e and f, and ``base`` alone from f's routing stage in g. The patch is ``git diff 85cca1f -- flow`` of the trial work tree in its last state, trial h; the other trials ran earlier states of that code, which the table describes. Where the tree stage was the first to change, the placement was run r13's: rebuilt at seven threads for trial h, its global and detailed placement DEF files equal run r13's but for the header. Each trial is judged on the flow's final report, whose spread and latency equal sign-off's ``clock_skew_ns`` and mean latency within 1 ps (run record r12). Cell areas were summed by ``scripts/cell_classes.py`` from the final DEF files, against run r13's, where the trial's DEF was kept.

Cause
=====

Synthesis gives each enable one clock gate, and the registers of the charge buffers' output, word, fetch and check gates spread over a channel and the band below it. In run r13's ``base``, the latest 236 registers (2.40 to 2.62 ns) sat behind such gates: ``u_charge[2].u_buffer.u_output_gate`` drives 78 registers over 650 by 1,000 um, and its single ``sg13g2_slgcp_1`` output drives 367 um of wire to the first buffer of its branch. Timed on that layout's extraction:

.. code-block:: text

   u_charge\[2\].u_buffer.u_output_gate.u_cell   78 registers  2.533 to 2.617 ns  gate at (889, 934)  fanout 1, wire 367 um
   u_charge\[2\].u_buffer.u_word0_gate.u_cell    24 registers  2.483 to 2.559 ns  gate at (898, 934)  fanout 1, wire 182 um
   ungated registers                           4157 registers  2.003 to 2.435 ns

The trials give every group of a gate's registers that spans at most 300 or 400 um a copy of the gate, placed at the group, so that each gated branch starts beside its registers. A copy takes the gate's clock, enable and scan enable and a clock net of its own, so each register keeps its enable.

The trials
==========

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``base``: spread (ns), mean latency (ns), single-load buffers, scan-enable tree (ns), hold at fast (ns)
     - ``final``: the same
   * - r13
     - none
     - 0.614, 2.176, 133, 2.276, +0.031 (sign-off)
     - 0.405, 2.086, 67, 2.437, +0.071 (sign-off)
   * - a
     - copies at the tree stage for groups within 300 um (194 in ``base``, 210 in ``final``), the copies' scan enable left open (trial only)
     - 0.546, 2.171, 115, 2.385, +0.028
     - 0.347, 1.900, 27, 2.585, +0.029
   * - b
     - a, and no non-default rule on the tree's upper nets
     - 0.524, 2.204, 115, 2.622, +0.055
     - 0.337, 1.935, 27, 3.071, +0.057
   * - c
     - groups within 400 um (132 and 158 copies), each copy's scan enable from the nearest scan-enable leaf with room under the fanout limit, and the ECO stage's balancing of the routed tree on (``rebalance_width`` 0.26)
     - 0.303, 1.842, 72, 3.003, +0.015
     - stopped in the ECO stage: the builder had put ``sg13g2_inv_16`` cells in the tree, which the balancing does not follow
   * - d
     - c, the builder without inverters, and the scan-enable and reset leaves sized again for their loads
     - 0.268, 2.271, 102, 2.307, -0.016
     - 0.306, 2.097, 177, 2.654, +0.027
   * - e
     - d's builder and balancing; copies made after global placement, before the scan-enable tree is planned, on the register nearest each group's centre, never splitting off fewer than four registers (91 copies); leaves not sized again
     - 0.756, 2.005, 307, 2.690, -0.035
     - 0.853, 1.915, 102, 2.758, +0.002
   * - f
     - e with groups of any size (125 and 148 copies)
     - 0.465, 2.015, 87, 2.728, +0.050
     - 0.365, 2.091, 80, 2.708, +0.036
   * - g
     - f, with the ECO stage's area recovery at a setup margin of 0.2 ns in place of 0.3 (``base`` only, from f's routing stage)
     - 0.425, 2.018, 87, 2.688, +0.030; setup +0.100
     - not run
   * - h
     - f's groups, made at the tree stage again, and the scan-enable tree planned again after the copies
     - 0.326, 2.548, 193, 3.200, +0.049
     - 0.550, 2.159, 112, 2.819, -0.006

Setup at the slow corner stayed positive in every trial but c's ``final`` (+0.061 to +0.556 ns). Global-route overflow in the routing stage came to 27 to 38 tracks in ``base`` and 46 to 96 in ``final`` (262 in c's ``final``), against 37 and 183 in run r13.

Standard-cell area against run r13, with the utilization that it gives when added to sign-off's figure of run r13 (an estimate):

.. list-table::
   :header-rows: 1

   * - Trial
     - ``base``
     - ``final``
   * - a
     - +8,292 um2 (53.00%)
     - -773 um2 (53.92%)
   * - c
     - +2,439 um2 (52.88%)
     - not counted
   * - f
     - +5,882 um2 (52.95%): clock gates +3,856, hold cells +1,717
     - +9,400 um2 (54.14%): clock gates +4,565, clock tree +2,938, hold cells +2,758

What the trials showed
======================

- The copies take the weak gates' long wires out of the tree. In f's ``base``, 11,032 of the 11,268 registers arrive within 1.90 to 2.10 ns. What is left of the spread comes from a few groups: copies of one to three registers in the channel rows, whose one buffer and gate come after a clock pin that the builder balanced as a register's, and groups that still span several hundred microns.
- The tree builder's own result swings more than any of these changes. ``base``'s mean latency went from 1.842 to 2.548 ns between trials that did not touch the upper tree, and in trial b the branch to ``u_centroid[0]`` ran through nets of 762, 1,725, 1,434, 944, 1,171 and 722 um, up to the north channel and back down to the south one. The placed estimate times such nets up to 0.15 ns slower than the routed layout (the east side of ``base`` arrived 0.13 to 0.15 ns earlier once routed, the channels' west ends 0.04 to 0.09 ns later). An estimate from the global route came within 0.040 ns of the routed arrivals (standard deviation, register by register), against 0.066 ns for the placed estimate.
- The ECO stage's balancing closed the spread to 0.268 to 0.306 ns from 0.40 to 0.82 ns routed (c, d), and widened it where the routed tree had outliers at both ends (e's ``base``: 0.674 ns routed, 0.756 ns final).
- Every trial within 0.01 ns of the skew target in a revision missed another target there: c's scan-enable tree took 3.003 ns (a copy's scan enable went to a leaf up to 1.43 mm away, since 1,387 of the 1,463 leaves were full), and d's ``base`` missed hold at the fast corner by 16 ps and the latency target. The copies also cost area: f's ``final`` came to about 54.14% utilization.
- Copies made after global placement (e, f) go into the placed netlist that the project's equivalence check proves. On ``base`` the proof left 22 points of ``u_fit.sum_zc_q`` undecided after 1,200 s on one thread (trial e), and 32 after its 300 s on four (trial f); the same command proved run r13's placed netlist in 46 s on four threads.

- The trials repeat at the flow's default thread count: trial h's ``base``, rebuilt at eight threads from synthesis's netlist, gave tree-stage and routed DEF files equal to the seven-thread run's but for the header.

The copies leave the builder's upper tree as the largest cause of the spread and of ``base``'s latency. A trunk that the flow builds itself down to the regions, with the builder working only below it, would take that swing out; it was not tried.

No trial met the skew target together with the other targets, so nothing was taken, and the three clock targets stay in ``signoff/pending`` with this record as a seventh attempt. The copies' cases from the review of this change are DR-40 to DR-45 in the design review.

What was not run
================

Sign-off, the GDS and the hand-off views of any trial layout, the project's own checks beyond the equivalence of f's ``base``, and the power of any trial on the workload. Trial d's and h's layouts were not kept, and their cell areas were not counted. Each trial ran once, at seven threads.
