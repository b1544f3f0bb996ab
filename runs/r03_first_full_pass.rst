==================================================
Run 03: first full pass to GDS and whole sign-off
==================================================

The first full pass (flow of commit fe8d0d9 with the RTL of commit f418ec8, ``base``) took the design through the clock trees, post-tree repair, global and detailed routing, the ECO stage and the GDS merge, and then ran the whole sign-off command on the result (``signoff run signoff/ananas_trg.toml -j 8``, 29.5 minutes). The verdict was SIGNOFF FAIL with 27 checks passed and three failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 65 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 60 more
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ananas_trg-base: run once with --record, and commit it
    SIGNOFF FAIL ananas_trg-base (not signed off): 27 passed; failed: structure, electrical, record

Timing passed in both modes at all three corners, as did the clock, SDC, crossing, equivalence, gate-level simulation, power, IR drop, routing, antenna, DRC and LVS checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Utilization
   * - detailed placement
     - +0.833 / 0
     - -0.675 / -0.280
     -
     - 50.3%
   * - clock tree and repair (estimated wires)
     - +0.750 / 0
     - +0.115 / +0.100
     -
     - 51%
   * - global route
     - -0.276 / -1.298
     - -0.049 / -0.080
     - 309 tracks on 177 edges, over derated capacity only
     -
   * - repair on the global routes
     - +0.497 / 0
     - +0.267 / +0.024
     -
     -
   * - detailed route, extracted
     - +0.782 / 0
     - +0.033 / -0.022
     - 0 DRC, 0 antenna
     - 53.2%
   * - ECO, extracted
     - +0.782 / 0
     - +0.220 / +0.060
     - 0 DRC, 0 antenna
     - 53.3%
   * - sign-off, func, slow / typ / fast
     - +0.811 / +2.531 / +3.060
     - +0.246 / +0.151 / +0.072
     -
     - 52.6%

Other sign-off figures: clock latency of ``core_clk`` 1.633 ns at the slow corner with 0.337 ns of skew, port skew 0.184 ns, clock slew at the registers 84.8 ps, 64,992 placed cells, static IR drop 0.089% (1.06 mV) against 3%, power 44.3 mW on the ``workload`` run, latency 32 cycles and 3 cycles a candidate.

The clock tree gives each channel and the band map a branch of its own, with leaves of at most eight sinks and the SRAM clock pins on their own buffer ahead of their capture registers. The SRAM clocks lead their capture registers by 0.13 to 0.28 ns at the slow corner, short of the 0.3 ns planned, because the branch buffer's delay was estimated. The read paths still meet with 0.8 ns to spare. Hold repair placed 1,545 buffers and delay cells, which puts one in front of every SRAM data and address input (DR-6).

Global routing ended over the derated capacity on 177 gcell edges by 309 tracks, at the south channel's west mouth and in the column gap, down from 4,554 tracks after blockages capped the cell density at the channel mouths and the layer adjustments were lowered to 0.5 on Metal2, 0.3 on Metal3 and 0.05 above. No edge was over its physical capacity, and detailed routing finished with no violation, but the run did not meet the rule of starting detailed routing with no overflow at all. The flow's limit for this figure is 400 tracks.

Causes and fixes of the failures:

- ``structure``: the register map is word aligned, so ``apb_paddr[1:0]`` are unread, as the interface description states. They are now listed under ``[[allow]]`` with that reason (commit 6c9e608).
- ``electrical``: 65 ports reach logic without a buffer. Buffering every port raised the overflow to 574 tracks and was taken back. Only the ports that need it are to be buffered.
- ``record``: the figures are recorded once the first clean-checkout run passes.

The project's scan shift simulation passed on the routed netlist through all eight chains (1,605 or 1,606 flops in the seven core chains, 91 in the APB chain). The four-state reset check failed on it: ``scan_out[4]`` is unknown after reset, because chain 4 ends on an SRAM capture register that has no reset and loads the unwritten SRAM's output. The stitcher is to end every chain on a flop with a reset.

Not run: the kit's extra DRC rules (left out above 10,000 cells), the density rules, and the stricter antenna deck for nets into the SRAMs. The SRAMs are black boxes in DRC and LVS.

The picture ``r03_final_base.png`` was drawn from the final DEF by ``scripts/layout_picture.tcl``.
