=======================================================
r13: area recovery in the ECO stage, both revisions
=======================================================

What was run
============

From a clean clone of commit 101e638, ``make signoff SIGNOFF_ARGS=--record`` built ``base`` and then ``final`` from the RTL, and signed them off side by side, ``final`` against the routed ``base`` layout. Both gave SIGNOFF PASS: ``base`` with 29 checks passed, ``final`` with 30, the lock check included. The ``record`` check had nothing to judge, since the run wrote its figures into ``runs/signoff.csv`` instead; the renewed file is committed with this record (commit a388439). A whole sign-off of ``base`` in the same clone at that commit, without ``--record``, then gave SIGNOFF PASS with 30 checks passed, the ``record`` check's 17 items among them. ``final``'s record was not compared again. The project's own scripts ran after sign-off in the same ``make`` call, and all passed for both revisions: the floorplan check at placement, the routed layout's constraints and crossings in both modes, the views check (36 items each, no model figure more than 10 ps from flat timing), the strict antenna check (worst metal ratio 196.5 in ``base`` and 199.8 in ``final``, against 200), and the scan shift and four-state reset simulations. ``make`` exited 0 after 116 minutes. The flow ran at eight threads, sign-off at seven jobs a revision.

The one change against runs r10 and r11 (commit 5b2e766) is in the ECO stage: its first round now makes cells smaller on paths with more than 0.30 ns of setup slack on sign-off's extraction of the routed layout (``repair_timing -recover_power 100 -setup_margin 0.3``), with every cell between the data ports and their first registers held, so that the block's timing views keep their cells, and the nets it reroutes get the routing stage's antenna repair. The second ECO round, on the first round's own extraction, found nothing to repair in either revision. Placement, the clock tree and the routing stage are those of runs r10 and r11: their DEF files are equal line for line.

.. image:: r13_final_final.png
   :width: 600
   :alt: routed final layout of run r13

Figures against runs r10 and r11
================================

Sign-off's figures at the slow corner unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``, r10
     - ``base``, r13
     - ``final``, r11
     - ``final``, r13
   * - setup, ``func`` / ``shift`` (ns)
     - +0.228 / +3.995
     - +0.217 / +3.854
     - +0.741 / +3.773
     - +0.484 / +3.403
   * - hold, slow / fast (ns)
     - +0.206 / +0.033
     - +0.210 / +0.031
     - +0.229 / +0.071
     - +0.228 / +0.071
   * - utilization (``utilisation_pct``)
     - 52.91%
     - 52.83%
     - 54.03%
     - 53.94%
   * - cell area (um2), placed cells
     - 1,251,314, 62,578
     - 1,247,278, 62,586
     - 1,305,192, 65,872
     - 1,300,908, 65,886
   * - power on the workload, of it the clock tree (mW)
     - 44.70, 11.32
     - 44.67, 11.31
     - 45.92, 11.40
     - 45.90, 11.40
   * - ``core_clk`` mean latency, ``clock_skew_ns`` (ns)
     - 2.162, 0.610
     - 2.176, 0.614
     - 2.090, 0.408
     - 2.086, 0.405
   * - port registers from the mean, clock slew at typical
     - 0.243 ns, 127.6 ps
     - 0.261 ns, 127.4 ps
     - 0.106 ns, 79.0 ps
     - 0.107 ns, 79.3 ps
   * - static IR drop, worst rail
     - 0.171%
     - 0.170%
     - 0.217%
     - 0.216%
   * - wire length (um), vias
     - 4,833,604, 519,910
     - 4,827,061, 524,367
     - 5,099,513, 537,387
     - 5,085,471, 541,517
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

``final``'s routed utilization is now under the specification's 54%, so that target leaves ``signoff/pending``. ``base``'s mean latency rose by 13 ps, most likely because the rerouted nets include clock leaves whose registers the legalizer moved, which was not traced; it stays in ``signoff/pending`` with the new figure. The power fell by 0.03 and 0.02 mW only, since most of the smaller cells switch rarely on the workload. Setup in ``final`` fell from +0.741 to +0.484 ns, in ``base`` from +0.228 to +0.217 ns; the flow's own figures after the second round were +0.068 and +0.225 ns, so the flow read setup 0.15 and 0.26 ns below sign-off on these layouts, against 0.09 and 0.07 ns in runs r10 and r11. The cause was not traced; the flow's figure is the lower one.

The worst paths at the slow corner in ``func``, and hold and removal at the fast corner:

- ``base``: setup ``u_band_map.u_sram.rdata[13]`` to ``u_charge[4].u_buffer.bypass_valid[0]``, +0.217 ns; recovery ``u_core_reset.sync`` to ``u_charge[7].u_buffer.port_charge[8]``, +4.955 ns; hold ``strip_charge[160]`` to ``u_charge[6].u_buffer.port_charge[16]``, +0.031 ns; removal ``u_apb.u_core_reset.sync`` to ``u_apb.req_wdata[14]``, +0.318 ns.
- ``final``: setup ``u_centroid[0].u_unit.position_b[4]`` to ``u_fit.sum_zc_q[17]``, +0.484 ns; recovery ``u_core_reset.sync`` to ``u_charge[2].u_buffer.bypass_charge[0][9]``, +4.166 ns; hold ``apb_pwdata[16]`` to ``u_apb.req_wdata[16]``, +0.071 ns; removal ``u_apb.u_core_reset.sync`` to ``u_apb.req_wdata[13]``, +0.366 ns.

Cell classes
============

``make cell-classes`` on the same layouts, built again at the same commit outside the clean clone (its final DEF files equal the clean clone's). The last two columns are the routing stage and the final layout.

.. list-table::
   :header-rows: 1

   * - Class
     - ``base`` route
     - ``base`` final
     - ``final`` route
     - ``final`` final
   * - logic (um2)
     - 332,714
     - 330,658
     - 356,515
     - 354,507
   * - flops (um2)
     - 722,572
     - 722,271
     - 747,736
     - 747,429
   * - repair (um2)
     - 47,568
     - 45,864
     - 50,596
     - 48,613
   * - hold (cells, um2)
     - 2,641, 32,129
     - 2,930, 34,290
     - 2,629, 31,670
     - 3,188, 36,123
   * - total without fill, decap and taps (um2)
     - 1,249,178
     - 1,247,278
     - 1,300,754
     - 1,300,908

In ``final`` the recovery took 2,009 um2 off the logic, 1,983 um2 off repair buffers and 307 um2 off flops, and resized 1,412 cells (1,388 smaller, 24 larger); the hold cells were placed by the ECO's hold repair as before. In ``base`` it resized 1,299 cells (1,249 smaller). The ECO rerouted 2,841 nets in ``base`` and 3,499 in ``final``, and detailed routing ended with no violation.

The sign-off record
===================

``runs/signoff.csv`` holds this run's figures for both revisions. Against the file as it stood (figures of runs r08, r09 and r11), ``base``'s setup slack moved from +0.394 to +0.217 ns, more than the record check's 2% of the period, so a run that compared against the old file would have failed that check; cell area, hold slack, power and wire length moved less. The file was renewed by the run itself; ``base``'s comparison against it passed (above), and ``final``'s was not run.
