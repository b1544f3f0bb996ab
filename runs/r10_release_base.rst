=========================================
Run 10: release 1.1, base, commit 5b2e766
=========================================

``make signoff`` in a clean clone of commit 5b2e766 built both revisions from nothing and signed them off side by side. This record covers ``base`` and the study behind release 1.1 (planned reset and scan-enable trees, a balanced clock tree, flow timing on sign-off's extraction, area recovery and spare cells). Run r11 covers ``final``.

The figures of 1.0 come from runs r08 and r09, and the cell classes of 1.0 from the same flow rebuilt at commit aaa046c, which gave the same areas to the square micron.

First runs
==========

The whole sign-off of commit d87bbf0, in another clean clone, failed ``base`` on hold at the fast corner::

    FAIL  slack        37 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.013649 ns (at least 0), strip_bcid[75] to
            u_charge[6].u_buffer.port_bcid[3]$_DFF_PN0_/D; 6 of 23248 endpoints miss, by 0.04656 ns in all

The flow's own final report gave +0.033 ns of hold at the fast corner on the same parasitics. The input budgets are set against the clock arrival of a reference register near the clock's mean. Sign-off, which times one corner at a time, took one whose fast-corner clock came 0.19 ns before the capture register's. The flow times both corners in one session, which the tool notes warn can mix the corners' latencies, and that is the likely cause of the difference. The path was not timed apart in the flow to confirm it. The ECO stage now gives the 688 registers behind the pad and strip inputs 50 ps more hold margin (commits 6586b1f and 883803b). It added 287 hold cells in ``base`` and 266 in ``final``. In the same clone, pulled to commit 883803b, make rebuilt the ECO stage and everything after it, and sign-off passed every check of ``base``. ``final`` then failed only its record of run r09's figures (run r11), which commit 5b2e766 renews, and no input of the layouts changed between 883803b and 5b2e766.

Result
======

``make signoff`` of the clean clone of commit 5b2e766::

    SIGNOFF PASS ananas_trg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r08, aaa046c)
     - 1.1 (r10)
   * - setup, func and shift at the slow corner (ns)
     - +0.676, +0.394
     - +0.228, +3.995
   * - hold at the slow and fast corners (ns)
     - +0.245, +0.089
     - +0.206, +0.033
   * - recovery at the slow corner, removal at the fast corner (ns)
     - +1.067, not recorded
     - +5.014, +0.318
   * - ``core_clk`` mean latency, sign-off's ``clock_skew_ns`` (ns)
     - 2.138, 0.664
     - 2.162, 0.610
   * - port registers from the mean, clock slew at the registers
     - 0.259 ns, 107.0 ps
     - 0.243 ns, 127.6 ps
   * - power on the workload, of it the clock tree (mW)
     - 45.0, 11.6
     - 44.7, 11.3
   * - static IR drop, worst rail
     - 0.141% (1.69 mV)
     - 0.171% (2.05 mV)
   * - cells after synthesis, placed
     - 49,717, 66,879
     - 49,717, 62,578
   * - utilization, placed (floorplan check) and routed (sign-off)
     - 50.5%, 52.96%
     - 51.2%, 52.91%
   * - global route overflow, pinned seed (tracks / gcell edges)
     - 50 / 32
     - 37 / 28

The worst paths at the slow corner in ``func``:

- setup: ``u_charge[2].u_buffer.written_q`` to ``u_charge[2].u_buffer.word1[9]``, +0.228 ns;
- recovery: ``u_core_reset.sync`` to ``u_charge[4].u_buffer.strips_e15[19]``, +5.014 ns;
- hold at the fast corner: ``strip_charge[160]`` to ``u_charge[6].u_buffer.port_charge[16]``, +0.033 ns;
- removal at the fast corner: ``u_apb.u_core_reset.sync`` to ``u_apb.req_wdata[14]``, +0.318 ns.

Setup in ``func`` is 0.45 ns below 1.0's, on a path inside one charge buffer. Its cause was not traced, and the path meets with the specification's uncertainty and derate. Setup in ``shift`` rose from +0.394 to +3.995 ns, because ``rst_n`` now reaches the registers through the planned tree.

Trees
=====

The reset and scan-enable trees were built in six trial layouts before this run. Each row is the flow's final report on OpenROAD's extraction at the slow corner, or its estimate after the clock tree where the row says so.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core reset (ns)
     - ``scan_en`` (ns)
     - ``core_clk`` latency, spread (ns)
   * - commit a4a1e9a
     - trees with leaves by zone, the top buffer beside the root, loads 50 to 500 fF
     - 1.700 (final 2.950)
     - 3.008 (final 2.920)
     - 2.243, 0.590 (final 2.267, 0.518)
   * - upper fanout 4
     - four loads a buffer above the zoned levels
     - 2.626 (tree stage)
     - 3.209 (tree stage)
     - 2.272, 0.644 (tree stage)
   * - leaf span, gate distance
     - leaf groups at most 300 um, a late gate moved at most 300 um, spares in the regions
     - 2.951 (tree stage)
     - 3.563 (tree stage)
     - 2.317, 0.804 (tree stage)
   * - top at the centre
     - leaf span, the top buffer at the tree's centre with a driver beside the root
     - 1.954 (final 2.580)
     - 2.797 (final 3.065)
     - 2.111, 0.658 (final 2.152, 0.679)
   * - loads moved after the tree
     - the above, and loads far from their leaf moved to a nearer leaf after the clock tree
     - 2.247
     - 2.340
     - 2.092, 0.625
   * - region join
     - the above, and cells left in a centroid region join it
     - 2.230 (final 2.815)
     - 2.509 (final 3.001)
     - 1.929, 0.791 (final 2.000, 0.512)
   * - r10 and r11
     - the above, with ``sg13g2_buf_2`` kept to leaves of at most 30 fF
     - 2.078 (final 2.700)
     - 2.321 (final 2.417)
     - 2.162, 0.673 (final 2.089, 0.720)

Three causes were found by tracing the worst load of each tree back to its root. Legalization pushed every cell that global placement had left inside a centroid region, but that was not a member, out of the region, by up to 450 um, tree buffers and candidate output registers among them. The clock tree builder moved clock gates by up to 890 um from the scan-enable leaves that served them. The top buffer beside the root drove wires across the whole die, which took up to 1.25 ns. The upper fanout of four and the distance limit on moved gates made the trees and the clock worse and were dropped.

Clock tree
==========

The skew target of 0.30 ns was not met. The builder was given a skew bound of 0.3 ns with no skew on purpose and no useful skew, and late clock gates were moved up the tree. Against 1.0, sign-off's ``clock_skew_ns`` fell from 0.664 to 0.610 ns in ``base`` and from 0.964 to 0.408 ns in ``final``, and the flow's spread over all registers is 0.673 and 0.720 ns. Across the trials above the spread moved between 0.51 and 0.80 ns with placement, and the builder's own options on one placed layout gave 0.56 ns at best (tree without skew on purpose), 0.60 ns with copies of the clock gates, 0.70 ns with a cluster diameter of 60 um and 0.81 ns with its defaults. The tree holds 135 buffers with a single load in ``base`` (69 in ``final``), which the builder adds as delay to balance short branches. Both stand in ``signoff/pending``.

Flow timing against sign-off
============================

The routed stage, the ECO stage and the final report now time the layout on OpenROAD's extraction with the kit's rules and sign-off's corner scaling.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow, final report
     - sign-off
   * - setup at the slow corner, func (ns)
     - +0.141
     - +0.228
   * - hold at the slow corner (ns)
     - +0.215
     - +0.206
   * - hold at the fast corner (ns)
     - +0.049
     - +0.033
   * - ``core_clk`` mean latency at the slow corner (ns)
     - 2.162
     - 2.162

The flow's setup is 87 ps below sign-off's. The flow times with ``scan_en`` and ``test_mode`` free, as the layout constraints leave them, where sign-off holds them constant in each mode, and the difference was not traced path by path. Its hold at the fast corner is 16 ps above sign-off's, most likely because it times both corners in one session (design review, DR-31). The ECO's hold margin on the input registers covers that.

Cell classes
============

From ``make cell-classes`` on the layouts of release 1.0 (rebuilt at commit aaa046c) and of this run. Each entry is cells / area in um2. The 1.1 routed column is the layout before the ECO stage, and the final columns are the layouts after it. The 1.1 synthesis is that of 1.0.

``base``, cells and area (um2) at synthesis, placement and the final layout, release 1.0 (commit aaa046c) against 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 synthesis
     - 1.0 placed
     - 1.0 final
     - 1.1 placed
     - 1.1 routed
     - 1.1 final
   * - logic
     - 38,239 / 364,669
     - 34,112 / 329,491
     - 34,085 / 329,597
     - 34,360 / 331,892
     - 34,360 / 332,714
     - 34,360 / 332,714
   * - flops (scan)
     - 11,356 / 557,474
     - 11,356 / 722,325
     - 11,356 / 722,329
     - 11,356 / 722,351
     - 11,356 / 722,572
     - 11,356 / 722,572
   * - clock gates
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
   * - ties
     - 18 / 131
     - 373 / 2,707
     - 2,280 / 16,547
     - 394 / 2,859
     - 393 / 2,852
     - 393 / 2,852
   * - port buffers
     - 0 / 0
     - 80 / 1,161
     - 523 / 7,591
     - 81 / 1,176
     - 523 / 7,591
     - 523 / 7,591
   * - reset trees
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,590 / 23,830
     - 1,590 / 23,830
     - 1,590 / 23,830
   * - scan-enable tree
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,714 / 25,456
     - 1,714 / 25,456
     - 1,714 / 25,456
   * - clock tree
     - 0 / 0
     - 0 / 0
     - 2,120 / 36,903
     - 0 / 0
     - 2,180 / 37,148
     - 2,180 / 37,148
   * - repair
     - 0 / 0
     - 10,264 / 74,761
     - 12,999 / 97,660
     - 6,106 / 44,369
     - 6,501 / 47,568
     - 6,502 / 47,566
   * - hold
     - 0 / 0
     - 0 / 0
     - 3,396 / 39,467
     - 0 / 0
     - 2,641 / 32,129
     - 2,928 / 34,267
   * - ECO
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - spares
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 912 / 14,022
     - 912 / 14,022
     - 912 / 14,022
   * - antenna diodes
     - 0 / 0
     - 0 / 0
     - 16 / 87
     - 0 / 0
     - 16 / 87
     - 16 / 87
   * - total
     - 49,717 / 925,482
     - 56,289 / 1,133,653
     - 66,879 / 1,253,389
     - 56,617 / 1,169,163
     - 62,290 / 1,249,178
     - 62,578 / 1,251,314

``final``, cells and area (um2) at synthesis, placement and the final layout, release 1.0 (commit aaa046c) against 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 synthesis
     - 1.0 placed
     - 1.0 final
     - 1.1 placed
     - 1.1 routed
     - 1.1 final
   * - logic
     - 40,713 / 390,767
     - 36,569 / 355,434
     - 36,342 / 353,503
     - 36,888 / 358,172
     - 36,604 / 356,515
     - 36,604 / 356,515
   * - flops (scan)
     - 11,753 / 576,959
     - 11,753 / 747,576
     - 11,753 / 747,649
     - 11,753 / 747,524
     - 11,753 / 747,736
     - 11,753 / 747,736
   * - clock gates
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
     - 104 / 3,208
   * - ties
     - 18 / 131
     - 373 / 2,707
     - 2,280 / 16,547
     - 415 / 3,012
     - 416 / 3,019
     - 416 / 3,019
   * - port buffers
     - 0 / 0
     - 81 / 1,176
     - 490 / 7,112
     - 81 / 1,176
     - 491 / 7,127
     - 491 / 7,127
   * - reset trees
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,655 / 24,803
     - 1,655 / 24,803
     - 1,655 / 24,803
   * - scan-enable tree
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1,781 / 26,445
     - 1,781 / 26,445
     - 1,781 / 26,445
   * - clock tree
     - 0 / 0
     - 0 / 0
     - 2,237 / 38,398
     - 0 / 0
     - 2,150 / 35,406
     - 2,150 / 35,406
   * - repair
     - 0 / 0
     - 10,375 / 76,127
     - 13,334 / 100,645
     - 6,067 / 43,566
     - 6,782 / 50,596
     - 6,782 / 50,596
   * - hold
     - 0 / 0
     - 3 / 47
     - 4,063 / 46,900
     - 1 / 15
     - 2,629 / 31,670
     - 3,186 / 36,108
   * - ECO
     - 0 / 0
     - 0 / 0
     - 8 / 363
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - spares
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 912 / 14,022
     - 912 / 14,022
     - 912 / 14,022
   * - antenna diodes
     - 0 / 0
     - 0 / 0
     - 33 / 180
     - 0 / 0
     - 38 / 207
     - 38 / 207
   * - total
     - 52,588 / 971,065
     - 59,258 / 1,186,275
     - 70,644 / 1,314,506
     - 59,657 / 1,221,940
     - 65,315 / 1,300,754
     - 65,872 / 1,305,192

In ``base``, the placer's own repair buffers (``rebuffer``, 58,553 um2 placed in 1.0) are taken off after the trees are built, and repair after placement puts back 12,920 um2 of them. The trees take 49,286 um2 in place of the placer's chains. The ties that route-stage repair added back (1,907 cells in 1.0) are shared again. Hold cells fell from 39,467 to 34,267 um2, because the extra hold margin now applies to the SRAM pins and the input registers alone. The spares add 14,022 um2 with their ties.

Global routing
==============

The pinned seed ends with 37 tracks of overflow on 28 gcell edges, and seeds 2 and 3 with 41 and 30 (global routing of the route stage with ``PLACE_SEED``, stopped after it). The overflow stays at the south channel's west mouth and the column gap's ends, and stands in ``signoff/pending``.

The project's own scripts on this layout, in the same ``make signoff``, passed::

    PASS utilization: 51.2% (cells 1169163 um2, macros 1298382 um2, core 4818636 um2), target 48.0 to 52.0%
    PASS scan chains: 11356 of 11356 scan flops in 8 chains
    check_flow: all passed
    check-views: 36 passed, 0 failed
    PASS antenna-strict: 0 nets at or over a limit, none above 1.1 times it, worst metal ratio 199.2 on u_charge[4].u_buffer._0009_
    SCAN SHIFT PASS: 8 chains, 4862 cycles
    RESET X PASS: no unknown output in 575 samples after reset, every read known

The worst port of the views check is ``apb_paddr[3]``, whose setup slack is 9.9 ps lower through the slow timing model than in flat timing, within the bar of 10 ps by 0.1 ps (design review, DR-32). ``make signoff`` exited 0.

Not run
=======

The kit's extra DRC rules and density, and the SRAMs' insides in DRC and LVS (black boxes). ``signoff run --release`` was not run, because ``signoff/pending`` is not empty. ``signoff lock`` gave LOCK PASS (111 locked files).
