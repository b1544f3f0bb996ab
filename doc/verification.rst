=========================
Ananas-TRG verification
=========================

The block is verified against the specification by a bit-exact reference model and a self-checking top-level testbench, written from the specification apart from the RTL. This page says what runs, what it covers and what is known not to be covered.

Reference model and cases
=========================

``model/ananas_model.py`` models the block at its ports, cycle by cycle, including the charge buffers edge by edge, for either revision. ``model/gen_cases.py`` writes the stimulus, the configuration, the expected candidates and the expected registers of each case into ``tests/cases/NAME/`` for ``base`` and ``tests/cases/final/NAME/`` for ``final``, from the same stimulus and configuration. The files are generated and must not be edited. ``python3 model/gen_cases.py --check`` fails when the committed cases of either revision differ from the model's output, and ``python3 model/test_model.py`` checks the model's arithmetic against hand-worked values, including the fit quality, its clip and cut, and a ``QUALITY_MAX`` write loaded at E30 or E31 of a crossing.

Testbench
=========

``tb/ananas_trg_tb.sv`` has twelve runs, selected by ``+test=NAME``, and reads the revision from the ``ID`` register, so the same runs serve both revisions. Nine replay a case (``fit`` replays two) from ``tests/cases/`` or ``tests/cases/final/`` and check every candidate's edge and data, its fit quality included, that no other candidate appears, and every listed register afterwards. In every run the bench also keeps its own scoreboard of the frames it sends, and checks that a candidate comes exactly 32 cycles after the crossing's word 2 with the crossing's BCID, that ``cand_data`` is zero whenever ``cand_valid`` is low, that the fit-quality field is zero in ``base``, and the APB protocol.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - a track in every crossing, back to back, 400 candidates; prints ``FIGURE latency_cycles`` and ``FIGURE cycles_per_candidate`` and is the activity for power
   * - ``masking``
     - CRC, header and valid errors, crossings without a BCID, a disabled layer
   * - ``bcid_vote``
     - a one-crossing slip of layer 0, four-against-four ties, BCIDs of 3564 and above (DR-2); a lone passing layer one crossing ahead, one crossing with a wrong BCID on every layer, a lasting jump that realigns the local BCID at its third crossing, and mismatches that do not agree with each other and realign nothing (DR-10)
   * - ``stale``
     - words written 1,024 and 492 crossings before their fetch, unwritten words after reset, a write at the clear edge, late and early strips, a gap in the frames that realigns the local BCID (DR-1, DR-8), and 40 crossings in which every layer fails while the strips go on (DR-10)
   * - ``bypass``
     - a strip written at the edge that reads its word
   * - ``parity``
     - band map words with an inverted parity bit, the counter and the stored tower (DR-4)
   * - ``fit``
     - too few layers, the peak threshold, disabled strip layers, window edges, both clamps, edge strips; then the ``quality`` case: exact lines, two-layer fits with and without a clamp, sums just below and above the clip at 255, and three ``QUALITY_MAX`` writes during the stimulus with qualities below, at and above each value
   * - ``random_1``, ``random_2``
     - random mixes with gaps, restarted frames, errors and slips
   * - ``apb``
     - every register, access type and reset value, unmapped addresses, the band map halves and parity, counters and saturation, ``TMR_INJECT``
   * - ``tmr``
     - one configuration copy cleared in mid-traffic, three times: configuration and candidates unchanged, ``CNT_TMR`` counts each (DR-3)
   * - ``resets``
     - each reset alone in mid-traffic, a core reset during a band map write (DR-4), overlapping resets, and an access in the first accepted cycle after each reset; after an odd number of transfers, a write started during a core reset, a core reset with the bus idle that must repeat no write, and a read started during a core reset (DR-11); an APB reset alone at 31 points after the setup phase of a band map write, a band map read and a register write, of widths that cover no, one or two ``apb_clk`` edges, with and without crossings reading the band map, each followed by a read at the first accepted edge that must return its own register and not the abandoned transfer's answer

The bench runs in Verilator, as sign-off builds it (``make sim-verilator-all``), and in the simulator that ``tools/README.rst`` names, with ``VARIANT=final`` for the ``final`` revision.

A ``QUALITY_MAX`` write during the ``quality`` case must be loaded at the core edge W that the case gives. The bench finds the ``apb_clk`` edge whose fourth ``clk`` edge after it is W, as the interface description states, holds the stimulus back by up to three idle cycles so that W falls on one of those edges, starts the write so that its first access cycle is sampled at that ``apb_clk`` edge, and fails if it was sampled elsewhere. The first write (37) is loaded at E31 of a crossing that must still pass at quality 200, and the second (200) at E30 of a crossing that must already pass at quality 150, so a load one edge early fails the first and one edge late fails the second. Both were seen to fail in that way, with W moved by one edge in a copy of the case.

The bench keeps its own model of the charge buffers and the local BCID, written from the specification apart from the reference model. With the cases of commit dfbafc0, the runs ``masking``, ``bcid_vote``, ``stale``, ``bypass``, ``random_1``, ``random_2`` and ``apb`` fail on the RTL of commit aec7ee0, whose crossings after a wrong or missing BCID read zero, and all twelve pass on the RTL of commit bb9a60e.

Reset upsets
============

``tb/reset_upset_tb.sv`` (``make reset-upset``, in CI) reaches inside the design, which the sign-off bench must not. It forces the core's synchronized reset ``core_rst_n`` low for one core cycle, as an upset of the core's reset synchronizer would, with the bus idle after an odd number of transfers and at every cycle of a register write, a band map ``HIGH`` write and a read. It checks that no transfer hangs or is repeated, that an interrupted transfer is made once after the reset, that ``STATUS.CORE_RESET_SEEN`` is set, and that later transfers work (DR-11). On the RTL of commit aec7ee0 it fails with 53 error lines: the status bit is never set, four transfers hang, and interrupted writes and reads give wrong values. It passes on commit bb9a60e for seeds 1 to 5, with 39 of 41 upsets during a transfer.

Clock-domain crossings
======================

``scripts/check_flow.tcl`` finds every register input that a register of the other clock reaches through logic, and fails unless a maximum-delay path of at most one receiving period times it with positive slack (DR-9). ``make check-flow-selftest`` adds asynchronous clock groups to the functional constraints and must see it fail. Sign-off's ``crossings`` check judges the synchronizer structures, and its ``slack`` check the delays with extracted parasitics.

Sign-off's function checks
==========================

``make ci`` runs sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks on every change. The whole sign-off of commit c9a0d9d (run record r06) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, latency 32 cycles, 3.0 cycles a candidate
   * - coverage
     - 99.8% of lines (1,013 of 1,015), 99.4% of branches (315 of 317)
   * - mutants
     - 25 of 30 caught over all modules (85% needed), 19 of 20 in control logic
   * - gatesim
     - every run passes on the synthesized and the routed netlist, from three random starts and from all ones

The lines and branch not reached are the default arm of the configuration's access sequence, which no reachable state takes, and the test-mode arm of the reset synchronizer's bypass, which the bench never takes because it holds ``test_mode`` low.

The final revision
==================

Sign-off passes no parameter to the top, so ``design.final.json`` names ``variants/final/ananas_trg.sv``, a copy of the RTL top whose ``FIT_QUALITY`` defaults to 1. ``scripts/final_top.py`` writes it, and ``--check`` fails when it is no longer the RTL top with that one change. The configuration takes ``design.$variant.json``, so ``-D variant=final`` selects it.

At commit 64d0ad8 all twelve runs pass for both revisions in Verilator (4.7 s for ``final``) and in the simulator of ``tools/README.rst`` (5.4 s). In ``final`` the candidates of the existing cases carry qualities up to 45 in the random cases and up to 255 in ``fit``, and the ``quality`` case sends 38 candidates and cuts 9. In ``base`` the same case sends 47 candidates, with every field zero and ``CNT_QUALITY`` zero, although ``QUALITY_MAX`` ends at 0. A top whose ``ID`` reads revision 0 while the fit quality is on failed the ``workload`` run on both the case's candidates and the zero-field check.

Sign-off's function checks of commit 64d0ad8 gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ``final``
     - ``base``
   * - design
     - 14 of 14 items
     - 14 of 14 items
   * - bench
     - 16 of 16 items, latency 32 cycles, 3.0 cycles a candidate
     - 16 of 16 items, latency 32 cycles, 3.0 cycles a candidate
   * - coverage
     - 99.8% of lines (1,070 of 1,072), 99.4% of branches (334 of 336)
     - 99.8% of lines (1,013 of 1,015), 99.4% of branches (315 of 317)
   * - mutants
     - 25 of 30 over all modules (85% needed), 19 of 20 in control logic
     - 25 of 30 over all modules, 19 of 20 in control logic (26 of 30 in a second run, see below)

The lines and branches not reached in ``final`` are those of ``base``. The ``final`` draw put two mutants into the fit quality (a bit of the position in the residual's difference, and a bit of the copied fields in ``cand_out``), and both were caught, while a lost reset of the copied used-layer mask was proved equivalent. The survivors are the five of the ``base`` draw, at the same places, and ``go_e16`` of centroid unit 1 in control logic, so the ``mutants`` check stands open for ``final`` too.

CI starts the ``final`` run beside the ``base`` steps and counts it at the end. With 4 threads and nothing else running, the ``base`` run of ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` took 388 s and the ``final`` run of ``design``, ``bench``, ``coverage`` and ``mutants`` took 363 s. With 2 threads each, side by side, both took 653 s. CI gives ``base`` 8 threads and ``final`` 4, so the ``final`` run should end inside the ``base`` flow steps. The whole CI was not run with these settings.

Note that the ``mutants`` verdict near its bar depends on the load. In the side-by-side run the proof of the bypass's constant-bit mutant finished in time and found it equivalent, so a new mutant was drawn and caught, and ``base`` reached 26 of 30. In the run alone that proof was undecided after its minute and the mutant survived.

Known weaknesses
================

The mutants that sign-off draws depend on the RTL. In the draw for the RTL of commit bb9a60e, two mutants survived the first run of the function checks on that RTL and were then caught by a better test (commit 70dbe1b), with the design left alone: a write enable of the written bits stuck high and a slot's set stuck high. The ``stale`` case now fetches group 0 of slots 0 and 3 again 1,024 crossings after its write, where the idle strip port points. A read of ``STATUS`` in the first transfer after an APB reset was added for the survivor in the ``STATUS`` synchronizer. It catches that synchronizer without any reset, tried by hand, but not the drawn mutant, in which only the second stage lacks it. Six survive, so the ``mutants`` check fails with 25 of 30 and stands in ``signoff/pending``. No test can catch them, as far as reasoning shows. No own proof of that stands in: a bounded proof of the first one against an unmutated copy, with crossings three cycles apart, had not finished after 15 minutes and was stopped.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``u_fetch.aligned_e10`` inverted
     - The flag is loaded at E10 and read at E12. Inverted, it is also inverted again in its hold path at E11, and crossings are at least three cycles apart, so the value read is always the right one.
   * - the second stage of the APB domain's ``STATUS`` synchronizer without its reset
     - The first stage keeps its reset, and the APB domain leaves reset two ``apb_clk`` edges after ``apb_rst_n`` rises, so the second stage has loaded the cleared first stage before anything reads it.
   * - ``test_mode`` inverted in one configuration copy's reset synchronizer
     - In functional mode the copy then takes the raw core reset, which releases it two cycles before the others. All three copies hold their reset values then, so the voter sees no difference.
   * - the bypass's zero on a tag mismatch, one bit set
     - A strip is accepted only inside its arrival window, and a strip written at the edge that reads its word always carries the reading crossing's tag. A crossing that does not match the local BCID reads zero whatever the bypass gives.
   * - the band map read for crossings without a tower
     - Such a read returns a word that no stage uses, and the only visible effect is one more cycle of wait for a concurrent APB band map access, which the interface leaves free.
   * - ``go_e16`` of centroid unit 1 without its reset (control logic)
     - The core reset lasts at least two clock edges while ``test_mode`` is low, and the stage loads the cleared ``go`` at each of them.

A clear of a slot by a crossing that reads nothing (no BCID, or a mismatch) changes no result in any short case. It matters only when the same slot and tag are read 1,024 crossings later with no other clear of that slot in between, which no case reaches.

Reset upsets are emulated by forcing the core's synchronized reset for one whole core cycle. Shorter pulses, and a core reset in the cycle in which the APB side takes a read's data, were not simulated. The second would be a plain hazard of an asynchronous reset of the acknowledge word.

The tag compare of the charge buffers cannot change a result in simulation, because the arrival window and the slot clears already guarantee that a word with its written bit set carries its crossing's tag. It stays, because it is what rejects a word whose tag an upset has changed in the SRAM, which no simulation of the RTL can produce.

The scan shift simulation (``make scan-sim``) and the four-state reset check (``make reset-x``) pass on the routed ``base`` netlist of run r06.
