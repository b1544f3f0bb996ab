=====================================================
r14: clock tree balancing on the routed layout
=====================================================

What was run
============

A fifth attempt at the clock targets of release 1.1 that stand in ``signoff/pending`` (the skew of 0.30 ns, ``base``'s mean latency of 2.14 ns and the tree's single-load buffers). Run record r12 found that a balance struck before routing does not survive it, so this attempt balances the routed layout itself, in the ECO stage, timed on the extraction that sign-off reads.

Six trials, a to f, each ran the ECO stage's two rounds and the final report from the routing stage of run r13 (the layouts of runs r10 and r11, which run r13 keeps), with the code of ``flow/lib/rebalance.tcl`` and ``flow/eco.tcl`` as each row says, at eight threads. They are judged on the flow's final report, whose clock spread and latency equal sign-off's ``clock_skew_ns`` and mean latency within 1 ps (run record r12). Sign-off was not run on any trial layout. Trials a and c ran ``final`` only, and trial a's ``base`` was stopped in its first round. The code is committed with the step off (``rebalance_width`` of 0 in ``flow/eco.tcl``) at commit e588099; with it off, the ECO stage rebuilt the final layouts of run r13 (see the last section). Trials a to e ran earlier states of that code, which the rows describe; trial f ran it as committed, with ``rebalance_width`` at 0.26 ns and the other settings as committed.

The step (the specification, Clock trees) works on the routed database with the extracted parasitics loaded. The timer keeps the extraction of every net whose pins do not change and estimates only the nets that a change joins, splits or moves, so a change can be timed at once; the ECO stage then routes the changed nets again, and the second round repeats the sizing on the first round's own extraction. It knows three kinds of change:

- taking out a buffer with a single load: the buffer goes and its load hangs on the net that fed it, or its load (a buffer) goes and it drives the load's loads, or its load moves to another net of the same clock gate's domain within 150 um, each with the remaining buffers sized again (``rebalance_remove``);
- sizing a buffer above registers outside the window, over all five sizes, in place where the larger cell fits in its row's free span;
- moving a buffer, at any size, to the free place nearest the centre of its loads or beside the clock gate that drives it.

The window is the 0.26 ns span that holds the most registers, started no more than 40 ps below it in the first round, for a shorter mean latency. A change is kept only where the registers that it can move (those below the changed buffer's driver) lie less far outside the window in sum, none leaves the span of all registers, and the clock slew at its loads stays within 0.20 ns at the slow corner or does not grow.

The trials
==========

Cells are the standard cells' area summed from the final DEF's components and the cell library's sizes, fill and decap aside, against the same count on run r13's layouts (1,243,125 um2 ``base``, 1,295,015 um2 ``final``); sign-off's count of run r13 was 4,153 and 5,893 um2 higher. The utilization in brackets is that difference added to sign-off's ``utilisation_pct`` of run r13, an estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes on
     - ``final``: spread after round 1 / final (ns), latency (ns), single-load buffers, setup / hold at fast (ns), cells
     - ``base``: the same
   * - r13
     - none
     - 0.405, 2.085, 67, +0.484 / +0.071 (sign-off)
     - 0.614, 2.175, 133, +0.217 / +0.031 (sign-off)
   * - a
     - removal (taken out or load taken out, each with one buffer sized), sizing in place where the cell fits before its neighbour; step's own figure 1.961 to 2.258 ns in ``final``
     - 0.416 / 0.433 (1.888 to 2.321), 2.067, 17, +0.124 / +0.026
     - stopped in round 1
   * - b
     - a, the driver's own size tried too, over the registers below the driver's driver; no new connection longer than 300 um; a larger cell moved within its row's free span; loads moved to another net of the same domain
     - 0.436 / 0.444 (1.898 to 2.342), 2.067, 28, +0.113 / +0.055
     - 0.747 / 0.730 (1.704 to 2.434), 2.143, 36, +0.197 / -0.014 (round 2 with c's moves)
   * - c
     - b, and moves to the centre of the loads or beside a driving clock gate
     - 0.447 / 0.429 (1.924 to 2.353), 2.076, 29, +0.040 / +0.055
     - not run
   * - d
     - c without removal, and a buffer above registers outside both ends of the window sized too, unless they lie more than the window's width past the other end
     - 0.277 / 0.258 (1.983 to 2.241), 2.107, 67, +0.688 / +0.055; cells +8,954 um2 (54.13%)
     - 0.581 / 0.537 (2.034 to 2.572), 2.181, 133, +0.178 / +0.055; one port (``pad_valid[1]``) behind a delay cell of the hold repair, not a buffer
   * - e
     - d, and a change kept past the span of all registers where it cuts their summed excess by 0.5 ns or more
     - as d
     - 0.455 / 0.407 (1.993 to 2.400), 2.129, 133, +0.286 / +0.046; cells +9,745 um2 (53.03%)
   * - f
     - e, the area recovery before the balancing, and the second round mending hold only where it fails
     - 0.310 / 0.338 (1.933 to 2.271), 2.093, 67, +0.372 / +0.041; cells +501 um2 (53.95%)
     - 0.516 / 0.437 (2.017 to 2.453), 2.151, 133, +0.317 / +0.025; cells +2,804 um2 (52.89%)

The spread after round 1 is the routed layout's before the second round; the final spread is after it. Run r13's row gives the flow's final report for spread and latency and sign-off for setup and hold. Port registers stayed within 0.103 to 0.190 ns of the mean at the slow corner in every trial, against 0.106 and 0.243 ns in runs r11 and r10.

What the trials showed
======================

- Timed on the extraction, the step reached 0.29 to 0.31 ns in ``final`` in every trial, but routing the changed nets again moved registers by up to 0.09 ns against the step's own figure. In trial b the step gave 1.966 to 2.257 ns and the routed layout 1.911 to 2.347 ns: a leaf made larger had its driver's net rerouted over 2,046 um of wire for 407 um of distance, through the channel beside it, and its eight registers came 0.12 ns after all others. The estimates of changed nets also ran slower than the extraction, so registers below them came early (1.976 ns estimated, 1.933 ns routed in trial f).
- The fewer nets a round changes, the nearer the routed layout stays to the step's figure. In trial d, ``final``'s first round sized or moved 11 buffers and the routed spread was 0.277 ns for 0.308 estimated; the trials with removal changed the nets of 34 to 111 buffers, and their routed spread came out 0.12 to 0.19 ns wider than the step's own figure. In ``base`` of trial b, ``u_charge[4]``'s output gate, whose single-load driver was taken out, was hung on a nearby net near the top of the tree (``clkbuf_3_1_0_clk``), and its registers arrived at 1.704 ns once routed, 0.3 ns before the rest.
- ``base``'s spread does not close by sizing and moves. Its latest registers lie behind ``u_charge[2]``'s output and word gates, whose branches start with a weak gate driving up to 367 um of wire and a ``sg13g2_buf_1``; sizing the buffers above them one at a time either left them late or made other registers early, and trial e, which allows the second, reached 1.955 to 2.403 ns in its own figure and 0.407 ns routed.
- Balancing costs hold cells and area. The clock arrivals that the balancing moves bring hold paths near their margin: in trial d the first round put 680 delay cells in ``final`` (559 in run r13), and the second round, which run r13 did not need, another 416 on endpoints that met hold narrowly; and the area recovery, run after the balancing, was taken back because one endpoint came to its 0.30 ns margin. ``final`` then came to about 54.13% against the specification's 54%. With the recovery first and hold mended in the second round only where it failed (trial f), ``final`` stayed at about 53.95% and ``base`` at about 52.89%, but ``final``'s spread then came out 0.338 ns.
- Taking single-load buffers out with the remaining buffers sized took 34 to 111 of them out within the window on the step's own timing (``final`` 67 to 17 in trial a, ``base`` 133 to 36 in trial b), but the routed spread grew each time, for the reasons above.

No trial met the skew target in both revisions, and none met it in ``final`` with the utilization target; ``base``'s mean latency came under 2.14 ns in trial e only (2.129 ns), with its utilization over 1.0's 52.96%. The step therefore stays off, the layouts of run r13 stand, and the three clock targets stay in ``signoff/pending`` with this record as a fifth attempt.

The step off
============

With ``rebalance_width`` at 0 the step does nothing. The area recovery runs before where the step would, as in run r13, and the second round mends hold only where it fails, which does not arise on run r13's layouts, since their second round has nothing to repair. The ECO stage and the final report were run again with the committed code from the routing stage of run r13 for both revisions: the second round reported nothing to repair, and the final DEF (its header lines aside), the netlist and the final report's figures equal those of run r13 for both revisions.
