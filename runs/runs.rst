=========
Run table
=========

Each row is a run that decided something. Its record is the file named in the first column. ``signoff.csv`` holds sign-off's figures as ``signoff run ... --record`` wrote them, last in run r19 for all three revisions. Timing is at the slow corner with OCV and uncertainty unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01_first_synthesis
     - fbb7626
     - synthesis
     - -0.44 (estimate)
     - -143.1 (wire load)
     - not timed
     - not routed
     - not run
     - 2,190,685
   * - r02_first_placement
     - a4fe648
     - detailed placement
     - +0.833
     - 0.0
     - -0.704
     - 935 edges over derated capacity
     - not run
     - 2,446,000 (cells and macros)
   * - r03_first_full_pass
     - fe8d0d9
     - GDS, whole sign-off (FAIL, 27 passed)
     - +0.811
     - 0.0
     - +0.072
     - 309 tracks over derated capacity at global route
     - 0
     - 1,234,900 cells, 4,818,600 core
   * - r04_clean_signoff
     - 9b3cb26
     - GDS, whole sign-off (PASS)
     - +0.950
     - 0.0
     - +0.098
     - 399 tracks over derated capacity at global route
     - 0
     - 1,221,900 cells, 4,818,600 core
   * - r05_route_overflow_study
     - be8828f
     - global route, three seeds a change (no change taken)
     - +0.236 to +0.598 (r2)
     -
     - +0.086 (r2, fast)
     - 399, 1,717 and 665 tracks unchanged; 25, 394 and 202 with r2
     - not routed
     -
   * - r06_second_review
     - c9a0d9d
     - GDS, whole sign-off (FAIL on mutants only, listed as open)
     - +0.924
     - 0.0
     - +0.098
     - 205 tracks over derated capacity at global route
     - 0
     - 1,220,500 cells, 4,818,600 core
   * - r07_floorplan_channels
     - 2f35e87
     - global route on three seeds; routed on the pinned seed
     - +0.356 (flow, base)
     - 0.0
     - +0.048 (fast)
     - 50 tracks on 32 gcell edges (base), 239 on 180 (final)
     - 0 (router)
     - 1,133,653 (cells, base, placed)
   * - r08_signoff_base
     - aaa046c
     - GDS, whole sign-off of both revisions: base SIGNOFF PASS
     - +0.394 (shift), +0.676 (func)
     - 0.0
     - +0.089 (fast)
     - 50 tracks on 32 gcell edges
     - 0
     - 1,253,389 (cells)
   * - r09_signoff_final
     - aaa046c
     - GDS, same run: final SIGNOFF PASS, frozen to base's pins and outline
     - +0.679 (shift), +0.742 (func)
     - 0.0
     - +0.070 (fast)
     - 239 tracks on 180 gcell edges
     - 0
     - 1,314,506 (cells)
   * - r10_release_base
     - 5b2e766
     - GDS, whole sign-off of both revisions from a clean clone: base SIGNOFF PASS
     - +0.228 (func), +3.995 (shift)
     - 0.0
     - +0.033 (fast)
     - 37 tracks on 28 gcell edges
     - 0
     - 1,251,314 (cells)
   * - r11_release_final
     - 5b2e766
     - GDS, same run: final SIGNOFF PASS, frozen to base's pins and outline
     - +0.741 (func), +3.773 (shift)
     - 0.0
     - +0.071 (fast)
     - 183 tracks on 121 gcell edges
     - 0
     - 1,305,192 (cells)
   * - r12_clock_balance_trials
     - 75810d7 (5b2e766 for sign-off)
     - sign-off 1.6d on the layouts of r10 and r11 (both SIGNOFF PASS); five flows of both revisions to the final layout with clock balancing, no sign-off
     - -0.025 to +0.740 (flow, trials)
     - 0.0, trial f not read
     - -0.026 to +0.055 (flow, fast, trials)
     - 25 to 542 tracks (trials)
     - not run
     - 1,256,648 to 1,326,920 (cells, trials a, d and f)
   * - r13_area_recovery
     - 101e638
     - GDS, whole sign-off of both revisions from a clean clone: base and final SIGNOFF PASS, figures recorded
     - +0.217 base, +0.484 final (func)
     - 0.0
     - +0.031 base, +0.071 final (fast)
     - 37 and 183 tracks (routing stage of r10 and r11)
     - 0
     - 1,247,278 base, 1,300,908 final (cells)
   * - r14_routed_clock_balance
     - e588099
     - six ECO stages of both revisions from run r13's routing stage with clock balancing on the routed layout (trials a to f), no sign-off; the committed code, with the step off, rebuilt run r13's final layouts
     - +0.040 to +0.688 (flow, trials)
     - 0.0
     - -0.014 to +0.055 (flow, fast, trials)
     - 37 and 183 tracks (routing stage of r13, unchanged)
     - not run
     - +501 to +9,745 over r13 (standard cells, trials d to f)
   * - r15_gap_and_tree_repair
     - b3c3a42 (trials: ``runs/r15_trials.patch``)
     - first global route of both revisions on three seeds for six floorplan trials (v1 to v6); the router's own clock tree repair on run r13's final layouts; no sign-off
     - not timed (overflow trials)
     - not timed
     - -0.053 to +0.034 (flow, fast, clock repair)
     - 3 to 858 tracks (trials; best v5: 14 and 35 on the pinned seed)
     - not run
     - not counted
   * - r16_gate_copies
     - 85cca1f (trials: ``runs/r16_trials.patch``)
     - eight flows of both revisions from the tree stage or global placement to the final report with copies of the clock gates by region (trials a to h), no sign-off
     - +0.061 to +0.556 (flow, trials; c's ``final`` negative)
     - not read
     - -0.035 to +0.057 (flow, fast, trials)
     - 27 to 96 tracks (routing stage, trials)
     - not run
     - -773 to +9,400 over r13 (standard cells, trials a, c and f)
   * - r17_planned_clock_tree
     - 2d5c532 (trials: ``runs/r17_trials.patch``)
     - ten flows from the tree stage with a clock tree built by the flow itself (trials a to f; a and b ``base`` only; trial f's ``base`` ended in its ECO stage), no sign-off
     - +0.005 to +0.673 (flow, trials)
     - not read
     - +0.024 to +0.053 (flow, fast, trials)
     - 32 to 861 tracks (routing stage, trials)
     - not run
     - +11,128 to +19,648 over r13 (standard cells, ``final`` of trials d to f)
   * - r18_eco1
     - 179e4dd (``eco1`` first signed off on the sources of 709d75a, see the record)
     - ECO 1 on ``final``'s routed layout, whole sign-off of ``eco1`` (PASS, 30 checks); clean ``make signoff`` of all three revisions at 179e4dd (PASS for each, every project script passed)
     - +0.484 (``eco1``)
     - 0.0
     - +0.071 (``eco1``, fast)
     - final's global routes, not run again
     - 0
     - 1,300,908 cells, 4,818,636 core, as ``final``
   * - r19_reset_mend
     - 58bdcec
     - every revision laid out again after the reset crossing mends and the one Liberty setting, clean ``make signoff`` (PASS for each, 28, 29 and 29 checks; the views check missed one item in ``final`` and ``eco1``)
     - +0.302 (``base``), +0.174 (``final``), +0.175 (``eco1``)
     - 0.0
     - +0.036, +0.017, +0.015 (fast)
     - 41 and 121 tracks (pinned seed)
     - 0
     - 1,238,711 and 1,301,074 cells, 4,818,636 core
   * - r20_rebuild
     - 9ce7abe
     - release 1.3 rebuilt from a clean clone on another machine, clean ``make signoff`` without ``--record`` (PASS for each, 29, 30 and 30 checks, ``record`` included; the views check missed the same item in ``final`` and ``eco1``)
     - +0.302 (``base``), +0.174 (``final``), +0.175 (``eco1``)
     - 0.0
     - +0.036, +0.017, +0.015 (fast)
     - 41 and 121 tracks (pinned seed), as r19
     - 0
     - as r19
