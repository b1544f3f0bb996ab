==================================
Run 08: sign-off of base, aaa046c
==================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit aaa046c built both revisions and signed them off side by side. This record covers ``base``. Its layout is the floorplan of run r07, with the two fixes below, which the first whole runs of that floorplan asked for.

First runs of the new floorplan
===============================

The whole sign-off of commit a1570c2 failed ``base`` on one check::

    FAIL  drc          3 of 4 items passed
            fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than
            0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (795.91, 956.94) ...

Each marker is a Metal1 wire on the channel track at y = 956.76 um, 0.21 um below the bottom edge of the layer 4 and 5 SRAMs, which the 110 um channels put 0.29 um above that track. The router held the wire to the narrow-line spacing of 0.18 um from the macro's Metal1 blockage, where the PDK asks 0.22 um beside a wide shape. The floorplan now puts a Metal1 routing blockage 0.5 um around every macro (``flow/floorplan.tcl``), which leaves placement and global routing as they were. The whole sign-off of commit 2c294a4 then gave SIGNOFF PASS for ``base``, and the views check failed on ``rst_n``, whose reset arc the timing model took from ideal clocks with no slew, 16.4 ps below flat timing at the slow corner (bar 10 ps). The ideal clocks now get the built tree's mean slew at the registers (commit fcba402).

Result
======

::

    SIGNOFF PASS ananas_trg-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed
    PASS  drc          4 of 4 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (c9a0d9d)
     - r08 (aaa046c)
   * - setup, func and shift at the slow corner (ns)
     - +0.924, +1.722
     - +0.676, +0.394
   * - hold at the slow and fast corners (ns)
     - +0.195, +0.098
     - +0.245, +0.089
   * - ``core_clk`` mean latency, port registers from the mean (ns)
     - 1.822, 0.113
     - 2.138, 0.259
   * - clock slew at the registers (ps)
     - 74.3
     - 107.0
   * - static IR drop, worst rail
     - 0.088%
     - 0.141% (1.69 mV)
   * - power on the workload (mW)
     - 44.4
     - 45.0
   * - cells after synthesis, placed
     - 49,717, 63,874
     - 49,717, 66,879
   * - utilization, routed (sign-off)
     - 52.3%
     - 53.0%
   * - global route overflow (tracks / gcell edges)
     - 205 / 154
     - 50 / 32
   * - DRC, LVS
     - clean
     - clean
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20

The setup slack fell because the south channel's reads and the centroid units' inputs now cross wider channels, and the shift mode's worst path is a scan path between the channels. The port registers lie farther from the mean clock arrival than in r06 (0.259 against sign-off's limit of 0.5 ns), because the tree's branches are longer around the wider array.

The project's own scripts on this layout all passed::

    PASS utilization: 50.5% (cells 1133653 um2, macros 1298382 um2, core 4818636 um2), target 48.0 to 52.0%
    PASS scan chains: 11356 of 11356 scan flops in 8 chains
    PASS crossings func apb_clk to core_clk: 44 timed endpoints, 44 found in the netlist ...
    PASS crossings func core_clk to apb_clk: 36 timed endpoints, 36 found in the netlist ...
    check-views: 36 passed, 0 failed
    PASS antenna-strict: 0 nets at or over a limit, none above 1.1 times it, worst metal ratio 199.0 on net10153
    SCAN SHIFT PASS: 8 chains, 4862 cycles
    RESET X PASS: no unknown output in 575 samples after reset, every read known

The strict antenna check took 1,164 s on one core and listed 588 nets from half their limit. The router's diodes keep every net below the limit of 200, so the allowance up to 220 was not needed.

Not run: the kit's extra DRC rules and density, and the SRAMs' insides in DRC and LVS (black boxes). Global routing still ends over its derated capacity (run r07), and that item stays in ``signoff/pending``.
