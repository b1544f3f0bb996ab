=========================
Ananas-TRG verification
=========================

The block is verified against the specification by a bit-exact reference model and a self-checking top-level testbench, written from the specification apart from the RTL. This page says what runs, what it covers and what is known not to be covered.

Reference model and cases
=========================

``model/ananas_model.py`` models the block at its ports, cycle by cycle, including the charge buffers edge by edge. ``model/gen_cases.py`` writes the stimulus, the configuration, the expected candidates and the expected registers of each case into ``tests/cases/NAME/``. The files are generated and must not be edited. ``python3 model/gen_cases.py --check`` fails when the committed cases differ from the model's output, and ``python3 model/test_model.py`` checks the model's arithmetic against hand-worked values.

Testbench
=========

``tb/ananas_trg_tb.sv`` has twelve runs, selected by ``+test=NAME``. Nine replay a case and check every candidate's edge and data, that no other candidate appears, and every listed register afterwards. In every run the bench also keeps its own scoreboard of the frames it sends, and checks that a candidate comes exactly 32 cycles after the crossing's word 2 with the crossing's BCID, that ``cand_data`` is zero whenever ``cand_valid`` is low, and the APB protocol.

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
     - too few layers, the peak threshold, disabled strip layers, window edges, both clamps, edge strips
   * - ``random_1``, ``random_2``
     - random mixes with gaps, restarted frames, errors and slips
   * - ``apb``
     - every register, access type and reset value, unmapped addresses, the band map halves and parity, counters and saturation, ``TMR_INJECT``
   * - ``tmr``
     - one configuration copy cleared in mid-traffic, three times: configuration and candidates unchanged, ``CNT_TMR`` counts each (DR-3)
   * - ``resets``
     - each reset alone in mid-traffic, a core reset during a band map write (DR-4), overlapping resets, and an access in the first accepted cycle after each reset; after an odd number of transfers, a write started during a core reset, a core reset with the bus idle that must repeat no write, and a read started during a core reset (DR-11); an APB reset alone at 31 points after the setup phase of a band map write, a band map read and a register write, of widths that cover no, one or two ``apb_clk`` edges, with and without crossings reading the band map, each followed by a read at the first accepted edge that must return its own register and not the abandoned transfer's answer

The bench runs in Verilator, as sign-off builds it (``make sim-verilator-all``), and in the simulator that ``tools/README.rst`` names.

The bench keeps its own model of the charge buffers and the local BCID, written from the specification apart from the reference model. With the cases of commit dfbafc0, the runs ``masking``, ``bcid_vote``, ``stale``, ``bypass``, ``random_1``, ``random_2`` and ``apb`` fail on the RTL of commit aec7ee0, whose crossings after a wrong or missing BCID read zero, and all twelve pass on the RTL of commit bb9a60e.

Reset upsets
============

``tb/reset_upset_tb.sv`` (``make reset-upset``, in CI) reaches inside the design, which the sign-off bench must not. It forces the core's synchronized reset ``core_rst_n`` low for one core cycle, as an upset of the core's reset synchronizer would, with the bus idle after an odd number of transfers and at every cycle of a register write, a band map ``HIGH`` write and a read. It checks that no transfer hangs or is repeated, that an interrupted transfer is made once after the reset, that ``STATUS.CORE_RESET_SEEN`` is set, and that later transfers work (DR-11). On the RTL of commit aec7ee0 it fails with 53 error lines: the status bit is never set, four transfers hang, and interrupted writes and reads give wrong values. It passes on commit bb9a60e for seeds 1 to 5, with 39 of 41 upsets during a transfer.

Clock-domain crossings
======================

``scripts/check_flow.tcl`` finds every register input that a register of the other clock reaches through logic, and fails unless a maximum-delay path of at most one receiving period times it with positive slack (DR-9). ``make check-flow-selftest`` adds asynchronous clock groups to the functional constraints and must see it fail. Sign-off's ``crossings`` check judges the synchronizer structures, and its ``slack`` check the delays with extracted parasitics.

Sign-off's function checks
==========================

``make ci`` runs sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks on every change. The whole sign-off of commit 9b3cb26 (run record r04) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, latency 32 cycles, 3.0 cycles a candidate
   * - coverage
     - 100% of lines (997 of 997), 99.7% of branches (306 of 307)
   * - mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic
   * - gatesim
     - every run passes on the synthesized and the routed netlist, from three random starts and from all ones

The branch not reached is the test-mode arm of the reset synchronizer's bypass, which the bench never takes because it holds ``test_mode`` low.

Known weaknesses
================

Three mutants survive the run of commit 9b3cb26, and a fourth (the held mask of the BCID vote) survived the run of commit c06c0fa. None of them changes a port in functional mode, as far as reasoning shows, and none was removed by changing the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``test_mode`` inverted in one configuration copy's reset synchronizer
     - In functional mode the copy then takes the raw core reset, which releases it two cycles earlier than the others. All three copies hold their reset values at that time, so the voter sees no difference.
   * - ``mask_e2`` bit 1 lost while the BCID vote holds its mask between crossings
     - The mask is read by the majority stage only in the cycle after it is loaded, so the held value is never used.
   * - the APB domain's synchronizer of the core-reset status with its reset held inactive
     - The APB domain's own reset synchronizer keeps the domain in reset for two APB edges after ``apb_rst_n`` rises, and the synchronizer has then loaded its cleared first stage. Only a pulse of ``apb_rst_n`` between two edges with ``test_mode`` high would show it. The bench checks the related case of a core reset that ends inside an APB reset.
   * - the band map read for crossings without a tower
     - Such a read returns a word that no stage uses, and the only visible effect would be one more cycle of wait for a concurrent APB band map access, which the interface leaves free.

The tag compare of the charge buffers cannot change a result in simulation, because the arrival window and the slot clears already guarantee that a word with its written bit set carries its crossing's tag. It stays, because it is what rejects a word whose tag an upset has changed in the SRAM, which no simulation of the RTL can produce.

The scan shift simulation (``make scan-sim``) and the four-state reset check (``make reset-x``) pass on the routed ``base`` netlist. Not run yet: the ``final`` revision's cases. The bench picks ``tests/cases/final/`` when the ID register reads revision 1, but those cases and a design description that builds the ``final`` top for sign-off do not exist yet.
