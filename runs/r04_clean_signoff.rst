=============================================
Run 04: clean-checkout sign-off, base passes
=============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 9b3cb26 with an empty build folder. It rebuilt ``base`` from the RTL to the GDS and the hand-off views in 32 minutes and ran the whole sign-off and the project's own scan shift and four-state reset simulations::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ananas_trg-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 4853 cycles
    RESET X PASS: no unknown output in 575 samples after reset, every read known

``lock`` had nothing to compare in the clone, which lies apart from the locked limits' folder. The lock check passes in the project's own checkout, where CI runs it on every change. ``record`` wrote the figures that later runs are held to (``runs/signoff.csv``).

Changes since run 03 and what they gained:

- A buffer now sits beside the pin of every port that reached logic without one. 99 ports get it at placement, and the ECO stage buffers the ports that repair left bare (41 in this run) and routes their nets again. The ``electrical`` check went from 18 of 19 items to 19 of 19.
- The scan stitcher ends every chain on a flop with a reset, so ``scan_out`` is known after reset. The four-state reset check went from FAIL (``scan_out[4]`` unknown) to PASS.
- The density cap at the channel mouths went from 40% to 30%, to make room for the port buffers.
- ``make views`` writes the netlist, a LEF abstract, Liberty views of the slow, typical and fast corners (each in a session of its own), SPEF of each corner and the SDC of each mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup slack, func slow / typ / fast (ns)
     - +0.811 / +2.531 / +3.060
     - +0.950 / +2.593 / +3.096
   * - Setup slack, shift slow (ns)
     - +1.777
     - +2.000
   * - Hold slack, func slow / typ / fast (ns)
     - +0.246 / +0.151 / +0.072
     - +0.252 / +0.152 / +0.098
   * - Hold slack, shift slow / fast (ns)
     - +0.300 / +0.072
     - +0.347 / +0.107
   * - ``core_clk`` latency, slow (ns), skew (ns)
     - 1.633, 0.337
     - 1.755, 0.368
   * - Port skew (ns), clock slew (ps)
     - 0.184, 84.8
     - 0.185, 69.6
   * - Placed cells, utilization
     - 64,992, 52.6%
     - 64,421, 52.3%
   * - Static IR drop
     - 0.089%
     - 0.072% (0.86 mV)
   * - Power on ``workload``
     - 44.3 mW
     - 44.1 mW, of which 11.1 mW in the clock tree
   * - Mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Global-route overflow (derated capacity)
     - 309 tracks, 177 edges
     - 399 tracks, 222 edges

Still open and written down in ``signoff/pending``: global routing ends 399 tracks over the derated capacity, against the flow's limit of 400, at the south channel's west mouth and in the column gap. No edge is over its physical capacity, and detailed routing is clean, but the flow's rule is to start detailed routing with no overflow, and the figure moved between 399 and 571 in trials, so a small flow change can trip the limit.

Not run: the kit's extra DRC rules (left out above 10,000 cells), the density rules, the stricter antenna deck for nets into the SRAMs, and any check inside the SRAMs, which DRC and LVS take as black boxes. The hand-off views were written but not read by a consumer.

The picture ``r04_final_base.png`` was drawn from the final DEF by ``scripts/layout_picture.tcl``.
