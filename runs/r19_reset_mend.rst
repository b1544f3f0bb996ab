=================================================================
r19: reset crossings mended, one Liberty, every revision laid out
=================================================================

What changed
============

Two reset crossings were mended in the RTL (design review DR-54 and DR-55, commit 0c4c86d), and synthesis, the flow, the views and sign-off now read one Liberty, the PDK's own, named by the ``liberty`` entry of the sign-off configuration (DR-56, commits 5b3ce38 and 490eaa9). Before, synthesis and the flow read the PDK's standard cells (revision 0.1.4) while sign-off and the views read the platform's copy (0.1.3), and sign-off the platform's view of the 256x64 SRAM. Every stage key now holds the Liberty files, so the change rebuilt every revision from synthesis on, with the floorplan, pin placement, seed and flow settings of release 1.2.

Two flow changes came out of the first builds:

- In ``final``, placement's repair took over the inverter between the APB domain's copy of the core reset and the ``STATUS`` synchronizer's data input, and the planned tree builder stopped on a load behind an odd number of repair inverters. Such an inverter is now kept whole as one load of the net (commit b69f63a). ``base``'s placement after the step was byte-identical with and without the change.
- The first clean sign-off of ``final`` failed ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``power``, ``ir`` and the constraint checks, all on one line of the extracted SPEF: ``[ERROR STA-1670] ... slow_1p08V_125C.spef line 49327, syntax error``. Repair had named a net that it split from a tie net of the reset-less SRAM pin registers ``u_charge\_5\_.u_buffer._2217__split23681``. The ECO stage now drops such escapes from net names before it writes the layout (commit 6411cd0). ``base`` passed that run with 28 checks. A partial sign-off of the renamed ``final`` (``--only parasitics,slack``) then passed, with +0.174 ns setup and +0.017 ns hold.

The locked reset-upset bench failed on a first form of the mend, whose completion logic saw the core reset only through the ``STATUS`` synchronizer: in its band map ``HIGH`` write case at 12, 14 and 16 cycles, a write still waiting for ``apb_pready`` completed from the acknowledge that the synchronizer carried and was not made again. The mend of commit 0c4c86d clears the ready of a core-domain transfer with the request at once, and the bench passes there for seeds 1 to 5.

Sign-off
========

From a clean clone of commit 58bdcec, ``make signoff SIGNOFF_ARGS=--record`` built ``base`` and ``final`` side by side and ``eco1`` on ``final``'s layout, signed off ``base`` and ``final`` side by side and ``eco1`` after them, ran the project's own scripts on each, and wrote the figures into ``runs/signoff.csv``. ``make`` exited 2 after 197 minutes, because of one item of the views check:

.. code-block:: text

   SIGNOFF PASS ananas_trg-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ananas_trg-final: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ananas_trg-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` is not applicable in a run that records. The project's scripts passed on all three revisions (floorplan at placement, flow constraints and crossings on the routed layout, strict antennas with a worst metal ratio of 194.9 in ``base`` and 159.1 in ``final`` and ``eco1`` against 200, scan shift and four-state reset simulations), but for the views check of ``final`` and ``eco1``, which passed 35 of 36 items:

.. code-block:: text

   FAIL liberty slow: 1668 port checks, 1 differ by more than 10 ps, 6 untimed in both
     apb_paddr[3] setup model 10.7348 ns, flat 10.7449 (-10.1 ps)

The model errs by 0.1 ps beyond the check's limit, on the pessimistic side, with 10.7 ns of slack. It was not mended, and the check was left as it is. The item was listed in ``signoff/pending`` after this run, under ``check_views_liberty``. The clone had no locked files beside it, so the lock check had nothing to compare there; in the project's checkout ``signoff lock`` passed. The figures that this run wrote into ``runs/signoff.csv`` are the ones committed with this record. The pictures are from this run's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` r19 (r13)
     - ``final`` r19 (r13)
     - ``eco1`` r19 (r18)
   * - Setup, func and shift, slow (ns)
     - +0.302, +4.012 (+0.217, +3.854)
     - +0.174, +3.883 (+0.484, +3.403)
     - +0.175, +3.883 (+0.484, +3.403)
   * - Hold, slow and fast (ns)
     - +0.183, +0.036 (+0.210, +0.031)
     - +0.160, +0.017 (+0.228, +0.071)
     - +0.160, +0.015 (+0.226, +0.071)
   * - Utilization
     - 52.65% (52.83%)
     - 53.95% (53.94%)
     - 53.95% (53.94%)
   * - ``core_clk`` skew, mean latency (ns)
     - 0.412, 1.819 (0.614, 2.176)
     - 0.426, 1.870 (0.405, 2.086)
     - 0.426, 1.870 (0.402, 2.086)
   * - Power, of it the clock tree (mW)
     - 44.7, 11.2 (44.7, 11.3)
     - 46.3, 11.7 (45.9, 11.4)
     - 46.3, 11.7 (45.9, 11.4)
   * - Cells after synthesis, placed
     - 49,941, 61,888 (49,717, 62,586)
     - 52,692, 65,883 (52,588, 65,886)
     - 52,688, 65,883 (52,531, 65,886)
   * - Mutants, all and control
     - 93%, 85% (90%, 95%)
     - 93%, 90% (90%, 95%)
     - 93%, 90% (93%, 100%)

The flow's own figures, from its final reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``final``
     - ``eco1``
   * - Global route overflow, pinned seed
     - 41 tracks on 22 gcell edges
     - 121 tracks on 59 gcell edges
     - final's global routes
   * - Core reset and ``scan_en`` trees, worst delay at slow (ns)
     - 2.859, 2.766
     - 2.818, 3.063
     - 2.818, 3.065
   * - ``core_clk`` buffers with one load
     - 63
     - 73
     - 73

``final``'s scan-enable tree misses the specification's 3.0 ns by 63 ps, where run r13's reached 2.437 ns, so it stands in ``signoff/pending`` with the three targets that release 1.1 left open. ``base``'s mean latency, open since release 1.1, is met. The new placement moved both figures; the flow's two steps that bound the trees' upper spans and size their leaves again are off and were not tried on these layouts.

The sign-off bench leaves two new mutants alive in all three revisions, ``apb_pslverr`` without its reset and the band map SRAM's enable stuck at 1. The reset crossing bench catches both on mutated copies of the RTL (commit 32f4458), but sign-off's mutants do not run it (the verification description, Known weaknesses).

ECO 1
=====

``make final VARIANT=eco1`` read the new ``final`` layout and took the same 19 spare cells as in run record r18, since the spare grid and the tapped registers did not move far: the flop ``spare_6_2_flop1`` joins ``clknet_leaf_430_clk``, whose clock reaches it at 0.733 ns against 0.733 ns at ``quality_ok``, 94 um from its centre, so ``frozen.except`` still names the right flop. Of the 46 nets to route, the first pass ended with six violations against three held nets that cross the used spares' pins (``_2688_``, ``net19343`` and ``rst_tree_core_0_607_net``), which were freed and routed again in a second pass. The splice found 49 nets that differ from ``final``'s and none that it did not take. The new paths have +1.949 ns of setup at the slow corner and +0.669 and +0.243 ns of hold at the slow and fast corners, in both modes. Sign-off's ``frozen`` check found no cell added, removed, resized or moved and no change to the pins, pin order, outline, clock tree or the layers above Metal5, with 49 nets routed again, and the wire length grew from 5,327,741 to 5,332,333 um. The changed mask layers are listed in the integration notes, ECO 1. The flop's clock pin now has 76.7 ps of slew, against 126.3 ps on the leaf that run r18 chose.

.. image:: r19_eco1_nets.png
   :width: 600
   :alt: the nets that ECO 1 routed again on the layout of release 1.3

The whole ``base`` and ``final`` layouts are in ``r19_final_base.png`` and ``r19_final_final.png``.

Not run
=======

Global routing on seeds 2 and 3 was not run again. The kit's extra DRC rules, density and the SRAMs' insides are not checked, as in every release. The reset crossing bench runs on the RTL only.
