=====================================================================
r12: clock tree balancing trials, and sign-off 1.6d on release 1.1
=====================================================================

What was run
============

Two things, after release 1.1 (tag ``v1.1``, commit 5b2e766):

- Sign-off 1.6d, which the machine now carries, was run again on the layouts of runs r10 and r11 in the clean clone of commit 5b2e766 that made them, once for each revision (``signoff run signoff/ananas_trg.toml -D variant=base -D build=build/base -j 5``, and the ``final`` configuration alike). Both gave SIGNOFF PASS: ``base`` with 30 checks passed, ``final`` with 31, the lock check included, with the same setup, hold and power figures as runs r10 and r11 (``base`` +0.228 ns setup, +0.033 ns hold, 44.70 mW; ``final`` +0.741 ns, +0.071 ns, 45.92 mW). Only sign-off was run again, not the project's own scripts. The last lines of each run:

.. code-block:: text

   SIGNOFF PASS ananas_trg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ananas_trg-final: 31 passed; not applicable: rebuilt, levels, faults

- Five trials of a balancing step for the ``core_clk`` tree and of two fixes for the reset and scan-enable trees, each a full flow of both revisions from synthesis's netlist to the final layout at eight threads, judged on the flow's final report, which times the routed layout on OpenROAD's extraction with the kit's rules as sign-off does. Sign-off was not run on any trial layout. The flow code of the trials is in ``flow/lib/balance.tcl``, ``flow/lib/trees.tcl``, ``flow/cts.tcl`` and ``flow/eco.tcl`` at commit 75810d7, with each step behind a setting in ``flow/settings.tcl`` that is off. The trials ran that code before it was committed, with the settings of each row turned on, and trials a to c differed from it in two more ways: their ECO stage had one round, and trial c routed the upper tree nets at twice the width, which the commit does not hold. Each trial started from the synthesized netlists of the clean clone of commit 5b2e766, which the flow reuses unchanged.

The trials
==========

The balancing step (specification, Clock trees) times the registers at the slow corner after the tree builder and moves buffers one size up or down, hangs late buffers and clock gates one level higher, and takes out single-load buffers, keeping each change only where timing shows the registers come nearer a window of 0.26 ns around their median. It adds no buffer.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings on
     - ``core_clk`` spread, tree stage / routed (ns), ``base``
     - the same, ``final``
     - mean latency (ns), ``base`` / ``final``
     - worst tree delay (ns), core reset / ``scan_en``, ``base``; ``final``
     - other
   * - release 1.1 (r10, r11)
     - none
     - 0.56 / 0.610
     - 0.41 / 0.409
     - 2.162 / 2.089
     - 2.078 / 2.321; 2.700 / 2.417
     - overflow 37 and 183 tracks
   * - a
     - balancing at the tree stage (``clock_balance_passes 6``)
     - 0.34 / 0.507
     - 0.28 / 0.485
     - 2.138 / 2.101
     - 2.110 / 2.599; 2.633 / 3.058
     - ``final`` setup +0.041 ns
   * - b
     - a, leaves sized again after loads move to them (``tree_leaf_resize 1``), and balancing by size in a single ECO round
     - 0.34 / 0.434
     - 0.28 / 0.299
     - 2.120 / 2.099
     - 2.211 / 2.363; 3.177 / 2.778
     - ``final`` hold at the fast corner -0.013 ns on a scan path whose capture clock the ECO's rerouting had moved
   * - c
     - a and b's leaf sizing, tree nets from level 2 up at twice the wire width, no ECO balancing
     - 0.34 / 0.477
     - 0.28 / 0.497
     - 2.142 / 2.083
     - 3.946 / 2.924; 4.329 / 2.928
     - overflow 48 and 542 tracks; the wide nets took longer, not shorter
   * - d
     - b, with tree groups above the two lowest levels within 600 um (``tree_upper_span 600``), and ECO balancing in the first of two rounds, a larger buffer only where it fits in its row
     - 0.28 / 0.482
     - 0.26 / 0.438
     - 2.204 / 1.885
     - 2.171 / 2.338; 2.184 / 2.867
     - overflow 40 and 80 tracks; ``final``'s cells 1,312,942 um2 (54.19% with the macros)
   * - f
     - d, and each buffer that a clock gate drives alone moved beside its gate (``gate_buffer_reach 20``)
     - 0.32 / 0.567
     - 0.26 / 0.532
     - 2.170 / 1.915
     - 2.331 / 3.384; 2.310 / 2.639
     - ``final`` setup -0.025 ns and hold -0.026 ns, overflow 448 tracks

The tree-stage spread is that of the balancing step's last pass, on the placed wires, and the routed one that of the flow's final report, on the extracted layout. Release 1.1's tree-stage figure is the builder's tree before balancing and repair, timed on the placed wires of runs r10 and r11's placements.

What the trials showed
======================

- Balancing at the tree stage reached 0.26 to 0.34 ns in every trial, and routing undid it. Between the tree stage's database after repair and the routed layout before the ECO, in ``base`` of trial d, the registers moved by -0.10 ns on average with a standard deviation of 0.085 ns, and whole gated branches by up to 0.30 ns either way. A gate's branch moved most where the gate, which has only a weak output, drove its first buffer over 100 to 400 um of wire (output slew up to 0.49 ns at the slow corner in ``base``). Moving that buffer beside its gate (trial f) did not narrow the routed spread.
- Balancing again by size on the extracted wires of the routed layout brought ``final`` to 0.299 ns in trial b, but the ECO's rerouting then moved a capture clock and left a hold miss of 13 ps at the fast corner. With a second ECO round that repairs on the first round's own extraction and a check that a larger buffer fits where it stands (trial d), hold was met, but the size changes alone narrowed the routed spread by 0.07 to 0.13 ns only. In a first run of trial d, whose fit check did not yet see the macros' halos, a buffer made larger beside a macro was legalized 265 um away, and its gate's branch arrived 0.4 ns late.
- The single-load buffers of ``core_clk`` fell from 133 to 91 in ``base`` and rose from 67 to 84 in ``final`` (trial d), since the placement changed with the trees. Taking out each one in turn, and putting it back where that widened the registers' excess or spread, took out only 0 to 15 of them in the trials: the rest balance a branch or repeat a long wire. Taking out all 47 of ``final``'s single-load buffers within 80 um of their load before balancing, on the tree stage's database of run r11's placement at four threads, left the tree stage at 0.386 ns, against 0.280 ns with them.
- The worst tree delay swings with routing: the core reset's level-3 net in ``final`` (one ``sg13g2_buf_16`` driving eight buffers over 1,000 by 1,200 um, 4.3 mm of wire) took 0.70 ns in run r11, 1.19 ns in trial b and 1.46 ns at twice the width in trial c. Limiting the upper groups to 600 um (trial d) kept both trees within 2.9 ns in both revisions.
- The balancing cost area: ``final``'s clock tree grew from 35,406 to 42,305 um2 and its hold cells from 36,108 to 37,558 um2 in trial d, so its utilization rose from 54.03% to 54.19%.

No trial met the 0.30 ns skew target on a routed layout, and none met every other target of release 1.1 at once, so all these steps are off, the layouts of release 1.1 stand, and the targets stay in ``signoff/pending`` with these trials as further attempts. With the steps off, the flow at commit 75810d7 rebuilt the layouts of runs r10 and r11: its cts, route and final DEF files of both revisions equal those of the clean clone of commit 5b2e766 line for line but for the header, and the ECO's second round found nothing to repair.

The flow's clock report
=======================

The router's timer does not mark the SRAMs as macros, so the flow's clock report counted their 17 clock pins among the registers, and its spread ran from an SRAM's led clock pin: 1.939 to 2.611 ns in ``base`` and 1.650 to 2.370 ns in ``final`` in runs r10 and r11. It now asks the database, and gives 2.001 to 2.611 ns (0.610) and 1.961 to 2.370 ns (0.409), equal to sign-off's ``clock_skew_ns`` of those runs within 1 ps. It also counts the buffers of each clock's tree that drive a single load, apart from the SRAMs' planned lead buffers: 133 in run r10's ``base`` and 67 in run r11's ``final`` (one lead buffer each), read by the new report on those layouts. ``signoff/pending`` gave 135 and 69 from an earlier count that took in the lead buffer and ``apb_clk``'s one.
