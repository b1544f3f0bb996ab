===================================
Run 09: sign-off of final, aaa046c
===================================

The same ``make signoff`` of a clean clone of commit aaa046c as run r08 built the ``final`` revision after ``base``, from the same scripts and the same committed pin placement, and signed it off with ``signoff/ananas_trg.final.toml``, whose frozen check compares its pins, pin order and outline with the routed ``base`` layout of that run.

First runs
==========

The whole sign-off of commit a1570c2 failed ``final`` on the M1.e spacing of run r08 and on clock slew::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 253.2 ps (at most 150), u_charge[6].u_buffer.u_sram.wr_data_q[9]$_DFF_P_/CLK;
            9 of 11753 pins over

The tree builder had joined a register that the placer put in the south band to a leaf in the south channel, and the wire went round the SRAM row and the band map, 1.22 mm long. The flow's own extraction gives about a quarter of sign-off's wire resistance (see the integration notes, Views), so its timing after the ECO stage showed 83 ps at worst. A stronger leaf driver alone (commit 2c294a4) left 299 ps at another leaf of 1.19 mm. The ECO stage now finds every clock leaf whose routed wire is longer than 1 mm, gives it a stronger driver, and puts a buffer beside its sinks more than 250 um from the driver, fed by a second buffer beside the driver, so that the long wire loads no register (commit aaa046c). In ``final`` it mended four leaves, and in ``base`` none.

Result
======

::

    SIGNOFF PASS ananas_trg-final: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r08)
     - final (r09)
   * - setup, func and shift at the slow corner (ns)
     - +0.676, +0.394
     - +0.742, +0.679
   * - hold at the slow and fast corners (ns)
     - +0.245, +0.089
     - +0.237, +0.070
   * - ``core_clk`` mean latency, port registers from the mean (ns)
     - 2.138, 0.259
     - 2.142, 0.132
   * - clock slew at the registers, worst (ps)
     - 107.0
     - 105.7
   * - static IR drop, worst rail
     - 0.141% (1.69 mV)
     - 0.281% (3.38 mV)
   * - power on the workload (mW)
     - 45.0
     - 47.0
   * - cells after synthesis, placed
     - 49,717, 66,879
     - 52,588, 70,644
   * - utilization at placement (floorplan check), routed (sign-off)
     - 50.5%, 53.0%
     - 51.6%, 54.2%
   * - global route overflow (tracks / gcell edges)
     - 50 / 32
     - 239 / 180
   * - latency, cycles a candidate (bench)
     - 32, 3.0
     - 32, 3.0
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The specification's limit of 54% for ``final`` is judged at placement by the floorplan check, which gives 51.6%. Sign-off's routed figure, 54.2%, counts the tree, the hold cells and the repair buffers too.

The views check of this run first failed on an item of its own: the final revision's sign-off report lists the ``base`` layout as well, because the frozen check starts from it, and the check found two layouts where it expected one. It now takes the report's entry for the layout that it checks (commit 746675a). In this run the check was also disturbed by a second copy of it, started by hand in the same build folder, which made five items fail. Run again alone on the same build with the fix, it passes 35 items and fails one: ``scan_out[6]`` has 10.6 ps less setup slack through the slow timing model than in flat timing, against a bar of 10 ps. The model errs on the safe side there, and the item stands in ``signoff/pending``.

The project's other scripts on this layout passed::

    PASS utilization: 51.6% (cells 1186275 um2, macros 1298382 um2, core 4818636 um2), at most 54.0%
    PASS scan chains: 11753 of 11753 scan flops in 8 chains
    PASS antenna-strict: 0 nets at or over a limit, none above 1.1 times it, worst metal ratio 198.4 on port_strip_charge_52_21406
    SCAN SHIFT PASS: 8 chains, 5033 cycles
    RESET X PASS: no unknown output in 575 samples after reset, every read known

Not run: the kit's extra DRC rules and density, and the SRAMs' insides in DRC and LVS (black boxes). ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
