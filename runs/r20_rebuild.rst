===============================================================
r20: release 1.3 rebuilt from a clean clone on another machine
===============================================================

What was run
============

From a clean clone of commit 9ce7abe, whose RTL, constraints, flow and sign-off configuration are those of release 1.3 (commit 58bdcec), ``make signoff`` built all three revisions and signed them off on a machine that replaced run r19's, without ``--record``, so that sign-off's ``record`` check compared every figure with the ``runs/signoff.csv`` that run r19 wrote. It took 177 minutes on 15 cores and exited 2, on the same item of the views check as run r19:

.. code-block:: text

   SIGNOFF PASS ananas_trg-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ananas_trg-final: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ananas_trg-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

   FAIL liberty slow: 1668 port checks, 1 differ by more than 10 ps, 6 untimed in both; ...
     apb_paddr[3] setup model 10.7348 ns, flat 10.7449 (-10.1 ps)

The ``record`` check passed in each revision: every recorded figure (setup and hold slack, power, cell and wire figures, endpoints and exceptions) came out at the digits that run r19 recorded. Sign-off's ``core_clk`` skew (0.412 and 0.426 ns), mean latency and utilization, and the flow's tree delays, single-load buffers and global-route overflow (41 and 121 tracks) are run r19's. The project's scripts passed on all three revisions as in run r19, with the same worst strict antenna ratios (194.9 in ``base``, 159.1 in ``final`` and ``eco1``), and the views check again failed only ``apb_paddr[3]`` at slow in ``final`` and ``eco1``. Run r19's layouts were lost with its machine, so the DEFs were not compared byte for byte.

The views check's item
======================

The item was traced with static timing of ``final``'s views at the slow corner, under the check's own port constraints, from ``apb_paddr[3]`` through the flat netlist with its SPEF and through the model:

.. code-block:: text

   flat   arrival 13.8652 at u_apb.u_rdata_gate.u_cell/GATE (data delay 1.3544 after the port buffer's input)
          clock 25.0379, gate setup 0.1779, slack 10.7449
   model  arrival 12.5105 at the block's pin, clock 25.0361, setup arc 1.5408, slack 10.7348

The path ends at the clock gate of ``apb_prdata``, whose clock pin is on the ``apb_clk`` port without a tree. The model's setup arc is 8.5 ps above flat timing's data delay and gate setup (1.5323 ns), the model writer's error on APB inputs that the design review describes in DR-32, and the model's clock arrives 1.8 ps earlier; the data arrives 0.3 ps earlier in the model. The miss stands in ``signoff/pending`` under ``check_views_liberty``. The check's full figures of this run are in the integration notes, Views, Results.

Not run
=======

Global routing on seeds 2 and 3, the kit's extra DRC rules, density and the SRAMs' insides, as in run r19. The release run (``--release``) was not made, since ``signoff/pending`` is not empty. The lock check had no locked files beside the clone; ``signoff lock`` in the project's checkout passed.
