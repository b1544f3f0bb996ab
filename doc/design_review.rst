==========================
Ananas-TRG design review
==========================

Each row of the table below is a case that failed in a review of the design, its plan or its layouts. It gives the case, its severity, the fix that was made or the reason none was made, and what covers it, which is a bench run (``+test=NAME``), a make target, a sign-off check, a document section or a run record. The rows stand in the order they were found: DR-1 to DR-11 from two reviews of the architecture plan, DR-12 to DR-21 from the review of the channel floorplan (run record r07), R-6 to R-10 from a reading of the release 1.0 layouts, DR-22 to DR-48 from release 1.1, its area recovery and the clock trials after it, R-11 and R-12 from a reading of release 1.1, DR-49 to DR-53 from the review of the ECO 1 plan, made on the plan as written into the specification, after trial runs of the ECO script and before the script was committed in its final form, and DR-54 to DR-56 from release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Layer 2 writes group 40 once at BCID 100 (slot 0, tag 25). A fetch at BCID 1124 has slot 0 and tag 25 again, so charges 1,024 crossings old enter the centroid. Across the orbit wrap the gap is only 492 crossings. After a reset, an unwritten word matches its tag with a chance of 1 in 256.
     - high
     - A written bit for every buffer word, in flip-flops. A slot's bits are cleared at its crossing's clear edge, all bits at core reset, and a write wins over a clear at the same edge. A word is used only when its bit is set and its tag matches.
     - ``+test=stale``
   * - DR-2
     - Layer 0 slips one crossing with good CRC and header. Taking the BCID from the lowest-numbered good layer masks layers 1 to 7, and no candidate leaves while the slip lasts.
     - high
     - The crossing's BCID is the one carried by most passing layers, a tie going to the lowest-numbered layer, and only layers that differ are masked. One stage was added to the latency table.
     - ``+test=bcid_vote``
   * - DR-3
     - An upset in the core reset synchronizer pulses the synchronized reset for one cycle. All three copies of every configuration register return to their reset values together, the voters agree, and nothing tells the host.
     - medium
     - Each copy takes the core reset through its own synchronizer, so an upset clears one copy, which is outvoted and restored by the write-back. A sticky status bit records every core reset.
     - ``+test=tmr`` (``TMR_INJECT`` clears one copy for one cycle, as such an upset does), ``+test=resets``, and ``make reset-upset``, which forces the synchronized core reset low for one cycle
   * - DR-4
     - One upset changes entry 0x63's first group for layer 5 from 20 to 21, and every candidate from that tower misses its hits until the map is reloaded. A core reset during an APB band map write clears the SRAM's pin registers asynchronously inside the macro's setup window.
     - medium
     - Two parity bits in every band map word, written by the APB path and checked at the fetch. An error drops the candidate, is counted, and keeps the tower for the host. The pin registers have no asynchronous clear, and in functional mode ``MEN`` drops at a clock edge in reset. DR-55 keeps their sources from feeding them a partly cleared address.
     - ``+test=parity``, ``+test=resets``
   * - DR-5
     - The cell table summed to 31,300 before scan, but tie cells for 2,254 SRAM tie-off pins, clock leaf buffers, scan-enable buffers and about 470 SRAM hold delays add at least 1,590 cells.
     - medium
     - The cell table counts ties, hold delays, buffers and the written bits. ``CENTROID_UNITS`` is set from the first synthesis to come nearest 31,500 placed cells.
     - run record r01 (first synthesis)
   * - DR-6
     - The dual-port macro's slow-corner hold on ``A_DIN`` is about 1.02 ns. With the SRAM clock 0.3 ns early and a scan flop's clock-to-output of about 0.35 ns, hold misses by about 0.42 ns on every SRAM data input. The plan had checked hold at the fast corner only.
     - medium
     - A delay cell on every SRAM data and address input, counted in the cell table. Hold is met at both corners.
     - run record r03 (a delay cell on every SRAM input, sign-off hold +0.246 ns slow and +0.072 ns fast)
   * - DR-7
     - The band map is 99 um wider than a buffer column. Aligned with the column's west edge, it covered the gap between the columns and the clock entry at the middle of the south edge.
     - low
     - The band map sits at x 461 to 1,245 um, flush with the west column's east side.
     - ``flow/floorplan.tcl`` and the floorplan check in CI (``make check-floorplan``)
   * - DR-8
     - Pad frames stop for a while and resume at a BCID 1,025 crossings later. Its slot still holds words written for the crossing before the gap, whose tags match, so stale charges are used. A skipped crossing also leaves its slot uncleared.
     - medium
     - A crossing whose BCID does not follow the previous fetched crossing reads zero from every word and clears all four slots at its clear edge.
     - ``+test=stale``
   * - DR-9
     - The plan makes the two clocks asynchronous clock groups and also bounds each crossing by a maximum delay. Clock groups take precedence, so no crossing is timed. A late data bit of an APB write can then be taken wrongly by all three copies of a register, which the voter cannot see, while timing sign-off stays clean.
     - high
     - The constraints declare no clock groups. Each direction is bounded by a maximum delay of one core period, less than the two receiving cycles that the synchronizer of the qualifying signal takes, and only hold is false between the clocks. The flow check finds every crossing in the netlist and fails unless such a path times it. On the design as it stood it listed 44 crossings into the core and 34 out of it, all timed, so the constraints did not change.
     - ``make check-flow`` (CI on the placed design, ``make signoff`` on the routed one), ``make check-flow-selftest``, which adds clock groups and must fail
   * - DR-10
     - In crossing 100 only layer 5 passes, and its link is one crossing ahead, so the vote gives 101. The design as it stood took 101 as a crossing that does not follow, cleared all four slots at its clear edge and made the real crossings 101 and 102 read zero, so their tracks were lost. When every layer failed for a while, no slot was cleared and no strip was accepted, and the two crossings after the gap read zero again. No stale word was used in either case.
     - high
     - A local BCID, advanced by every crossing, locked by the first crossing with a BCID after reset and realigned only by the third consistent mismatch in a row, manages the slot clears and the arrival window. A crossing whose BCID differs from it reads zero, and one wrong crossing changes nothing around it.
     - ``+test=bcid_vote``, ``+test=stale``, ``+test=masking`` (each fails on the RTL of commit aec7ee0)
   * - DR-11
     - The plan names a handshake crossing without a rule for a reset of one side. In the design as it stood both resets cleared both sides of the handshake, so ``rst_n`` alone was safe, but an upset in the core's own reset synchronizer reset the core's access sequence and not the handshake. A transfer in progress then waited for ever with ``apb_pready`` low, and ``STATUS.CORE_RESET_SEEN`` missed the reset.
     - medium
     - A four-phase handshake with level request and acknowledge. The APB side takes the core's synchronized reset through a reset synchronizer of its own, holds the request low while it is asserted and requests a pending transfer again once it has ended and the acknowledge is low. The core raises its acknowledge only while it sees the request.
     - ``+test=resets`` (``rst_n`` alone during and after transfers), ``make reset-upset`` (fails on the RTL of commit aec7ee0 with a hung transfer and a missed status bit)
   * - DR-12
     - At 110 um the south channel's west mouth offers 27 tracks a 7.2 um gcell (3.75 a micron, not 3.9), about 415 in all, against about 410 wires. With the via stacks already out of the mouth, 37 of the 72 full gcell edges of the layout lie in it.
     - high
     - Not closed. The track table of the specification now uses the router's own gcell capacity. Demand was not cut further, so the remaining overflow stands in ``signoff/pending``.
     - run record r07, ``route.congestion.rpt`` of each layout
   * - DR-13
     - The column gap offers 57 vertical tracks (15, 21 and 21 in its three gcells), and 202 nets join the south channel to cells below the array, 106 join the two channels. The read-address registers of layers 4, 6 and 7 sat in the south band, so their buses climbed the gap.
     - high
     - Not closed. Fixing every SRAM pin register in its channel, as the capture registers are, is the next step; it does not cut the number of wires across the gap, only their place, so it was not taken before sign-off. Tried in run record r15, it made the overflow larger on every seed (up to 346 tracks), because the write and address registers fill the rows over the south channel's west mouth. A 40 um gap with thinned ends came nearest (14 and 35 tracks on the pinned seed, 3 to 19 on the others, at the gap's ends) and was not taken.
     - run records r07 and r15
   * - DR-14
     - The west centroid region ends 12 um from the array and covers the south mouth's approach, so 314 cells of unit 2 lay at x 567 to 717 um, y 776 to 1,006 um, among the overflowing gcells.
     - medium
     - Not taken: a narrower region changed the placement as much as a new seed did in the trials of run r07, and the layout was frozen for sign-off.
     - run record r07
   * - DR-15
     - The plan has no reset tree. Recovery from the core reset to registers in the north channel failed by 0.39 ns after repair on the global routes of the reviewed layout, through 45 buffers.
     - high
     - Repair on the routed layout closes it on the signed-off layouts (see run records r08 and r09). A planned reset tree with a branch for each channel is still open.
     - sign-off ``slack`` of runs r08 and r09
   * - DR-16
     - Units 0 and 2 send to the fit across the array: ``u_centroid[2].valid_b`` to ``u_fit.sum_zc_q[16]`` is 1.6 mm and failed by 0.04 ns on the reviewed layout, 0.34 ns of it clock skew between branches.
     - medium
     - Met after routing on the signed-off layouts. No region for the fit was added.
     - sign-off ``slack`` of runs r08 and r09
   * - DR-17
     - The clock figures of the specification came from run r06 (mean latency 1.77 ns, spread 0.46 ns). The reviewed layout has 2.24 ns and 0.75 ns, and skew between branches is not bounded.
     - medium
     - The clock tree table is replaced by the figures of the signed-off layouts. Skew between branches is still not bounded.
     - run records r08 and r09, ``final.figures``
   * - DR-18
     - Unit 3 takes layers 3 and 7, whose channels are 570 um apart, and one path into it had 3 ps of slack at the global route.
     - medium
     - Met after routing with margin on the signed-off layouts. No change.
     - sign-off ``slack`` of runs r08 and r09
   * - DR-19
     - Utilization is judged at placement, and it grows by 2 points to routing. The final revision placed at 51.6% could end near 54%.
     - medium
     - The specification's limit of 54% for ``final`` is judged at placement by the floorplan check. The routed figure of each revision is given in its run record.
     - ``make check-floorplan-place``, run records r08 and r09
   * - DR-20
     - The port-buffer rule would put a buffer at the root of the finished ``apb_clk`` tree, whose gates lie 123 to 156 um from the pin.
     - low
     - The rule skips clock ports (clock sources and nets of type clock), which the signed-off layouts confirm: no buffer sits on ``clk`` or ``apb_clk``.
     - ``final.figures`` (bare ports), sign-off ``clocks``
   * - DR-21
     - The west centroid region overlaps the band map by 9,050 um2.
     - low
     - None needed: the band map is fixed before placement, and a region only keeps its own cells inside it.
     - ``make check-floorplan-place`` (macro places)
   * - R-6
     - The core reset reaches its 10,309 loads through chains of repair buffers. In ``func`` at the slow corner, from ``u_core_reset.sync`` to ``u_charge[6].u_buffer.strips_e15[7]`` it passes the bypass multiplexer and 37 buffers, 6.56 ns, which leaves 1.067 ns of recovery slack. In ``shift``, ``rst_n`` to ``u_charge[2].u_buffer.strips_e15[33]`` is 7.12 ns through the same chain. ``scan_en`` is buffered the same way.
     - high
     - A planned tree for every reset net with more than eight loads and for ``scan_en``, built after global placement from where the loads landed, in place of the placer's buffers, and kept from repair (specification, Reset and scan-enable trees).
     - ``tree_delay_*`` in ``final.figures``, sign-off ``slack`` (recovery and removal) of runs r10 and r11
   * - R-7
     - Sign-off's ``clock_skew_ns`` is 0.664 ns (``base``) and 0.964 ns (``final``) at a mean latency of 2.14 ns, and clock power is a quarter of the block's. The tree builder spent skew on purpose, and the registers behind several clock gates arrive 0.3 to 0.8 ns after the mean.
     - medium
     - The builder gets no skew on purpose and no useful skew, and every clock gate whose registers arrive more than 0.15 ns late is moved up the tree (specification, Clock trees). The skew target of 0.30 ns is not met (``signoff/pending``).
     - ``clock_spread_core_clk_slow_ns`` in ``final.figures``, sign-off ``clock_skew_ns`` of runs r10 and r11
   * - R-8
     - The routed stage and the ECO time the layout on the router's own extraction, about a quarter of sign-off's wire resistance, so the ECO repaired against wires that were too fast, and final's clock slew was found only by sign-off.
     - medium
     - The routed and final layouts are extracted by OpenROAD with the kit's rules, as sign-off does, and the ECO and the final report time on those parasitics.
     - ``route`` and ``final`` figures against sign-off's in runs r10 and r11
   * - R-9
     - Cells grow from 49,717 after synthesis to 66,879 placed, and area by another 10.8% from placement to route. Sign-off's routed utilization of ``final`` is 54.22%, over the specification's 54%.
     - high
     - The planned trees replace the placer's chains, hold repair keeps its extra margin to the SRAM inputs alone, and the tie cells that route-stage repair added back (1,907 in ``base``) are shared again.
     - ``make cell-classes`` in runs r10 and r11, sign-off ``utilisation_pct``
   * - R-10
     - No spare cells, so a metal-only change after tapeout has nothing to use.
     - medium
     - Groups of spare cells on a grid over the standard-cell rows, inputs tied, outputs open (specification, Spare cells).
     - sign-off of runs r10 and r11 with the spares in place
   * - DR-22
     - The reset and scan-enable trees missed their 3.0 ns at the slow corner, and nothing in the flow read the figure. A scan-enable leaf reached four clock gates 845 um apart (0.8 ns), the top buffer beside the root drove wires across the die (up to 1.25 ns), legalization pushed tree buffers and candidate output registers out of the centroid regions by up to 450 um, and the clock tree builder then moved clock gates by up to 890 um from the leaves that served them.
     - high
     - Groups at the two lowest levels span at most 300 um, the top buffer stands at the tree's centre with a driver beside the root, cells that global placement left in a region join it, and loads that end up more than 200 um from their leaf move to the nearest leaf with room after the clock tree (specification, Reset and scan-enable trees).
     - ``tree_delay_*`` in ``final.figures`` of runs r10 and r11
   * - DR-23
     - Tree nets are marked do-not-touch, so repair cannot mend them. Route-stage repair reported crosstalk on the core reset's upper nets and a slew miss at ``rst_tree_core_3_1/X``, which drove 2,247 um. A glitch on the reset's top net would reset the whole core domain.
     - medium
     - The top buffer now stands at the tree's centre, which shortens the upper nets. Slew is judged by sign-off's ``electrical`` and the flow's final electrical report, both on the tree nets too. Crosstalk is not analysed, because no limit asks for it, and no net is shielded.
     - sign-off ``electrical`` and ``final.electrical.rpt`` of runs r10 and r11
   * - DR-24
     - Tree nets cross the most congested gcells. On the reviewed base layout they were among the nets on 41 of the 59 overflowing gcell edges, 21 of them leaves of the core reset, at the south channel's west mouth.
     - medium
     - Not closed. The overflow stands in ``signoff/pending``.
     - ``route.congestion.rpt``, run records r10 and r11
   * - DR-25
     - The late-gate move chooses a net by its arrival alone, so ``u_charge[2].u_buffer.u_word1_gate.u_cell`` was hung 845 um from its new driver.
     - low
     - Not changed. A limit of 300 um between a moved gate and its new driver was tried with other changes and the clock spread at the tree stage rose from 0.44 to 0.80 ns, so it was not kept. The ECO's long-leaf mend and sign-off's clock slew limit cover such wires.
     - sign-off ``clocks`` of runs r10 and r11
   * - DR-26
     - A spare flop used in a metal-only change needs a clock, but the ``core_clk`` leaves are built up to the fanout limit of eight, so the nearest leaf may have no room. Tied clock, reset and scan pins could also trouble sign-off's equivalence, structure or constraint checks.
     - medium
     - The specification says to take a leaf with room or to drive the flop through the group's spare buffer, and keeps the used flop out of the chains. The spares stay in place for every sign-off check.
     - whole sign-off of runs r10 and r11
   * - DR-27
     - The first grid left no spares across the middle of the block (all 13 points of five grid rows), so the candidate output logic by the east pins was up to 601 um from a group and no group stood in a centroid region. The flop had no inverted output for a register that resets to 1.
     - medium
     - Groups may stand wholly inside a centroid region and join it, the grid is 310 um by 200 um (48 groups, about 1% of the cell area), and the flops are ``sg13g2_sdfrbp_1`` with ``Q`` and ``Q_N``.
     - ``gplace.log`` (spares line) of runs r10 and r11
   * - DR-28
     - Only the placer's repair buffers are taken out, not its inverter pairs, and tie nets keep chains of up to 15 buffers and inverters (a ``tiehi`` of ``u_charge[7]`` reaches 84 reset pins through them).
     - low
     - Not changed. Tie sharing after each repair takes most of the extra ties back.
     - ``make cell-classes`` of runs r10 and r11
   * - DR-29
     - The specification named recovery and removal in every mode, but sign-off times ``func`` and ``shift`` only.
     - low
     - The target now names the two timed modes and says that ``capture`` shares the reset paths of ``shift``.
     - specification, Reset and scan-enable trees
   * - DR-30
     - Each tree buffer and the net it drove had the same name (``se_tree_2_12``), so static timing read the nets' SPEF nodes (``se_tree_2_12:121``) as instance pins and lost the parasitics of 3,280 nets in ``final``. Sign-off's ``parasitics`` check failed the same way, and the router read the SPEF without a warning.
     - high
     - Tree nets are named ``NAME_net`` (commit d87bbf0).
     - sign-off ``parasitics`` of runs r10 and r11
   * - DR-31
     - The flow times both corners in one session, where sign-off times one at a time. Its worst hold at the fast corner in ``base`` read +0.033 ns, where sign-off found ``strip_bcid[75]`` 14 ps short.
     - high
     - The ECO stage gives the registers behind the pad and strip inputs 50 ps more hold margin.
     - sign-off ``slack`` of runs r10 and r11
   * - DR-32
     - The timing model counts each input's wire twice: the chip's driver sees its whole capacitance at the pin, and the model also times an ideal ramp through its resistance, which made the model's clock about 3 ps late at the slow corner. Lumping the wire into the pin brings the clock path within 0.1 ps of flat timing, but then shows a second error of the model writer, whose setup tables for ``apb_paddr[3]`` and a few other APB inputs lie 5 to 15.5 ps above its own timing, and ``base`` fails the views check at 11.6 ps.
     - low
     - Not changed. The views check passed within its 10 ps bar without the change, at 9.9 ps on ``apb_paddr[3]`` in ``base`` (run records r10 and r11). Release 1.3's ``final`` and ``eco1`` miss it there by 0.1 ps, which stands in ``signoff/pending`` (run record r19).
     - ``make check-views`` of runs r10 and r11
   * - DR-33
     - The flow's clock report took the SRAMs' clock pins for registers, because the router's timer does not mark the SRAMs as macros, so its spread ran from an SRAM's led clock pin (0.673 ns for ``base`` in run r10, where sign-off read 0.610 ns).
     - low
     - The report asks the database which cells are macros, and now equals sign-off's ``clock_skew_ns`` of runs r10 and r11 within 1 ps. It also counts each tree's single-load buffers.
     - run record r12, The flow's clock report
   * - DR-34
     - A balancing step after the tree builder reached 0.26 to 0.34 ns at the tree stage, but routing moved registers by 0.085 ns (standard deviation) and gated branches by up to 0.30 ns against the placed wires' estimate, so the routed spread stayed at 0.43 to 0.57 ns in four of five trials. Balancing again by size on the extracted wires reached 0.299 ns in ``final`` once, and then the ECO's rerouting left a hold miss of 13 ps at the fast corner.
     - high
     - Not closed. The step, a second ECO round on the first round's own extraction, and a check that a larger buffer fits where it stands are in the flow behind settings that are off, because no trial met the skew target together with the other targets. The skew stands in ``signoff/pending``.
     - run record r12, trials a to f
   * - DR-35
     - The reset and scan-enable trees are split by count alone above their two lowest levels, so the core reset's level-3 buffer in ``final`` drives eight buffers over 1,000 by 1,200 um on 4.3 mm of wire, whose delay swung from 0.70 ns (run r11) to 1.19 ns in another routing; twice the wire width made it 1.46 ns. After the clock tree moves loads to a leaf, the leaf keeps the size chosen for its first loads, and one ``sg13g2_buf_2`` drove 0.15 pF (scan enable 3.06 ns from its root).
     - medium
     - Not changed in the release layouts, which meet the 3.0 ns target (2.70 and 2.42 ns in ``final``). A 600 um limit on the upper groups and sizing leaves again after the move kept both trees within 2.9 ns in both revisions in trial d; they are in the flow behind settings that are off, since they change the placement and no layout with them has been signed off.
     - run record r12, trials a to d
   * - DR-36
     - A clock gate, which has only a weak output, drives its first buffer over up to 400 um of wire, with an output slew of up to 0.49 ns at the slow corner, and its branch's arrival then depends on that wire more than on the tree.
     - medium
     - Not closed. Moving that buffer beside its gate (trial f) did not narrow the routed spread and left ``final`` short of setup and hold, so the setting is off.
     - run record r12, trial f
   * - DR-37
     - R-9's fixes left ``final``'s routed utilization at 54.03%, 1,511 um2 of cells over the specification's 54%, with +0.741 ns of setup slack at sign-off. Power recovery after placement had changed no cell.
     - high
     - The ECO stage's first round makes cells smaller on paths with more than 0.30 ns of setup slack on the extracted wires, with the port paths held so that the timing views keep their cells, and gives the rerouted nets antenna repair. It took 4,284 um2 off ``final`` and 4,036 um2 off ``base``.
     - ``make cell-classes`` and sign-off ``utilisation_pct`` of run r13
   * - DR-38
     - Balancing the clock tree on the routed layout's extraction, with only the changed nets estimated, brought ``final`` to 0.29 to 0.31 ns in the step's own timing, but routing the changed nets again moved registers by up to 0.09 ns: a larger leaf had its driver's net rerouted over 2,046 um for 407 um of distance, and a clock gate hung on a net near the top of the tree arrived 0.3 ns early once routed. ``base``'s latest branches, behind weak clock gates with long first wires, closed neither by size nor by place (0.407 ns at best).
     - high
     - Not closed. The step is in the ECO stage and off; the skew, ``base``'s latency and the single-load buffers stay in ``signoff/pending`` with this as a fifth attempt. The router's own repair of the routed tree, a sixth, judged rounds on its own extraction and left 0.488 and 0.456 ns on sign-off's, with 0.35 to 0.40 ns more latency and hold missed at the fast corner; not taken.
     - run record r14, trials a to f; run record r15
   * - DR-39
     - With the clock tree changed in the ECO stage, the area recovery after it was taken back because one endpoint came to its 0.30 ns margin, and the second round's hold repair, which run r13 never reached, padded 454 endpoints that met hold narrowly with 416 delay cells; ``final`` came to about 54.13% utilization.
     - medium
     - The area recovery now runs before any clock change in the round, and the second round mends hold only where it fails. With these, trial f kept ``final`` at about 53.95% and ``base`` at about 52.89%; on run r13's layouts, where no clock changes, the ECO stage's output is unchanged.
     - run record r14, trials d to f and the step off
   * - DR-40
     - A copy of a clock gate made at the tree stage took its scan enable from the nearest scan-enable leaf with room, but 1,387 of the 1,463 leaves already drove eight loads, so 119 of 236 gates in ``base`` hung more than 200 um from their leaf and ``u_charge[2].u_buffer.u_word0_gate`` 1.43 mm from ``se_tree_0_398``. The scan-enable tree took 3.003 ns against its 3.0 ns target.
     - high
     - Not closed. Copies made before the tree is planned (trials e and f) kept it within 2.69 to 2.76 ns; planning it again after copies made at the tree stage (trial h) took 2.82 to 3.20 ns. The copies are not in the flow.
     - run record r16, trials c, e, f and h
   * - DR-41
     - Halving a gate's registers by count until each group spans 400 um left 25 copies with one register and 14 with two in trial c, each a gate and a buffer for one or two clock pins, whose clock power can exceed what the gating saves.
     - medium
     - Not closed. Never splitting off fewer than four registers (trial e) left groups of four to seven spread over up to 600 um, and the spread came to 0.756 and 0.853 ns. Clock power was not measured in any trial.
     - run record r16, trials c, e and f
   * - DR-42
     - The ECO stage stopped on ``final`` in trial c: the tree builder had put ``sg13g2_inv_16`` cells in the tree, and the balancing step, which walks buffers and clock gates, found a register that it could not place under the root.
     - medium
     - The builder is told to use no inverters in the trial code (trials d to h), which both revisions then completed. The released tree has none.
     - run record r16, trials c and d
   * - DR-43
     - The copies moved the capture clocks of short paths: ``base`` of trial d missed hold at the fast corner by 16 ps, e's ``base`` by 35 ps and h's ``final`` by 6 ps, and f's hold cells grew by 1,717 um2 in ``base`` and 2,758 um2 in ``final``.
     - medium
     - Not closed. With the copies, ``final`` came to about 54.14% utilization in trial f, over the specification's 54%.
     - run record r16, trials d, e, f and h
   * - DR-44
     - A copy placed at its group's centre can fall on an SRAM or inside a centroid region that its gate does not belong to, and legalization then moved it up to 354 um from its registers (``u_charge[7].u_buffer.u_fetch_gate`` on its own SRAM, ``u_charge[2].u_buffer.u_word0_gate`` to the west edge of ``centroid_west``).
     - medium
     - Trials e to h place each copy on the register nearest its group's centre, which is always a legal place in a row.
     - run record r16, trials e to h
   * - DR-45
     - Copies made at the tree stage are not in the placed netlist that the project's equivalence check proves, and only sign-off's equivalence would see them. Copies made after global placement are in it, but the proof then left 22 to 32 points of ``u_fit.sum_zc_q`` undecided after 300 s on four threads and 1,200 s on one, where run r13's placed netlist took 46 s.
     - medium
     - Not closed. Either place needs its own proof of the copies before the copies can be taken.
     - run record r16, trials e and f
   * - DR-46
     - A register or branch that is alone in its zone at a level of the planned clock tree, or far from the rest of its clock gate's registers, has no group to join, and rising a level unbuffered put it one or two levels early: ``u_charge[2].u_buffer.word1[9]`` arrived at 1.669 ns against a mean of 1.999 ns (30 such items in ``base``).
     - high
     - Trials d and e join a lone item to a group with room or pair it with an item of a larger group within 400 um, and pair what is left whatever the distance, so that no item rises unbuffered. The far pairs then made leaves whose wire passed 1,000 um, and the ECO stage's mend of such a leaf put ``u_charge[2].u_buffer.strips_e15[54]`` 0.21 ns after the window that held the other registers. Not closed; the planned tree is not in the flow.
     - run record r17, trials c to e
   * - DR-47
     - Placement does not weigh clock nets, and it left clock gates up to 1 mm from their registers (``u_charge[4].u_buffer.u_word0_gate`` at y = 446 um, the top of its registers' planned branch at y = 1,512 um), so in a test of the planned tree at the tree stage, before trial a, that gate took 1.0 ns to drive its branch.
     - high
     - The planned tree moves each gate beside its branch's top, and the reset and scan-enable leaves take the moved gates as the tree builder's moves required (the specification, Reset and scan-enable trees): the scan-enable tree took 2.31 to 2.72 ns and the core reset 1.93 to 2.86 ns on the routed layouts of trials a to f.
     - run record r17, trials a to f
   * - DR-48
     - With the planned tree's top buffer at the core's centre, the clock pin drove 2,530 um of wire with an antenna diode on it in trial c's ``final``, and the top buffer took 0.9 ns at an input slew of 0.5 ns, so the mean latency came to 2.61 ns.
     - medium
     - Trial e puts the top buffer beside the clock pin; ``final``'s mean latency came to 1.81 ns.
     - run record r17, trials c and e
   * - R-11
     - The README opened with two long paragraphs of attempt history between the design and the table of targets, so a reader had to search them for what was released and what stays open.
     - low
     - The README gives the design, the layout picture, the targets against results with the commit and run of each figure, a few sentences on what is closed and open, the documents and the build commands. The history of releases 1.0, 1.1 and 1.1.1 and of the attempts at the open targets, with every figure the README held, moved to the release history.
     - README, What is closed and what is open; Release history
   * - R-12
     - Each row of ``signoff/pending`` ran to a page of attempt history, and the opening of this review told which review and which run added each range of findings, leaving what the table holds to its last two sentences.
     - low
     - Each pending row gives its figure, its target, its cause in a sentence or two and the run records of its attempts. The opening says what the table holds, and the rows name their runs.
     - ``signoff/pending``, the opening of this review
   * - DR-49
     - The spare flop of ECO 1 stays out of the scan chains with its scan enable tied low. In a capture cycle it holds what it last loaded, and ``quality_ok`` captures through it, so a pattern made on ``final`` that expects ``quality_ok`` to capture 0 after a two-layer count in the last shift sees 1 on a good ``eco1`` die.
     - high
     - Not changed in the layout, because the ECO keeps the spare flop out of the chains as the specification's Spare cells section plans. The specification (ECO 1) and the integration notes (ECO 1) say that patterns must be made again on ``eco1``'s netlist with the flop outside the chains, and that the flop is not scan-tested.
     - the specification, ECO 1; the integration notes, ECO 1
   * - DR-50
     - No run checked the load enable of the exemption register. A crossing of two layers followed three cycles later by one of three layers, both above ``QUALITY_MAX``, shows a register that loads in every cycle or one edge late, and the cases had no such pair on purpose.
     - medium
     - The ``exempt`` case has 26 such fits, alternating, three cycles apart, with controls four and six cycles apart, and ``eco1``'s ``random_2`` case has 170 fits at random spacing with ``QUALITY_MAX`` 20. Scratch copies of the RTL with either fault fail ``exempt``, ``random_2`` and ``exempt_reset``. A load one edge early reads the same layers and cannot be told apart.
     - ``+test=fit,exempt``, ``+test=random_2`` of ``eco1``; the verification description, ECO 1
   * - DR-51
     - The specification said that the reset of the exemption register keeps crossings in flight across a core reset from being sent. The reset of the pipeline's tokens does that, and the first crossing after a reset loads the register before its own cut, so no port shows the register's reset value and only equivalence checks it.
     - low
     - The specification (Exemption of two-layer fits in ``eco1``) gives the right cause. A mutant of that reset is expected to survive.
     - sign-off ``equiv`` and ``rtl`` of ``eco1``
   * - DR-52
     - Sign-off's equivalence pairs registers of the ECO netlist and the patched RTL, and the new register is ``spare_6_2_flop1`` in the layout and ``few_layers_e29`` in the RTL. A check that paired registers by name alone would leave both unmatched.
     - low
     - None needed: sign-off's ``equiv`` proved all 6 items with the register under its spare name (run record r18).
     - sign-off ``equiv`` of ``eco1``
   * - DR-53
     - The Spare cells section let a spare flop take its clock through the group's spare buffer from a full ``core_clk`` leaf. The leaves are built up to the PDK's fanout limit of eight, so that buffer would be the leaf's ninth load.
     - medium
     - The section allows only a leaf with fewer than eight loads, and takes the one within 500 um whose clock arrives nearest that of the register that the flop launches into. The earliest leaf in reach gave ``quality_ok`` 26 ps of hold at the fast corner in a trial, the chosen one 240 ps.
     - the specification, Spare cells; run record r18
   * - DR-54
     - A core reset 0.3 to 0.6 ns before the ``apb_clk`` edge that takes a read's acknowledge, with the APB domain's copy of the reset arriving 0.7 ns after the core's own, completes a read of ``LAYER_ENABLE`` with ``apb_prdata`` 0 and ``apb_pslverr`` 0 while the core is in reset. The acknowledge word is cleared at once, and the registers that complete the transfer see the reset only later, through the APB domain's reset tree.
     - high
     - The ready of a core-domain transfer is a register of its own, cleared at once with the request by the APB domain's copy of the core reset, so no such transfer completes once the reset is asserted. Every register that only the APB reset clears sees the core reset only through the ``STATUS`` synchronizer: a register of the APB domain's own (``req_sent``), cleared at the edge at which ``CORE_IN_RESET`` turns 1, stands in for the request in the completion, and the acknowledge synchronizer and ``req_sent`` take the core reset directly only in test mode. The acknowledge word has no reset.
     - ``make reset-cross`` (``apb_completion``)
   * - DR-55
     - In test mode, with ``scan_en`` and both resets lowered together five core edges into a band map ``HIGH`` write, entry 5 reads 0x10938CB3_D0938CB3 (bits 63 to 0), which no transfer wrote, because the SRAM's enable register is cleared only at the clock edge at which the SRAM samples it. In functional mode a core reset that reaches the command address before an edge and the enable register after it writes entry 0x35 in place of 0xB5, with good parity.
     - high
     - The SRAMs' enable registers are cleared at once in test mode. The command address and the strip port's group, charge and BCID registers have no reset, and the band map holds host and pipeline addresses in pin registers of their own, chosen behind them by the register that also allows the write. A cycle that starts while the reset spreads is then a read or the write under way, at its own address.
     - ``make reset-cross`` (``test_mode_band_map``, ``band_map_late_reset``, ``charge_buffer_late_reset``)
   * - DR-56
     - Synthesis and the flow read the PDK's standard-cell Liberty (revision 0.1.4), while sign-off and the hand-off views read the platform's copy (0.1.3), and sign-off the platform's view of the 256x64 SRAM. The two revisions move the worst slack by up to 35 ps, and ``base``'s hold slack at the fast corner was +0.031 ns in sign-off against the flow's margin of 0.02 ns.
     - medium
     - One entry of the sign-off configuration (``liberty``) names the Liberty folder that synthesis, the flow, the views and sign-off read, the PDK's own, and its files are inputs of every stage key.
     - run record r19
