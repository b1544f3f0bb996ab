==========================================
Run 11: release 1.1, final, commit 5b2e766
==========================================

The same clone as run r10 built the ``final`` revision beside ``base``, from the same scripts and the same committed pin placement, and signed it off with ``signoff/ananas_trg.final.toml``, whose frozen check compares its pins, pin order and outline with the routed ``base`` layout of that run. Run r10 gives the study behind release 1.1 and the hold fix that both revisions took.

First run
=========

The whole sign-off of commit 883803b passed every check of ``final`` but the record, whose figures come from run r09::

    FAIL  record       15 of 17 items passed
            fail excepted_endpoints: 22372, recorded as 22370 (within 0.02)
            fail power_mw: 45.924, recorded as 47.033 (within 0.941)
    SIGNOFF FAIL ananas_trg-final (not signed off): 29 passed; failed: record

Power on the workload fell by 1.1 mW, 1.0 mW of it in the clock tree, and two more endpoints fall under the exceptions. ``signoff run signoff/ananas_trg.final.toml -D variant=final -D build=build/final --only power,exceptions --record`` renewed these two checks' figures in ``runs/signoff.csv`` (commit 5b2e766). The other figures of both revisions stay those of runs r08 and r09, within sign-off's 2%.

Result
======

::

    SIGNOFF PASS ananas_trg-final: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r09, aaa046c)
     - 1.1 (r11)
   * - setup, func and shift at the slow corner (ns)
     - +0.742, +0.679
     - +0.741, +3.773
   * - hold at the slow and fast corners (ns)
     - +0.237, +0.070
     - +0.229, +0.071
   * - recovery at the slow corner, removal at the fast corner (ns)
     - not recorded
     - +4.194, +0.366
   * - ``core_clk`` mean latency, sign-off's ``clock_skew_ns`` (ns)
     - 2.142, 0.964
     - 2.090, 0.408
   * - port registers from the mean, clock slew at the registers
     - 0.132 ns, 105.7 ps
     - 0.106 ns, 79.0 ps
   * - power on the workload, of it the clock tree (mW)
     - 47.0, 12.4
     - 45.9, 11.4
   * - static IR drop, worst rail
     - 0.281% (3.38 mV)
     - 0.217% (2.60 mV)
   * - cells after synthesis, placed
     - 52,588, 70,644
     - 52,588, 65,872
   * - utilization, placed (floorplan check) and routed (sign-off)
     - 51.6%, 54.22%
     - 52.3%, 54.03%
   * - global route overflow, pinned seed (tracks / gcell edges)
     - 239 / 180
     - 183 / 121
   * - reset and scan-enable trees, worst delay (flow)
     - no trees
     - 2.700 ns (core reset), 2.417 ns (``scan_en``)

The worst paths in ``func``:

- setup at the slow corner: the read data of ``u_charge[2].u_buffer.u_sram.u_macro`` into ``u_charge[2].u_buffer.u_sram.rd_data[13]``, +0.741 ns;
- recovery at the slow corner: ``u_core_reset.sync`` to ``u_charge[2].u_buffer.bypass_charge[0][9]``, +4.194 ns;
- hold at the fast corner: ``apb_pwdata[16]`` to ``u_apb.req_wdata[16]``, +0.071 ns;
- removal at the fast corner: ``u_apb.u_core_reset.sync`` to ``u_apb.req_wdata[13]``, +0.366 ns.

The flow's final report, on the same extraction, against sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow, final report
     - sign-off
   * - setup at the slow corner, func (ns)
     - +0.671
     - +0.741
   * - hold at the slow corner (ns)
     - +0.219
     - +0.229
   * - hold at the fast corner (ns)
     - +0.055
     - +0.071
   * - ``core_clk`` mean latency at the slow corner (ns)
     - 2.089
     - 2.090

Routed utilization is 54.03%, 1,511 um2 of cells over the specification's 54%. 1.0 gave 54.22%. The ECO's extra hold margin on the input registers added 266 hold cells (2,286 um2) in this revision, and a trial with a margin of 30 ps instead of 50 still left 477 um2 over. The spares take 14,022 um2 with their ties. The miss stands in ``signoff/pending``.

Global routing ends with 183 tracks of overflow on 121 gcell edges on the pinned seed, and 23 and 36 tracks on seeds 2 and 3. Detailed routing is clean.

The views check passes all 36 items on the views of this layout, so the item of run r09 is closed. ``scan_out[6]`` has 3.8 ps less setup slack through the slow model than in flat timing, against 10.6 ps in run r09. The worst port of this revision is ``apb_rst_n``, whose setup slack is 7.5 ps higher through the slow model, and in ``base`` it is ``apb_paddr[3]``, 9.9 ps lower, within the bar of 10 ps by 0.1 ps. The cause of the model's errors was found (design review, DR-32) and left as it is.

The project's own scripts on this layout, in the same ``make signoff``, passed::

    PASS utilization: 52.3% (cells 1221940 um2, macros 1298382 um2, core 4818636 um2), at most 54.0%
    PASS scan chains: 11753 of 11753 scan flops in 8 chains
    check_flow: all passed
    check-views: 36 passed, 0 failed
    PASS antenna-strict: 0 nets at or over a limit, none above 1.1 times it, worst metal ratio 200.0 on u_charge[2].u_buffer._0095_
    SCAN SHIFT PASS: 8 chains, 5033 cycles
    RESET X PASS: no unknown output in 575 samples after reset, every read known

The floorplan check judges utilization at placement, 52.3%, against the specification's 54%. The routed figure, sign-off's, is given above.

Not run: the kit's extra DRC rules and density, and the SRAMs' insides in DRC and LVS (black boxes). ``signoff run --release`` was not run, because ``signoff/pending`` is not empty.
