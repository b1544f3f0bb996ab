======================================================
r18: ECO 1, two-layer fits exempt from the quality cut
======================================================

What was run
============

ECO 1 makes the revision ``eco1`` from ``final``'s routed layout in metal only (the specification, ECO 1). ``make final VARIANT=eco1`` read run r13's ``final`` layout, which the same tree rebuilds (its DEF written with sha256 ``bb1fc0e5...``), joined 19 spare cells in metal, and routed again only the nets whose pins changed, with every other net held as fixed special wiring. Of the 46 such nets, the route ended with violations against four held nets that cross the pins of the used spares, so those four were routed again as well, in a third pass. The new wiring was spliced into ``final``'s DEF, whose other lines are unchanged: the splice found 49 nets that differ from ``final``'s and none that it did not take. The patched RTL (``eco/eco1.patch``) was synthesized as the other revisions are.

Sign-off of ``eco1`` on the sources of commit 709d75a, run in the working tree on the layout that the same make rules built (``signoff run signoff/ananas_trg.eco1.toml -D variant=eco1 -D build=build/eco1 --record``), gave SIGNOFF PASS with 30 checks passed, and wrote ``eco1``'s figures into ``runs/signoff.csv``. A first run, before the frozen table held the right layers, failed ``frozen`` on the layers it listed and ``record``, which had no row yet, and passed every other check.

From a clean clone of commit 179e4dd, ``make signoff`` then built ``base`` and ``final`` side by side and ``eco1`` on ``final``'s layout, signed off ``base`` and ``final`` side by side and ``eco1`` after them, and ran the project's own scripts on each. ``make`` exited 0 after 131 minutes:

.. code-block:: text

   SIGNOFF PASS ananas_trg-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ananas_trg-final: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ananas_trg-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed   (eco1)
   PASS  record       17 of 17 items passed   (eco1)

Every script passed on all three: the floorplan check (at placement for ``base`` and ``final``, on the routed layout for ``eco1``), the routed constraints and crossings in both modes, the views check (36 items each), the strict antenna check (worst metal ratio 196.5 in ``base`` and 199.8 in ``final`` and ``eco1``, against 200), and the scan shift and four-state reset simulations. The clone had no locked files beside it, so the lock check had nothing to compare there; in the project's own checkout ``signoff lock`` and a ``lock`` run of each configuration passed. The DEFs of all three revisions are byte-identical to those of the working tree's build, and ``base``'s and ``final``'s sign-off figures equal run r13's, so the tree still rebuilds the released layouts. Run r13's DEF was not kept, so that rests on those figures and on the flow files, which are unchanged since commit 101e638 but for the balancing steps that are off. ``make ci`` of commit 93e8b4b passed its 17 steps in 599 s.

.. image:: r18_eco1_nets.png
   :width: 600
   :alt: the nets that ECO 1 routed again, over the cells between u_fit's used-layer copies and quality_ok

The picture shows the router's own layout for the ECO, in which only the rerouted nets have wires, over the cells from x = 1,792 to 2,390 um and y = 62 to 539 um (``make eco-picture VARIANT=eco1``). The whole layout is in ``r18_final_eco1.png``.

Spare cells used
================

Each cell is the nearest free spare of its kind to the cells it joins. The distance is from the spare to the driver of each net it reads, along x and y, from ``build/eco1/edit/spares.txt``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - At (um)
     - Reads (distance to the driver, um)
   * - ``spare_7_1_xor0``, ``spare_7_1_xor1``, ``spare_7_1_mux0``
     - adder 1
     - 2,310 to 2,320, 300.5
     - ``used_e28[0]`` (114, 124), ``used_e28[1]`` (122), ``used_e28[2]`` (270, 276)
   * - ``spare_7_2_xor0``, ``spare_7_2_xor1``, ``spare_7_2_mux0``
     - adder 2
     - 2,310 to 2,320, 493.3
     - ``used_e28[3]`` (153, 163), ``used_e28[4]`` (312), ``used_e28[5]`` (181, 187)
   * - ``spare_7_0_xor0``, ``spare_7_0_xor1``, ``spare_7_0_mux0``
     - adder 3
     - 2,310 to 2,320, 107.7
     - the sums of adders 1 and 2 (197, 389), ``used_e28[6]`` (337, 343)
   * - ``spare_6_1_xor1``, ``spare_6_1_xor0``, ``spare_6_1_mux0``
     - adder 4
     - 2,002 to 2,012, 300.5
     - the carries of adders 1, 2 and 3 (309 to 315, 508, 501 to 512)
   * - ``spare_7_1_oai0``, ``spare_7_1_inv1``
     - fewer than three, first part
     - 2,313 to 2,332, 296.7
     - sum 3 (207), ``used_e28[7]`` (46), sum 4 (334)
   * - ``spare_6_1_nor1``
     - fewer than three
     - 2,016.5, 296.7
     - carry 4 (9), the first part (297)
   * - ``spare_6_2_mux0``, ``spare_6_2_flop1``
     - ``few_layers_e29`` and its hold
     - 2,011, 493 to 497
     - fewer than three (201), ``go_e28`` (123), the core reset net ``rst_tree_core_0_261_net`` (190), the leaf ``clknet_leaf_340_clk``
   * - ``spare_6_2_aoi0``, ``spare_6_2_inv0``
     - the new ``D`` of ``quality_ok``
     - 2,003 to 2,019, 489.5
     - ``few_layers_e29`` (15), ``go_e30`` (122), the old ``D`` (252)

The flop's clock leaf was chosen among the leaves with room within 500 um by its clock arrival, 0.810 ns at its earliest against 0.810 ns at ``quality_ok``. In a trial that took the nearest leaf instead (``clknet_leaf_36_clk``), the flop's clock came 0.31 ns before ``quality_ok``'s at the fast corner, and the new path into ``quality_ok`` had 26 ps of hold slack (DR-53). The chosen leaf's centre is 340 um from the flop, and that wire gives the flop's clock pin the largest clock slew of the block, 126.3 ps at the typical corner against sign-off's 150 ps.

Nets changed
============

- 19 new nets, named ``eco1_*``.
- The outputs of the eight ``used_e28`` registers, ``go_e28`` and ``go_e30``, each with one or two more loads, and the old ``D`` net of ``quality_ok``, which now feeds the AND-OR-invert gate.
- ``clknet_leaf_340_clk`` (7 loads, now 8) and ``rst_tree_core_0_261_net`` (7, now 8).
- 14 tie nets of the used spares' groups, which lost their inputs. One, ``spare_7_1_tie2_net``, is left with its tie cell alone and has no wire.
- Four held nets whose wires blocked the spares' pins: ``clknet_leaf_323_clk``, ``u_fit._00206_``, ``u_fit._06181_`` and ``u_quality_stage.u_quality.residual_q[3][4]``.

The rerouted nets hold 7,248 um of wire in the last pass. Sign-off's wire length grew by 5,421 um, from 5,085,470 to 5,090,891 um, because the tapped and freed nets lost their old wires. Sign-off's ``frozen`` check gave:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 49
   base_layers, pins, pin_order, outline, clock_tree: 0 changes
   layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes

The clock tree counts no change, with ``spare_6_2_flop1`` listed under ``except``. The changed mask layers, counted from the two GDS files, are Metal1 to Metal5 and Via1 to Via4 (the integration notes, ECO 1).

New paths
=========

Flow timing on the extraction of the ECO layout (``build/eco1/reports/eco1.paths.rpt``), with sign-off's uncertainty, over every path through a new net. Each mode has two endpoints, the spare flop and ``quality_ok``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``func``
     - ``shift``
     - Worst path
   * - setup, slow
     - +2.354 ns
     - +34.038 ns
     - ``used_e28[4]`` through adders 2 to 4 to the flop
   * - setup, slow, into ``quality_ok``
     - +2.967 ns
     - +34.651 ns
     - ``total_q[12]`` through the compare and the new gates
   * - hold, slow
     - +0.678 ns
     - +0.678 ns
     - the flop's own hold loop
   * - hold, fast
     - +0.240 ns
     - +0.240 ns
     - ``go_e28`` to the flop
   * - hold, fast, into ``quality_ok``
     - +0.304 ns
     - +0.304 ns
     - the flop through the new gates

No spare buffer was needed for hold.

``final`` against ``eco1``
==========================

Sign-off's figures for every row of the README's table. ``final`` is run r13's (commit 101e638), ``eco1`` this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final``, r13
     - ``eco1``, r18
   * - setup, ``func`` / ``shift`` (ns)
     - +0.484 / +3.403
     - +0.484 / +3.403
   * - hold, slow / fast (ns)
     - +0.228 / +0.071
     - +0.226 / +0.071
   * - recovery ``func`` / ``shift``, removal fast (ns)
     - +4.166 / +3.602 / +0.366
     - +4.166 / +3.601 / +0.366
   * - latency, throughput
     - 32 cycles, 3.0 cycles a candidate
     - the same
   * - utilization
     - 53.94%
     - 53.94%
   * - ``core_clk`` skew, mean latency (ns)
     - 0.405, 2.086
     - 0.402, 2.086
   * - reset and scan-enable trees (flow)
     - 2.724 ns, 2.437 ns
     - 2.724 ns, 2.437 ns, with one more load on one core reset net
   * - clock buffers with one load (flow)
     - 67
     - 67
   * - power, of it the clock tree
     - 45.9 mW, 11.4 mW
     - 45.9 mW, 11.4 mW
   * - spare cells
     - 48 groups, 672 cells
     - 19 used, 653 free
   * - outline, pins
     - base's
     - final's, held by ``frozen``
   * - cells after synthesis, placed
     - 52,588, 65,886
     - 52,531 (the patched RTL), 65,886
   * - static IR drop
     - 0.216%
     - 0.216%
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - clocks: port skew, slew
     - 0.107 ns, 79.3 ps
     - 0.105 ns, 126.3 ps (the spare flop's clock pin)
   * - crossings
     - 44 in, 36 out, all timed
     - the same
   * - mutants, of them in control
     - 90%, 95%
     - 93.3% (28 of 30), 100% (20 of 20)
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8% (1,079 of 1,081), 99.7% (338 of 339)
   * - global-route overflow
     - 183 tracks
     - final's global routes, not run again

The patched RTL synthesizes to 57 fewer cells than ``final``'s, because synthesis restructures the cut, while the layout keeps ``final``'s cells. The two survivors of ``eco1``'s mutants lie outside the change: the test-mode bypass of ``u_apb.u_bus_reset`` and ``u_fetch.aligned_e10``.

Not run or not checked
======================

- The spare flop is not in a scan chain, so it is not scan-tested, and no test pattern was made for ``eco1``.
- The global route was not run again for the whole layout, so no overflow figure belongs to ``eco1``.
- A load of the exemption register one edge early cannot be told apart by any test (the verification description, ECO 1), and a mutant of its reset is expected to survive, since only equivalence sees it (DR-51).
