=========================
Ananas-TRG verification
=========================

The block is verified against the specification by a bit-exact reference model and a self-checking top-level testbench, written from the specification apart from the RTL. This page says what runs, what it covers and what is known not to be covered.

Reference model and cases
=========================

``model/ananas_model.py`` models the block at its ports, cycle by cycle, including the charge buffers edge by edge, for either revision. ``model/gen_cases.py`` writes the stimulus, the configuration, the expected candidates and the expected registers of each case into ``tests/cases/NAME/`` for ``base`` and ``tests/cases/final/NAME/`` for ``final``, from the same stimulus and configuration. The files are generated and must not be edited. ``python3 model/gen_cases.py --check`` fails when the committed cases of either revision differ from the model's output, and ``python3 model/test_model.py`` checks the model's arithmetic against hand-worked values, including the fit quality, its clip and cut, and a ``QUALITY_MAX`` write loaded at E30 or E31 of a crossing.

Testbench
=========

``tb/ananas_trg_tb.sv`` has twelve runs, selected by ``+test=NAME``, and reads the revision from the ``ID`` register, so the same runs serve both revisions. Sign-off allows no more than twelve, so three runs chain a second test after the first (``+test=resets,test_mode``), which starts again from both resets. Nine tests replay a case (``fit`` replays two) from ``tests/cases/`` or ``tests/cases/final/`` and check every candidate's edge and data, its fit quality included, that no other candidate appears, and every listed register afterwards. In every run the bench also keeps its own scoreboard of the frames it sends, and checks that a candidate comes exactly 32 cycles after the crossing's word 2 with the crossing's BCID, that ``cand_data`` is zero whenever ``cand_valid`` is low, that the fit-quality field is zero in ``base``, and the APB protocol.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``workload``
     - a track in every crossing, back to back, 400 candidates; prints ``FIGURE latency_cycles`` and ``FIGURE cycles_per_candidate`` and is the activity for power
   * - ``masking``
     - CRC, header and valid errors, crossings without a BCID, a disabled layer
   * - ``link_errors``, after ``masking``
     - ``pad_sof`` in the place of word 1 or 2, twice in a row, and one word late, and layers one word early or late; each lost frame is sent again with its BCID, so the next crossing gives a candidate only if the lost frame advanced nothing
   * - ``bcid_vote``
     - a one-crossing slip of layer 0, four-against-four ties, BCIDs of 3564 and above (DR-2); a lone passing layer one crossing ahead, one crossing with a wrong BCID on every layer, a lasting jump that realigns the local BCID at its third crossing, and mismatches that do not agree with each other and realign nothing (DR-10)
   * - ``stale``
     - words written 1,024 and 492 crossings before their fetch, unwritten words after reset, a write at the clear edge, late and early strips, a gap in the frames that realigns the local BCID (DR-1, DR-8), and 40 crossings in which every layer fails while the strips go on (DR-10)
   * - ``bypass``
     - a strip written at the edge that reads its word
   * - ``parity``
     - band map words with an inverted parity bit, the counter and the stored tower (DR-4)
   * - ``band_map_wait``, after ``parity``
     - band map reads from eight phases of ``apb_clk`` against ``clk``, which the bench sets by stretching one low phase of ``apb_clk``; at the functional periods each must have six wait states with the pipeline idle and beside crossings with a tower; with ``apb_clk`` at 30 MHz, the same reads at each of three alignments to the crossings must wait exactly as long beside crossings without a tower as with the pipeline idle, and beside crossings with a tower at least one must wait longer, which shows that the comparison sees one core cycle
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
   * - ``test_mode``, after ``resets``
     - test mode with ``scan_en`` low: a core reset in mid-traffic released so that word 0 is sampled at edge 1, a core reset pulse while ``clk`` is stopped just after a candidate (``cand_valid`` must fall at once) and just after a crossing's E16 with a configuration write waiting, and an APB reset pulse between two ``apb_clk`` edges just after a core reset ends, after which ``STATUS`` must read zero from the transfer whose setup phase is sampled at edge 1

The bench runs in Verilator, as sign-off builds it (``make sim-verilator-all``), and in the simulator that ``tools/README.rst`` names, with ``VARIANT=final`` for the ``final`` revision. At commit 0b314c7 all twelve runs of ``base`` pass in Verilator, and the three chained runs pass in the other simulator as well.

A ``QUALITY_MAX`` write during the ``quality`` case must be loaded at the core edge W that the case gives. The bench finds the ``apb_clk`` edge whose fourth ``clk`` edge after it is W, as the interface description states, holds the stimulus back by up to three idle cycles so that W falls on one of those edges, starts the write so that its first access cycle is sampled at that ``apb_clk`` edge, and fails if it was sampled elsewhere. The first write (37) is loaded at E31 of a crossing that must still pass at quality 200, and the second (200) at E30 of a crossing that must already pass at quality 150, so a load one edge early fails the first and one edge late fails the second. Both were seen to fail in that way, with W moved by one edge in a copy of the case.

The bench keeps its own model of the charge buffers and the local BCID, written from the specification apart from the reference model. With the cases of commit dfbafc0, the runs ``masking``, ``bcid_vote``, ``stale``, ``bypass``, ``random_1``, ``random_2`` and ``apb`` fail on the RTL of commit aec7ee0, whose crossings after a wrong or missing BCID read zero, and all twelve pass on the RTL of commit bb9a60e.

Reset upsets
============

``tb/reset_upset_tb.sv`` (``make reset-upset``, in CI) reaches inside the design, which the sign-off bench must not. It forces the core's synchronized reset ``core_rst_n`` low for one core cycle, as an upset of the core's reset synchronizer would, with the bus idle after an odd number of transfers and at every cycle of a register write, a band map ``HIGH`` write and a read. It checks that no transfer hangs or is repeated, that an interrupted transfer is made once after the reset, that ``STATUS.CORE_RESET_SEEN`` is set, and that later transfers work (DR-11). On the RTL of commit aec7ee0 it fails with 53 error lines: the status bit is never set, four transfers hang, and interrupted writes and reads give wrong values. It passes on commit 0c4c86d for seeds 1 to 5, with 37 of 39 upsets during a transfer for seed 1.

Reset crossings
===============

``tb/reset_cross_tb.sv`` (``make reset-cross``, in CI) models a core reset that reaches one part of the design later than another, as the reset trees of a layout can, and also reaches inside the design. Its four tests, each swept over the reset's time:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Check
   * - ``apb_completion``
     - functional mode, a read of ``LAYER_ENABLE`` (0x5A written before) and of an unmapped address, with ``rst_n`` falling 0.1 to 60 ns before the ``apb_clk`` edge that completes the read undisturbed, and the APB domain's copy of the core reset held 0, 0.7 or 2 ns behind it
     - one completion, with 0x5A or 0xFF (``apb_pslverr`` 1 for the unmapped address), no hang, and ``LAYER_ENABLE`` and ``ID`` right afterwards
   * - ``test_mode_band_map``
     - test mode, ``scan_en`` and both resets lowered together 0 to 13 core edges into a band map ``HIGH`` write, and after 96 shifts at 40 ns with every input random
     - the band map and every charge buffer word, peeked in the SRAM models, and the loaded entries read over APB, unchanged
   * - ``band_map_late_reset``
     - functional mode, a ``HIGH`` write of entry 0xB5, the core reset at 100 times in 0.25 ns steps around the edge at which the band map's pin registers take it, with the command address, or the configuration's outputs to the band map, taking the reset 0.5 to 3 ns before the rest of the core
     - no entry other than 0xB5 changed
   * - ``charge_buffer_late_reset``
     - functional mode, strips on all eight layers in every cycle, the core reset at 34 times around a core edge, with the strip port's group registers or its valid register taking the reset 0.5 to 3 ns before or after the rest
     - no charge buffer word changed except to the word of a strip sampled in the three cycles before the reset

On the RTL of commit 7b5dabc all four fail: the read completes with 0x00000000 and ``apb_pslverr`` 0 at 0.1 to 0.6 ns with 0.7 ns of skew, entry 5 reads 0x10938CB3_D0938CB3 at five edges, entry 0xB5's write lands in 0x35, and group 0 of a cleared address is written in every charge buffer. On commit 0c4c86d the bench passes for seeds 1 to 5, in about 12 s. It runs in Verilator too (``make reset-cross-verilator``).

The simulator joins a module's input port to the net that drives it, so a force on one module's reset port forces the whole core reset. The bench therefore models a late reset by holding the whole core reset net and setting the registers that take it early to their reset values itself. On the mended RTL the address-first models clear nothing, because those registers have no reset, so they show the fault only on the earlier RTL. A random shift ends with a band map write pending in about one of 40 to 50 shifts, so the random part caught the earlier RTL in one to two shifts a seed, and only by the peek into the SRAM model. The ``apb_completion`` outcome of a read answered before the reset is not reached on the mended RTL, where every swept read is made again. Each test uses one clock phase.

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

The function checks of commit 0b314c7 (``signoff run signoff/ananas_trg.toml --only mutants,coverage,bench``), with the tests ``link_errors``, ``band_map_wait`` and ``test_mode`` added and the RTL unchanged, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, latency 32 cycles, 3.0 cycles a candidate, 4.8 s of processor time for the twelve runs (``resets,test_mode`` 1.0 s, ``parity,band_map_wait`` 0.4 s, ``masking,link_errors`` 0.1 s)
   * - coverage
     - 99.8% of lines (1,013 of 1,015), 99.7% of branches (316 of 317)
   * - mutants
     - 27 of 30 caught over all modules (85% needed), one more proved equivalent and one set aside and redrawn; 19 of 20 in control logic (70% needed)

The lines and the branch not reached are the default arm of the configuration's access sequence, which no reachable state takes. The test-mode arm of the reset synchronizer's bypass, which the earlier bench never took, is reached by ``test_mode``. The gate-level runs (sign-off's ``gatesim``) were not repeated with the new tests.

The final revision
==================

Sign-off passes no parameter to the top, so ``design.final.json`` defines ``ANANAS_TRG_FINAL``, which sets the top's ``FIT_QUALITY`` default to 1. The configuration takes ``design.$variant.json``, so ``-D variant=final`` selects it.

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

The lines and branches not reached in ``final`` are those of ``base``. The ``final`` draw put two mutants into the fit quality (a bit of the position in the residual's difference, and a bit of the copied fields in ``cand_out``), and both were caught, while a lost reset of the copied used-layer mask was proved equivalent. The survivors at commit 64d0ad8 were the five of the ``base`` draw, at the same places, and ``go_e16`` of centroid unit 1 in control logic. With the test-mode and band map wait tests merged, the whole sign-off of commit aaa046c caught 27 of 30 and 19 of 20 in both revisions (run records r08 and r09), so the ``mutants`` check passes for ``final`` too.

CI starts the ``final`` run beside the ``base`` steps and counts it at the end. With 4 threads and nothing else running, the ``base`` run of ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` took 388 s and the ``final`` run of ``design``, ``bench``, ``coverage`` and ``mutants`` took 363 s. With 2 threads each, side by side, both took 653 s. CI gives ``base`` 8 threads and ``final`` 4. The whole CI of commit aaa046c, run with 4 and 2 threads beside a whole sign-off, passed its 12 steps in 18 minutes.

Note that the ``mutants`` verdict near its bar depends on the load. In the side-by-side run the proof of the bypass's constant-bit mutant finished in time and found it equivalent, so a new mutant was drawn and caught, and ``base`` reached 26 of 30. In the run alone that proof was undecided after its minute and the mutant survived.

ECO 1
=====

``eco1`` is ``final`` with the exemption of two-layer fits (the specification, Fit quality). Its RTL, model, cases and bench are the frozen ones with ``eco/eco1.patch`` applied, in a copy under ``build/eco1/src/`` that ``make eco-sources VARIANT=eco1`` writes. The patched model adds the revision ``eco1``, and ``python3 model/gen_cases.py --revision eco1 --out tests/cases/eco1``, run in the copy, writes every case of ``final`` again under the new rule, with two new cases. The bench cannot tell ``eco1`` from ``final`` by ``ID``, so every run of ``design.eco1.json`` gives ``+case_root=build/eco1/src/tests/cases/eco1/``, which takes the cases from the copy, and ``+eco1``, which turns on the exemption in the bench's own model. Without these plusargs the patched bench behaves as the frozen one. ``make eco-sources-selftest`` shows that a patch that no longer fits the frozen sources stops the copy.

The twelve runs are those of ``final``, with ``exempt`` added to the ``fit`` run and ``exempt_reset`` to the ``resets,test_mode`` run. On the ``final`` RTL with the same plusargs, the runs marked below must fail, which shows that they see the missing exemption.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Expected outcome
   * - ``+test=workload``
     - the ``workload`` case under the ``eco1`` rule (eight-layer fits only, so it equals ``final``), latency and throughput figures
     - passes on both RTLs
   * - ``+test=masking,link_errors``
     - frame checks and words out of place, unchanged from ``final``
     - passes on both RTLs
   * - ``+test=bcid_vote``
     - BCID vote and local BCID, unchanged
     - passes on both RTLs
   * - ``+test=stale``
     - written bits, tags and windows, unchanged
     - passes on both RTLs
   * - ``+test=bypass``
     - write and read of one word at one edge, unchanged
     - passes on both RTLs
   * - ``+test=parity,band_map_wait``
     - band map parity and APB waits, unchanged
     - passes on both RTLs
   * - ``+test=fit,exempt``
     - ``fit`` and ``quality`` under the ``eco1`` rule, where one two-layer fit of quality 2 against ``QUALITY_MAX`` 0 is now sent; ``exempt``: the specification's two-layer clamp (quality 135 sent against 37), a high clamp (121), two-layer fits of quality 0 to 2 against 0, three- and eight-layer fits at and just above 37, 200 and 0, a three-layer clamped line cut at 202, 26 fits above 37 that alternate between two and three layers three cycles apart (both orders and runs of seven) and then four and six cycles apart, and writes of 200 at E30 and 0 at E31 of a crossing with fits of two and three layers on both sides of W; ``exempt_layers``: ``MIN_LAYERS`` 3, where every two-layer fit is dropped for too few layers, also around a write of 255; ``CNT_CAND``, ``CNT_QUALITY`` and ``CNT_FEW_LAYERS`` and every other register are read against the model
     - passes on ``eco1``; fails on ``final`` in ``quality`` (missing candidate, ``CNT_CAND`` and ``CNT_QUALITY``) and, run alone, in ``exempt`` (missing candidates until the bench stops at 20 errors)
   * - ``+test=random_1``
     - random mix under the ``eco1`` rule (``QUALITY_MAX`` stays 255)
     - passes on both RTLs
   * - ``+test=random_2``
     - the ``eco1`` ``random_2`` case: 170 crafted fits of one to eight layers at random spacing of 3 to 6 cycles, with ``MIN_LAYERS`` 0 and ``QUALITY_MAX`` 20, where a two-layer fit above 20 is followed three cycles later by a wider one 15 times and the reverse 18 times
     - passes on ``eco1``; fails on ``final`` with missing candidates
   * - ``+test=apb``
     - every register, ``ID`` revision 1, and own traffic with ``QUALITY_MAX`` 120 and ``MIN_LAYERS`` 6
     - passes on both RTLs
   * - ``+test=tmr``
     - injections in mid-traffic on the ``eco1`` ``workload`` case
     - passes on both RTLs
   * - ``+test=resets,test_mode,exempt_reset``
     - resets and test mode as in ``final``; ``exempt_reset``: own crossings of two, three and eight layers with ``MIN_LAYERS`` 2 and ``QUALITY_MAX`` 0, a core reset with two-layer fits in flight (none may be sent), a read of ``QUALITY_MAX`` started in the first APB cycle after the release, which must wait until the APB domain sees the reset end and return 255, the same traffic again after the reset, and then ``MIN_LAYERS`` 3; every candidate is judged by the bench model, the counters are read, and the run fails if no two-layer fit above ``QUALITY_MAX`` was sent before or after the reset
     - passes on ``eco1``; fails on ``final`` in ``exempt_reset`` with missing candidates

In ``exempt`` a fit of three layers sits on each side of both write edges, with fits of two layers outside them. A write of 200 loaded one edge late, or a write of 0 loaded one edge early, fails on the three-layer fit next to W, while the two-layer fits must be sent whichever value they meet. Copies of the case with W moved by one edge were seen to fail in that way on the ``eco1`` RTL (one missing candidate, ``CNT_CAND`` and ``CNT_QUALITY`` off by one).

The layer count that the cut reads is loaded at E29, and a crossing three cycles later replaces the fit's used layers at E29 of the first. A count loaded in every cycle, or one edge late, therefore reaches the cut with the next crossing's layers. Scratch copies of the ``eco1`` RTL with either load fail ``exempt`` run alone (20 errors, a missing candidate for each two-layer fit and an extra one for each three-layer fit followed three cycles later by the other kind, none at four or six cycles), ``random_2`` (20 errors) and ``exempt_reset`` (20 errors), and the ``fit`` run already stops in ``quality``. A load one edge early reads the same used layers as the correct load, which hold from E26 to the next crossing's E26, so every run passes with it and no test can tell it apart.

Sign-off's function checks of ``eco1``, in the whole sign-off of run record r18, gave design 14 of 14 items, bench 16 of 16 (latency 32 cycles, 3.0 cycles a candidate), gatesim 24 of 24 on the synthesized patched RTL and the ECO netlist, coverage of 99.8% of lines (1,079 of 1,081) and 99.7% of branches (338 of 339), and 28 of 30 mutants over all modules and 20 of 20 in control logic. The two survivors are ``u_fetch.aligned_e10`` and the ``test_mode`` bypass of a configuration copy's reset synchronizer, the same as in ``final`` (Known weaknesses). Equivalence proved the ECO netlist equal to the synthesized patched RTL, with the spare flop paired to ``few_layers_e29``, and the ``rtl`` check held it to the patched RTL, 182 of 38,129 compare points resting on random cycles as in ``final``. In CI, the ``eco1`` run of ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` took 890 s at 2 threads beside the other steps, and the whole CI of commit 28b6a1d passed 17 steps in about 15 minutes with 4 threads for ``base`` and 2 each for ``final`` and ``eco1``.

The floorplan check, which the ``eco1`` sign-off runs on the routed layout because ``eco1`` has no placement stage of its own, reads routed wires only there. Its layer check was seen to fail on a copy of ``eco1``'s DEF with one wire moved from Metal5 to TopMetal1 (``routing layers``, ``_0035_ on TopMetal1``).

Strict antenna check
====================

``make antenna-strict`` holds every gate of the final GDS to the kit's antenna limits for a net without a protection diode: a metal ratio of 200, summed from Metal1 up, and a via ratio of 20, summed from Via1 up. The GDS carries the cells' and the SRAMs' own layouts, so the gates behind the SRAM pins are counted too. A layer's area counts only while no diffusion is joined to the gate through that layer and the ones below it, because the charge collected while that layer is etched has no other way out. A net whose driver is joined only on a higher metal is therefore unprotected on the lower ones. A ratio up to 1.1 times its limit may stand (220 for metal, 22 for vias). The check fails on any ratio above that, and on any marker of the kit's other antenna rules.

Neither the kit's antenna deck nor sign-off catches such a net. The kit's deck gives each net one diode flag, from the finished net, and then allows a metal ratio of 20,000, so any driver on the net passes it. Sign-off's DRC runs the kit's main and extra rules without the antenna deck, and takes the SRAMs as black boxes. The router's own antenna check works on the LEF abstracts and relies on the antenna values in the SRAM LEFs.

How the check runs
------------------

``scripts/antenna_strict.py`` reads the kit's ``antenna.drc`` from the PDK when it runs and writes the derived deck to ``build/VARIANT/antenna/``. The repository holds no copy of it. The script makes these edits:

- Every net's diode flag is set to 0, so every net is held to the limits without a diode.
- Each layer's evaluation also reads the diffusion, and the layer's ratio term is 0 where more than 0.16 um2 of diffusion is joined at that layer.
- Nets are reported from half of each limit, so that near misses are listed.
- The rule values are read from the kit's own folder.

Each edit must match exactly once (the floor edit twice). A newer kit deck that no longer has one of the patterns stops the check with ``deck not derived``. KLayout then runs the deck on one core, with a time-out of 90 minutes. The script reads the report database and names each listed gate by instance, pin and net, from the instance names in the GDS, the pin labels in the cell's or SRAM's own layout and the DEF. It prints a table of the nets at or over a limit and the ten worst below it, writes ``antenna_strict.figures`` beside the report and ends on a ``PASS antenna-strict`` or ``FAIL antenna-strict`` line. It also fails when the kit's deck or the GDS is missing, when KLayout fails or times out, and when the report is missing, lacks a rule or holds a value that the script cannot read.

``make signoff`` runs the check after sign-off. Give it the ``THREADS`` of the build, since the stage keys hold it and another value rebuilds the layout.

Self-test
---------

``make antenna-strict-selftest`` (in CI) draws a small GDS with ``scripts/antenna_bad_layout.py drawn``. An ``sg13g2_inv_1`` gate sits on 1,000 um of Metal2 whose driver is joined only on Metal3, and a twin has its driver joined on Metal2. The target passes only if the check fails on the first with a Metal2 ratio above 220 and lists nothing else. It takes a few seconds and prints::

   FAIL antenna-strict: Ant.b_Metal2 ratio 828.1 above 220 on sg13g2_inv_1/A@0.72,0.96

The kit's unchanged deck gives no marker on the same GDS. On the full layout, ``scripts/antenna_bad_layout.py stripped GDS COPY ananas_trg`` writes a copy of the final GDS without the router's diodes, and ``scripts/antenna_strict.py`` must fail on the copy (third row below).

Results
-------

The check of commit c8cbaa2 ran on the final GDS of each revision, built from the flow of commit 481075a, which it leaves unchanged. The three runs went side by side on a loaded machine. An earlier run alone took 15 minutes and 3.5 GB of memory.

.. list-table::
   :header-rows: 1

   * - Layout
     - Deck time
     - Nets listed
     - At or over the limit
     - Above 1.1 times it
     - Worst metal ratio
     - Verdict
   * - ``base``
     - 19 min
     - 601
     - 0
     - 0
     - 199.9 on ``_0276_`` (Metal4)
     - pass
   * - ``final``
     - 20 min
     - 537
     - 0
     - 0
     - 199.9 on ``net1364`` (Metal3)
     - pass
   * - ``base`` without its 278 diodes
     - 19 min
     - 806
     - 167
     - 166
     - 1750.4 on ``strip_charge[128]`` (Metal5)
     - fail

No via ratio reached 10 in any run, and no other antenna rule gave a marker. The worst nets of both revisions stay just under 200, and the SRAM inputs reach at most 105.0 (``base``, ``B_ADDR[7]`` of ``u_charge[3]``) and 120.7 (``final``, ``B_ADDR[7]`` of ``u_charge[5]``), so the flow needed no change. Without its diodes, the ``base`` layout fails on 166 nets, all but one of them (``net925``) from input ports to hold and port buffers, with ``strip_charge[128]`` worst at 1750.4 on Metal5. The diodes that the router's repair places are therefore what keeps these nets within the limit, and the check sees them.

The check has these limits:

- Input ports have no driver in the block, so their nets are judged without the driver that protects them on the chip.
- Gates whose nets carry equal ratios are grouped first and split again only where the naming tells them apart. Without a DEF, two unnamed nets with equal ratios in cells of the same kind are listed as one.
- Nets that lie wholly inside an SRAM are reported once for its cell, with the SRAM's internal net name. Two such nets in the 2-port SRAM reach 133.8.
- The 1.1 margin for the via limit follows the margin that the metal limit is given.

Known weaknesses
================

In ``eco1`` the spare flop that holds ``few_layers_e29`` is in no scan chain, so it is not scan-tested, and no test pattern has been made for ``eco1``. A load of that flop one edge early, at E28, reads the same used layers as the load at E29, so no test can tell the two apart, and a mutant of its reset can show only in equivalence, because the first crossing after a reset loads it before its cut.

In the draw for the RTL of commit 0c4c86d, two new mutants in control logic survive the sign-off bench, which stays as it is, in all three revisions: ``apb_pslverr`` without its reset and the band map SRAM's enable register stuck at 1. Each is caught by a better test in the reset crossing bench (commit 32f4458), shown on a mutated copy of the RTL: the first by its check that ``apb_pslverr`` is low while ``apb_pready`` is low, 3 ns after a core reset asserted in the cycles around an error read's completion (``apb_completion``), the second by ``test_mode_band_map``, whose entry 5 is written at the first edge after ``scan_en`` falls. That bench is not one that sign-off's mutants run, so they still count as survivors there. A form of the second mutant that still clears the enable in reset only adds SRAM reads whose words are never used, and no test written from the documents can tell it apart.

The mutants that sign-off draws depend on the RTL. In the draw for the RTL of commit bb9a60e, two mutants survived the first run of the function checks on that RTL and were then caught by a better test (commit 70dbe1b), with the design left alone: a write enable of the written bits stuck high and a slot's set stuck high. The ``stale`` case now fetches group 0 of slots 0 and 3 again 1,024 crossings after its write, where the idle strip port points.

Six mutants survived the function checks of run r06. Two of them are caught in the function checks of commit 0b314c7, again with the design left alone:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - the second stage of the APB domain's ``STATUS`` synchronizer without its reset
     - ``test_mode``, whose APB reset pulse between two ``apb_clk`` edges, just after a core reset ends, leaves that stage holding the core reset, because test mode takes ``apb_rst_n`` past its synchronizer. The first read of ``STATUS`` then returns 1 instead of 0.
   * - the band map read for crossings without a tower
     - ``band_map_wait``, in which 8 of 24 band map reads beside crossings without a tower wait one state longer than with the pipeline idle, with ``apb_clk`` at 30 MHz

At the functional periods the second mutant costs no wait state at all, because the APB side samples the acknowledge at the same ``apb_clk`` edge whether it rises at core edge 8 or 9 (see the interface's section on APB transfers). Each of the two was also applied by hand to a copy of the RTL outside the repository, where it fails the same test and passes every other run. The other four survive, so the ``mutants`` check passes with 27 of 30 and 19 of 20. Applied by hand in the same way, each of the four passes all twelve runs. No input can expose them, as far as reasoning shows. No own proof of that stands in: a bounded proof of the first one against an unmutated copy, with crossings three cycles apart, had not finished after 15 minutes and was stopped.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``u_fetch.aligned_e10`` inverted
     - The flag is loaded at a fetch slot's E10 and read at its E12. Inverted, it is inverted again in its hold path at E11, so the value read is right unless another slot loads the flag at E11 or E12. Slots are as far apart as crossings, and the pad receiver keeps crossings at least three cycles apart whatever the links send: word 2 needs a word 1 in the cycle before it and a ``pad_sof`` two cycles before it, and neither can be word 2 of another frame. ``link_errors`` and the random cases send misplaced ``pad_sof`` and layers out of step, which cannot bring two crossings closer.
   * - ``test_mode`` inverted in one configuration copy's reset synchronizer
     - The copy then leaves reset two core edges before the other copies in functional mode, or two edges after them in test mode. Every reset that clears the synchronizer also clears all three copies, so in those two edges the free copies load the vote of reset values, and no APB write or ``TMR_INJECT`` reaches a copy before all three are free (the request's synchronizer and the access sequence take four core edges after the reset). ``CNT_TMR`` stays zero. The write that waits through a reset pulse in ``test_mode`` runs this case. Only a start without any reset, in test mode, would show the mutant, and the specification leaves that state undefined.
   * - the bypass's zero on a tag mismatch, one bit set
     - A strip accepted at a read edge of crossing X lies one to four BCIDs after the local BCID of the slot whose clear edge came last, which is X - 1 for a crossing that matches the local BCID. A strip that shares X's buffer slot therefore has X's BCID and tag. A crossing that does not match reads zero whatever the bypass gives.
   * - ``go_e16`` of centroid unit 1 without its reset (control logic)
     - It differs only after a core reset that holds no ``clk`` edge, which test mode allows. Unit 1 then passes a stale token through its stages in the first four cycles after the clock restarts, while its data registers, the charge buffers' outputs and the configuration hold reset values, so it loads the zero positions and clear valid bits that it already holds, and only unit 0's token starts the fit. ``test_mode`` stops ``clk`` just after a crossing's E16 and pulses the core reset, which runs this case.

A clear of a slot by a crossing that reads nothing (no BCID, or a mismatch) changes no result in any short case. It matters only when the same slot and tag are read 1,024 crossings later with no other clear of that slot in between, which no case reaches.

Reset upsets are emulated by forcing the core's synchronized reset for one whole core cycle, and shorter pulses were not simulated. The reset crossing bench models a late reset only in the RTL, with delays chosen by hand, not with the layout's own reset arrival times.

The tag compare of the charge buffers cannot change a result in simulation, because the arrival window and the slot clears already guarantee that a word with its written bit set carries its crossing's tag. It stays, because it is what rejects a word whose tag an upset has changed in the SRAM, which no simulation of the RTL can produce.

The scan shift simulation (``make scan-sim``) and the four-state reset check (``make reset-x``) pass on the routed ``base`` netlist of run r06.
