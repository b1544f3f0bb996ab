======================================================
Run 06: second review, local BCID and handshake, base
======================================================

A second review of the plan gave three cases (DR-9 to DR-11 in the design review). Each was first run on the design as it stood, at commit aec7ee0, and then fixed where it failed:

.. list-table::
   :header-rows: 1

   * - Case
     - On commit aec7ee0
     - Fix
   * - DR-9, clock groups would drop the crossings from timing
     - the new crossing check of the flow listed 44 endpoints from APB to core and 34 from core to APB, each timed by its maximum delay, because the constraints never declared clock groups
     - none needed; the check runs in CI with a self-test that adds clock groups and must fail
   * - DR-10, one crossing with a wrong BCID or none
     - bench runs ``masking``, ``bcid_vote``, ``stale``, ``bypass``, ``random_1``, ``random_2`` and ``apb`` fail with the new cases: the crossings after a wrong or missing BCID read zero
     - local BCID in ``fetch_ctrl`` (commit bb9a60e)
   * - DR-11, a reset of one side of the APB handshake
     - ``rst_n`` alone passes the new ``resets`` checks; the upset bench fails with 53 error lines (``CORE_RESET_SEEN`` never set, four hung transfers, wrong values)
     - four-phase handshake, and the APB domain takes the core's synchronized reset (commit bb9a60e)

A probe of the new handshake found a case of its own: a transfer abandoned by an APB reset could be acknowledged late and answer the first transfer after the reset. The core now raises its acknowledge only while it sees the request, the specification says so, and the ``resets`` run sweeps the case.

First sign-off of the new RTL
=============================

Sign-off's function checks on the new RTL caught 24 of 30 mutants over all modules. Two survivors were then caught by a better test, and the design was left alone (commit 70dbe1b). A write enable of the written bits stuck high in one layer and a slot's set stuck high in another survived because no word of group 0, where the idle strip port points, was fetched again 1,024 crossings after its write. The ``stale`` case now does that for slots 0 and 3. ``make signoff`` in a clean clone of commit a28f992 then passed every check but ``mutants``::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

For the survivor in the APB domain's synchronizer of the core reset, the ``resets`` run now reads ``STATUS`` in the first transfer after an APB reset that ends inside a core reset, and the interface says what that read returns. The read catches the synchronizer without any reset, tried by hand, but not the drawn mutant, in which only its second stage lacks the reset.

The same run showed a weaker clock tree than run 04, with the same flow. The tree builder copied 12 clock gates and then kept to one family of buffers, so the core tree came out 2.17 ns long, the strip port registers of layer 5 lay 0.44 ns from the mean arrival against sign-off's limit of 0.5 ns, and the SRAM of layer 5 was clocked 0.05 ns after its capture registers. Its read set the worst setup slack, +0.521 ns. The tree is now built without copies of the clock gates (``flow/cts.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure after the ECO stage (flow's own timing, slow corner)
     - Copies of clock gates
     - No copies
   * - ``core_clk`` mean latency, spread (ns)
     - 2.171, 0.734
     - 1.769, 0.455
   * - Port registers, furthest from the mean (ns)
     - 0.460
     - 0.108
   * - SRAM clock lead over the capture registers (ns)
     - -0.051 to 0.381
     - 0.180 to 0.312
   * - Setup, hold at the fast corner (ns)
     - +0.487, +0.095
     - +0.898, +0.092

Sign-off of commit c9a0d9d
==========================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c9a0d9d rebuilt ``base`` and ran the whole sign-off and the project's own scripts in 40 minutes::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL ananas_trg-base (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    check_floorplan: all passed
    check_flow: all passed
    SCAN SHIFT PASS: 8 chains, 4865 cycles
    RESET X PASS: no unknown output in 575 samples after reset, every read known

Every check but ``mutants`` passed, with the same survivors as the run of commit a28f992. Four of the five left in the draw over all modules are equivalent to the design while ``test_mode`` is low, and the fifth changes only an APB wait that the interface leaves free (see the verification page), so no test can catch them. The command's own proof found one equivalent mutant and not these. The item now stands in ``signoff/pending`` with a reason that starts with "tool:", which the command counts as open rather than failed, and ``base`` is not signed off at this commit. The whole sign-off was not run again with that row. The last passing sign-off of ``base`` is run 04, on the RTL before DR-10 and DR-11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - Setup slack, func slow / typ / fast (ns)
     - +0.950 / +2.593 / +3.096
     - +0.924 / +2.585 / +3.059
   * - Setup slack, shift slow (ns)
     - +2.000
     - +1.722
   * - Hold slack, func slow / typ / fast (ns)
     - +0.252 / +0.152 / +0.098
     - +0.195 / +0.156 / +0.098
   * - Hold slack, shift slow / fast (ns)
     - +0.347 / +0.107
     - +0.294 / +0.098
   * - ``core_clk`` latency, slow (ns), skew (ns)
     - 1.755, 0.368
     - 1.822, 0.294
   * - Port skew (ns), clock slew (ps)
     - 0.185, 69.6
     - 0.113, 74.3
   * - Cells after synthesis, placed cells, utilization
     - 49,947, 64,421, 52.3%
     - 49,717, 63,874, 52.3%
   * - Static IR drop
     - 0.072%
     - 0.088% (1.06 mV)
   * - Power on ``workload``
     - 44.1 mW
     - 44.4 mW, of which 11.2 mW in the clock tree
   * - Coverage, lines / branches
     - 100% / 99.7%
     - 99.8% / 99.4%
   * - Mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 25 of 30 / 19 of 20

The lines not covered are the state machine's default arm in ``cfg_regs``, which no reachable state takes. The flow's own check of the routed design found 44 crossings into the core and 36 out of it (the two new ones are the reset pins of the APB domain's synchronizer of the core reset), each timed by its maximum delay.

Not run or unmet
================

Global routing still ends over its derated capacity at the south channel's west mouth and in the column gap: 205 tracks on 154 gcell edges with the default placement seed, and 659 and 235 tracks on placement seeds 2 and 3. Detailed routing is clean. Placement regions for the strip port registers (run r05's best step) gave 81, 178 and 308 tracks on three seeds with the RTL of commit bb9a60e, and a column gap of 40 um in place of 20 made it worse (1,079 and 318 tracks), so neither was taken, and the item stays in ``signoff/pending``. The kit's extra DRC rules, density and the stricter antenna deck were not run, and the SRAMs are black boxes in DRC and LVS, as in run 04. The ``final`` revision was not built.
