=============================================
r17: a clock tree planned by the flow
=============================================

What was run
============

An eighth attempt at the clock targets that stand in ``signoff/pending`` (the skew of 0.30 ns, ``base``'s mean latency of 2.14 ns and the tree's single-load buffers), and the step that run record r16 named: a tree that the flow builds itself, so that the tree builder's upper tree, which swung by up to 0.7 ns of mean latency between runs that did not touch it, no longer decides the spread. Nothing here changed the released flow or layouts, and sign-off was not run.

Six trials, a to f, ran the flow of commit 2d5c532 with the changes of ``runs/r17_trials.patch`` from the clock tree stage to the final report (all but trial f's ``base``, below), on run r13's placement (rebuilt at seven threads for ``base``, whose global and detailed placement are equal to run r13's, and taken from run r13 for ``final``). The patch is ``git diff`` of the trial work tree against commit 2d5c532 in its last state, trial f; the other trials ran earlier states of that code, which the table describes. It adds ``flow/lib/clock_tree.tcl`` and a setting ``clock_tree_planned`` that chooses between it and the tree builder, and, for the trials only, hooks that read a trial file of settings in the tree and ECO stages, and two procedures that were tried at the tree stage outside the trials (below). Each trial is judged on the flow's final report, whose spread and latency equal sign-off's ``clock_skew_ns`` and mean latency within 1 ps (run record r12). Trials a and b ran ``base`` alone.

The planned tree
================

Every register of a clock passes the same number of levels. A level groups the pins or buffers below it by place, at most eight to a buffer (the kit's fanout limit), by halving along the wider side into groups of equal size, and puts a buffer at each group's centre, the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose share of load covers the group's pins and wire. The two lowest levels group within one zone of the core, as the reset and scan-enable trees do (the specification, Reset and scan-enable trees). A clock gate gets a subtree of its own for its registers, built the same way, is moved beside its subtree's top, and stands in the main tree in place of a buffer of the level that its subtree's top would feed. The SRAMs' clock pins are left off and hung on their lead buffers afterwards, as in the released flow. ``apb_clk`` gets a tree of its own the same way.

From trial c on, the buffers are sized again from the top down on the global routes: each buffer takes the size, of all five, that brings the mean arrival of the registers below it nearest the mean of all registers, judged by the shift that the size gives at one register below it, where the clock slew at its loads stays within 0.20 ns. This runs twice before the SRAM leads and once after them.

The trials
==========

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``base``: spread at the tree stage and routed (ns), mean latency (ns), single-load buffers, core reset and scan-enable trees (ns), hold at fast (ns), overflow (tracks)
     - ``final``: the same
   * - r13
     - none (the tree builder)
     - 0.614 routed, 2.176, 133, 2.120 and 2.276, +0.031, 37 (sign-off and flow)
     - 0.405 routed, 2.086, 67, 2.724 and 2.437, +0.071, 183
   * - a
     - the planned tree with no sizing step; a lone item at a level rises a level unbuffered (49 did)
     - 0.590 and 0.997, 2.067, 14, 2.193 and 2.687, +0.051, 77
     - not run
   * - b
     - a, with the balancing step of the specification (Clock trees) at the tree stage, six passes in a 0.20 ns window
     - 0.432 and 0.833, 2.115, 22, 2.408 and 2.351, +0.051, 65
     - not run
   * - c
     - leaves held to 0.06 pF and upper groups to 0.25 pF; a lone item joins a group with room within 400 um or pairs with an item of a larger group within 100 um; the sizing from the top down; the reset and scan-enable leaves sized again for their loads; the ECO stage's balancing on the routed layout (``rebalance_width`` 0.26)
     - 0.643 and 0.789, 1.999, 1, 1.930 and 2.603, +0.037, 54
     - 0.796 at the tree stage, 0.590 routed, 2.610, not read, 2.861 and 2.455, +0.044, 861
   * - d
     - c, a lone item pairs with an item of a larger group within 400 um, and what is left pairs up whatever the distance, so that no item rises unbuffered; groups at the second level held to 0.15 pF
     - 0.450 and 0.510, 1.993, 2, 2.118 and 2.642, +0.040, 35
     - 0.589 and 0.578, 1.943, 0, 2.771 and 2.594, +0.041, 120
   * - e
     - d, the top buffer beside the clock pin, and a lone item left over joins the nearest group with room whatever the distance before it pairs
     - 0.639 and 0.747, 1.848, 3, 2.237 and 2.662, +0.053, 36; one port, ``pad_data[307]``, met logic without a buffer
     - 0.680 and 0.513, 1.810, 1, 2.646 and 2.306, +0.053, 473
   * - f
     - e, with the two lowest levels' buffers at most ``sg13g2_buf_8`` in the sizing, and no ECO mend of long clock leaves
     - 0.582 at the tree stage (mean latency 1.963 there), 32 tracks of overflow; not finished: the session ended in the second round of the ECO stage, and nothing after the tree stage but the overflow was read
     - 0.540 and 0.517, 1.864, 0, 2.641 and 2.723, +0.024, 120

Setup at the slow corner stayed positive in every trial that finished (+0.181 to +0.306 ns in ``base``, +0.005 to +0.673 ns in ``final``, the least in trial f). Standard-cell area against run r13, summed by ``scripts/cell_classes.py`` from the final DEF files where they were kept: trial d's ``final`` +14,236 um2 (clock tree +10,832, repair +5,594, hold cells -457), about 54.24% utilization (added to sign-off's figure of run r13, an estimate, as in run record r16); trial e's ``final`` +19,648 um2 (clock tree +20,104), about 54.36%, both over the specification's 54%; trial e's ``base`` +24,248 um2 (clock tree +10,890), about 53.35%, over release 1.0's 52.96%; trial f's ``final`` +11,128 um2 (clock tree +4,164), about 54.18%, still over 54%. The count of single-load buffers leaves out the SRAMs' lead buffers, as the flow's clock report does.

What the trials showed
======================

- The planned tree meets two of the three clock targets where the tree builder met none: ``base``'s mean latency came to 1.848 to 2.115 ns against 2.14 on every routed layout, and ``final``'s to 1.810 to 1.943 ns from trial d on (trial c's 2.610 ns is DR-48); from trial c on the trees held 0 to 3 single-load buffers, which the ECO stage's mend of a long leaf or the SRAM lead of the band map added, against 133 and 67 in run r13.
- It does not meet the skew target. In trial d's routed ``base`` all but 23 of the 11,268 registers arrived within a window of 0.30 ns (1.892 to 2.192 ns), and the rest up to 0.21 ns after it: gated registers that lie far from the rest of their clock gate's registers (``u_charge[2].u_buffer.strips_e15[54]`` at 2.402 ns, behind a leaf whose wire passed 1,000 um and took the ECO stage's mend) and, in trial c, small gated groups whose gate and subtree came out faster than the main tree's levels that they stand in for (``u_charge[6].u_buffer.fetch_first`` at 1.778 ns, behind a leaf on ``sg13g2_buf_2``). Sizing alone does not close such an outlier: a buffer shared with the rest of a branch moves them all.
- Until trial d, a lone item rose a level unbuffered and arrived one or two levels early (``u_charge[2].u_buffer.word1[9]`` at 1.669 ns in trial c, 30 such items in its ``base``). The balancing step of the specification brought trial b's tree stage to 0.432 ns, but its routed spread stayed at 0.833 ns, as in run record r12.
- From the tree stage's placed estimate to the routed layout, the registers of trial c's ``base`` moved by 0.049 ns (standard deviation) and 0.088 ns earlier on average, against 0.114 ns in trial a's ``base`` and 0.085 ns for the builder's tree (run record r12). The cause of the difference between trials a and c was not traced.
- A port that drives a long wire to the tree's top is slow: in trial c's ``final`` the pin's net ran 2,530 um to a top buffer at the core's centre and took an antenna diode, and its buffer took 0.9 ns at a slew of 0.5 ns, so the mean latency came to 2.61 ns. Trial e put the top buffer beside the pin, and the latency fell to 1.81 ns in ``final``.
- Global-route overflow moved with the tree: 35 and 120 tracks in trial d and 32 and 120 in trial f against 37 and 183 in run r13, but 861 and 473 tracks in the ``final`` of trials c and e. Trial c's lay at the south channel's west mouth and at the column gap, and clock tree nets were among the sources of 332 of the 500 tracks of its congestion report.
- The sizing step picks many of the largest buffers to bring late subtrees to the mean: 637 ``sg13g2_buf_16`` of 2,128 buffers in a test of trial c's code at the tree stage of ``base``, and the clock tree's area in ``final`` rose by 10,832 to 20,104 um2 over the builder's, which puts ``final`` over 54%.

No trial met the skew target, and the trials that met the latency and single-load targets put ``final`` over the utilization target, so nothing was taken, and the three clock targets and the overflow stay in ``signoff/pending`` with this record as an eighth attempt. A next step would take the lone gated registers and the small gates' branches out of the spread by their place in the tree rather than by size (a gate hung one level deeper where its branch is early), and hold the clock tree's area to the builder's.

What was not run
================

Sign-off, the GDS and the hand-off views of any trial layout, the project's own checks, the equivalence check (the trials change only the clock network after the placed netlist that it proves) and the power of any trial on the workload. Trial c's ``final`` ran in the same build folder as trial d's tree stage, and its figures are read from its log; its count of single-load buffers was not read. The areas of trials a to c, of ``base`` in d and f and of ``final`` in c were not counted. Each trial ran once, at seven threads for ``base`` and eight for ``final``. Trial f's ``base`` did not finish: the session that ran it ended in the ECO stage, and its build folder was lost with the machine. Sizing each level's buffers to that level's median arrival, tested at the tree stage of ``base`` before trial c, left the registers 0.470 ns apart on the placed estimate, and was dropped for the sizing by subtree. An attempt to hang subtrees on other nets of the tree by arrival, tried on trial c's tree at the tree stage, widened the spread from 0.561 to 1.170 ns in two rounds, because each move loads the net it joins, and was dropped.
