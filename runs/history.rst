===============
Release history
===============

Each release is named by its commit. The tags ``v1.0``, ``v1.1`` and ``v1.1.1`` point at those commits, but a fresh clone may not carry them.

Release 1.0
===========

Release 1.0 is commit aaa046c. From a clean clone of it, ``make signoff SIGNOFF_ARGS=--record`` built both revisions on the channel floorplan of run record r07 and gave SIGNOFF PASS for each (run records r08 and r09). The ``core_clk`` skew was 0.664 ns in ``base`` and 0.964 ns in ``final`` at a mean latency of 2.14 ns, the core reset reached its loads through chains of the placer's repair buffers and left 1.07 ns of recovery slack, and ``final``'s routed utilization was 54.22%, over the specification's 54%. Two items stayed open. Global routing ended 50 tracks over its derated capacity in ``base`` and 239 in ``final``, although detailed routing was clean, and ``scan_out[6]`` had 10.6 ps less setup slack through the timing model of ``final`` than in flat timing, where the views check allows 10 ps. A reading of these layouts gave findings R-6 to R-10 of the design review.

Release 1.1
===========

Release 1.1 is commit 5b2e766. It adds planned trees for the resets and the scan enable, a clock tree balanced without skew on purpose, flow timing on sign-off's extraction, area recovery and spare cells for a metal-only change. From one clean clone of the commit, ``make signoff`` built ``base`` and ``final`` and signed them off side by side, with ``final`` compared with the routed ``base`` layout. Both gave SIGNOFF PASS, and the project's own scripts passed on both (run records r10 and r11). Sign-off 1.6d, run again on the same layouts, gave SIGNOFF PASS for both with the same figures (run record r12).

The planned trees of the core reset, the APB and configuration resets and ``scan_en`` reach every load within 2.8 ns of their root. They leave at least 3.60 ns of recovery slack in ``shift`` and 4.16 ns in ``func`` on run r13's layouts, against 1.07 ns in 1.0. The clock tree is built without skew on purpose, and its power is 0.2 and 1.0 mW below 1.0's. Flow timing, the ECO stage and the final report use OpenROAD's extraction, as sign-off does. With the placer's repair buffers taken off, ``base`` places 4,300 fewer cells than 1.0 at the same area, spares included. Both revisions hold 48 groups of spare cells (the specification, Spare cells). The views check of ``final`` passes every item on the new layouts, which closes 1.0's ``scan_out[6]`` item, and ``make cell-classes`` gives a cell count and area by class for each stage. Every sign-off check and project script of 1.0 still passes.

Five targets stayed open: the ``core_clk`` skew of 0.30 ns (0.610 and 0.408 ns), ``base``'s mean latency (2.162 ns against 1.0's 2.14 ns), 135 and 69 single-load buffers in the clock tree as the flow then counted them, ``final``'s routed utilization (54.03%, 1,511 um2 of cells over 54%) and the global-route overflow (37 and 183 tracks on the pinned seed).

Release 1.1.1
=============

Release 1.1.1 is commit a388439, which records run r13 of commit 101e638. After release 1.1 the ECO stage's first round recovers area on paths with more than 0.30 ns of setup slack. From a clean clone of commit 101e638, ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS for both revisions again, and the project's own scripts passed on both (run record r13). Placement, the clock tree and the routing stage are those of runs r10 and r11. ``final``'s routed utilization fell from 54.03% to 53.94%, under the specification's 54%, so that target left ``signoff/pending``. The run's sign-off record is ``runs/signoff.csv``, which commit a388439 adds.

Four targets of release 1.1 stay open in ``signoff/pending``, each with its best figure, its cause and the run records of its attempts: the clock skew of 0.30 ns (0.614 and 0.405 ns), ``base``'s mean clock latency (2.176 ns against 2.14), the clock tree's single-load buffers (133 and 67) and the global-route overflow, which remains on every seed tried although detailed routing is clean. Sign-off's release run (``--release``) was not made, because it needs an empty pending list.

Attempts at the open targets
============================

Clock skew, latency and single-load buffers
-------------------------------------------

The three clock targets were tried together, and the attempts are numbered by the skew. The first three were part of the work on release 1.1 (run record r10). They were a skew bound with no skew on purpose and no useful skew, with late clock gates moved up the tree (0.590 and 0.518 ns of spread at commit a4a1e9a), a distance limit on that move (0.80 ns at the tree stage, with other changes), and the tree builder's own options, which gave 0.56 ns at best at the tree stage.

The fourth (run record r12) was a balancing step after the tree builder, tried with two fixes for the reset and scan-enable trees in five full flows of both revisions. None met the skew target on a routed layout together with the other targets, so they stand in the flow behind settings that are off. The same work corrected the flow's clock report, which no longer counts the SRAMs' clock pins among the registers and now counts the single-load buffers.

The fifth (run record r14) balanced the clock tree on the routed layout in the ECO stage, timed on the extraction. In six trials it reached 0.258 ns in ``final`` with its utilization over 54%, 0.338 ns with it under, and 0.407 ns at best in ``base``. The step is in the flow and off, and with it off the ECO stage rebuilds run r13's layouts unchanged.

The sixth (run record r15) was the router's own repair of the routed clock tree. It left 0.488 and 0.456 ns on sign-off's extraction with hold missed at the fast corner, and was not taken.

The seventh (run record r16) gave each clock gate a copy for each group of its registers within 300 or 400 um, placed at the group. In eight trials the routed spread reached 0.268 ns in ``base`` and 0.306 ns in ``final``, but no trial met the skew target together with the scan-enable tree, hold and utilization targets, so the copies are not in the flow.

The eighth (run record r17) built the clock tree in the flow itself in place of the tree builder, level by level from the registers up, with each clock gate's branch standing in for a level and the buffers sized from the top down on the global routes. In six trials it met ``base``'s mean latency in every routed trial (1.85 to 2.12 ns) and left 0 to 3 single-load buffers from its third trial on. The routed spread stayed at 0.51 to 1.00 ns in ``base`` and 0.51 to 0.59 ns in ``final``, and the larger buffers put ``final`` over 54% utilization, so the tree is not in the flow. Some trials of run records r12, r14 and r16 met ``base``'s latency too, and each of them missed another target.

Global-route overflow
---------------------

The overflow was studied before release 1.0 (run records r05 and r07), and the 110 um channels, via-free mouths and centroid regions of run record r07 are in the floorplan. Release 1.1 brought it from 50 and 239 tracks to 37 and 183 on the pinned seed. Run record r15 tried a wider column gap, every SRAM pin register fixed in its channel and thinned gap ends, at the first global route on three seeds. A 40 um gap with thinned ends came nearest, at 14 and 35 tracks on the pinned seed, and was not taken, so nothing in the flow changed. The clock tree of run record r17 left 32 to 861 tracks in its trials.


Release 1.2
===========

Release 1.2 treats ``final``'s layout as taped out and adds ECO 1, the first change after tapeout (run record r18). It exempts fits of fewer than three used layers from the quality cut, made in metal only on 19 of the spare cells that release 1.1 placed. The RTL, model and testbench change is ``eco/eco1.patch``, which make applies to a copy of the frozen sources, so that make still rebuilds ``base`` and ``final`` as before. The ECO is a scripted stage on ``final``'s routed database that routes only the nets whose pins changed, with four nets whose wires blocked the spares' pins, and holds every other wire. Sign-off of ``eco1`` gave SIGNOFF PASS with its frozen check showing a metal-only change, and the four targets of release 1.1 stay open as they were.

Release 1.3
===========

Release 1.3 mends two reset crossings and the Liberty that the flow timed against, and lays out all three revisions again, on commit 58bdcec (run record r19). A core reset near the ``apb_clk`` edge that took a transfer's acknowledge could complete the transfer with cleared data (DR-54), and a core reset could start an SRAM cycle from partly cleared pins, in test mode at the edge at which ``scan_en`` fell and in functional mode where the reset reached the command address before the SRAM's enable register (DR-55). Synthesis and the flow now read the Liberty that sign-off reads, named once in the sign-off configuration (DR-56). ``base`` and ``final`` were built again from synthesis with the same floorplan, pins and settings, and ``eco1`` is ECO 1 made again by the same stage on the new ``final`` layout, with the same 19 spare cells. The reset crossing bench (``make reset-cross``) fails on release 1.2's RTL and passes on this one.

Not run
=======

No release has run the kit's extra DRC rules, which sign-off leaves out above 10,000 cells, or density, which is left to the chip's fill. The SRAMs' insides are black boxes in DRC and LVS. The timing model's known errors are described in the design review (DR-32); on release 1.3's layouts one of them takes ``apb_paddr[3]`` 0.1 ps beyond the views check's 10 ps in ``final`` and ``eco1``, which stands in ``signoff/pending``.
