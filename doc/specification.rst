===========================
Ananas-TRG specification
===========================

Ananas-TRG is the segment trigger of one chamber region of a muon endcap sector. Every bunch crossing it takes the pad frames of eight thin-gap chamber layers, finds a 3-of-4 pad coincidence in the pivot and in the confirm quadruplet, looks up the winning tower in a band map, fetches the strip charges of that band from eight charge buffers, computes a centroid in each layer, fits a straight line through the layers, and sends one 54-bit candidate. The sector trigger chip holds three copies of the block, one for each region, stacked north to south.

The block is one flat level, ``ananas_trg``, on IHP SG13G2 with nine of the PDK's SRAMs. It runs on a 120.24 MHz core clock, three cycles for each 40.08 MHz bunch crossing, and answers every crossing a fixed 32 cycles after its last pad word. Two revisions are built from one tree: ``base``, whose fit-quality field is zero, and ``final``, which adds the fit-quality word and its cut. The revisions have the same outline, pins and latency. A third revision, ``eco1``, is ``final`` changed in metal only after tapeout, so that fits of two layers are exempt from the quality cut (see Fit quality and ECO 1).

Ports and registers are listed in the interface description (Ananas-TRG interface). This document defines what the block computes and when, bit for bit, so that a model and a testbench can be written from it. The RTL was frozen at commit f418ec8, and from then on a change to it needs a reason from a report, a review finding or a failing test. It changed at commit bb9a60e for the review findings DR-10 and DR-11, and at commit 0c4c86d for DR-54 and DR-55.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Functional period
     - Scan shift period
     - Drives
   * - ``clk``
     - ``core_clk``
     - 8.316 ns (120.24 MHz)
     - 40 ns
     - every pipeline register and all nine SRAMs
   * - ``apb_clk``
     - ``apb_clk``
     - 25 ns (40 MHz)
     - 40 ns
     - the APB slave

The two clocks are asynchronous. Every signal that crosses between them passes a two-stage synchronizer or is held stable by a handshake whose request and acknowledge are synchronized. No crossing depends on the ratio of the periods, so ``apb_clk`` may also run slower than 40 MHz.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active low, asserted asynchronously and released through a two-stage reset synchronizer in their own domain. Counting the first rising edge of the clock after the reset input rises as edge 1, the domain leaves reset at edge 2, and inputs sampled at edge 3 and later are accepted. ``test_mode`` bypasses the synchronizers, so that a tester drives the resets directly (see Resets in test mode). The three copies of the configuration registers take the core reset through a synchronizer each.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - 40 ns on both clock ports
   * - ``capture``
     - 0
     - 1
     - functional periods or slower, and either clock may stop

Full scan is inserted after synthesis, with eight chains: chains 0 to 6 in the core domain and chain 7 in the APB domain. While ``scan_en`` is high, every clock gate is open and every SRAM's ``MEN`` is held low, so shifting never writes a memory.

Data flow
=========

The pipeline is a fixed sequence of stages. A crossing enters it when its third pad word is sampled, and every stage takes exactly one core cycle, whether or not the crossing finds a tower. Edges are counted from E0, the rising edge of ``clk`` that samples word 2 of the crossing's pad frames.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
     - Unit
   * - E0
     - word 2 sampled at the pad port registers
     - ``pad_frame``
   * - E1
     - CRC, header, valid and BCID range checks, pad hits assembled, pairwise BCID compares
     - ``pad_frame``, ``bcid_vote``
   * - E2
     - BCID vote and layer mask
     - ``bcid_vote``
   * - E3
     - 3-of-4 majority in both quadruplets
     - ``quad_majority``
   * - E4
     - pivot and confirm match
     - ``tower_select``
   * - E5
     - tower selection, first stage
     - ``tower_select``
   * - E6
     - tower selection, second stage
     - ``tower_select``
   * - E7
     - tower loaded into the band map's pin registers
     - ``band_map``
   * - E8
     - band map read edge
     - ``band_map``
   * - E9
     - band map word captured
     - ``band_map``
   * - E10
     - parity check, local BCID check, word 0 read addresses loaded into the pin registers of all eight buffers
     - ``fetch_ctrl``, ``charge_buffer``
   * - E11, E12
     - word 1 and word 2 read addresses loaded into the pin registers
     - ``charge_buffer``
   * - E11 to E13
     - read edges R0, R1 and R2
     - ``charge_buffer``
   * - E12 to E14
     - capture registers beside the read pins
     - ``charge_buffer``
   * - E13 to E15
     - written bit, tag check, bypass and zeroing of words 0, 1 and 2
     - ``charge_buffer``
   * - E14
     - slot clear edge
     - ``charge_buffer``
   * - E16 to E19
     - centroid: peak, neighbour sums, divide, position
     - ``centroid``
   * - E20
     - position of a shared unit's second layer
     - ``centroid``
   * - E21
     - fit: sums over the used layers
     - ``track_fit``
   * - E22
     - fit: numerators and denominator
     - ``track_fit``
   * - E23 to E28
     - fit: divisions, two quotient bits a stage, then signs and clamps at E28
     - ``track_fit``
   * - E29
     - IP-pointing slope, window check and angle, residuals of the fit quality
     - ``ip_window``, ``fit_quality``
   * - E30
     - sum of the residuals' magnitudes, shifted right by four
     - ``fit_quality``
   * - E31
     - clip at 255 and compare with ``QUALITY_MAX``
     - ``fit_quality``
   * - E32
     - candidate output register
     - ``cand_out``

The ``fit_quality`` stages exist in ``final`` and ``eco1`` only. In ``base`` the crossing's fields are carried from E29 to E32 without them, so both revisions load the output register at E32. In ``eco1`` the fit-quality stage also loads, at E29, whether the fit used fewer than three layers (see Fit quality).

Pad frames
==========

Each layer sends a 120-bit frame every crossing as three 40-bit words on ``pad_data[40l+39:40l]``, in consecutive cycles, most significant part first. ``pad_sof`` marks word 0 and is common to all layers.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Word and bits
     - Field
   * - 119..116
     - word 0, bits 39..36
     - header, 4'hA
   * - 115..20
     - word 0 bits 35..0, word 1, word 2 bits 39..20
     - pad hits 95..0 (pad i is frame bit 20+i)
   * - 19..8
     - word 2, bits 19..8
     - BCID, 0 to 3563
   * - 7..0
     - word 2, bits 7..0
     - CRC-8

A word sampled with ``pad_sof`` high is word 0 and starts a frame. The next two sampled words are words 1 and 2. A ``pad_sof`` sampled in the place of word 1 or 2 abandons the frame in progress and starts a new one, and words sampled without ``pad_sof`` after word 2 are ignored. Crossings therefore enter the pipeline at least three cycles apart, whatever the links send.

A link that loses its word alignment is handled as a link error, with these outcomes:

- An abandoned frame is no crossing. It does not advance the local BCID, has no fetch slot and is not counted in ``CNT_MASKED``.
- A ``pad_sof`` one word late starts a frame at word 1, which the next ``pad_sof`` abandons, so that crossing is lost.
- A layer whose words arrive one cycle early or late while ``pad_sof`` keeps its place gives a frame made of words of two crossings. The checks below judge it like any other frame, so the layer is masked unless those words happen to pass every check.

A layer passes when all of the following hold, and is masked otherwise:

- ``pad_valid[l]`` was high in all three words,
- the header is 4'hA,
- the CRC-8 over frame bits 119..8 (polynomial x^8+x^2+x+1, initial value zero, most significant bit first, no final inversion) equals frame bits 7..0,
- the BCID is below 3564,
- the layer is enabled in ``LAYER_ENABLE``.

The crossing's BCID is decided by vote among the passing layers. Each passing layer scores the number of passing layers, itself included, that carry the same BCID. The BCID of the layer with the highest score is taken, and a tie goes to the lowest-numbered layer. A passing layer whose BCID differs from the crossing's is masked too. A layer that is masked contributes no pad hits. When no layer passes, the crossing has no BCID. It then finds no tower and sends no candidate, but it still advances the local BCID and, once that is locked, has a fetch slot that clears a buffer slot (see Local BCID).

``CNT_MASKED`` counts crossings in which at least one enabled layer was masked, crossings without a BCID included. With no layer enabled, no crossing is counted.

Towers and majority
===================

Layers 0 to 3 form the pivot quadruplet and layers 4 to 7 the confirm quadruplet. Within a quadruplet, position j = l mod 4. Each layer's 96 pads are 16 eta rows by 6 phi columns, pad index 6 x row + column. Positions 1 and 3 are staggered by half a pad in eta, so a quadruplet has 32 eta half-rows h (0 to 31) by 6 columns c (0 to 5), which gives 192 towers. The tower ID is {h[4:0], c[2:0]}, so IDs with c of 6 or 7 never occur.

A tower takes one pad from each layer of its quadruplet:

- positions 0 and 2: row h >> 1,
- positions 1 and 3: row (h - 1) >> 1 for h from 1 to 31. At h = 0, the staggered edge, these layers have no pad and contribute zero.

A tower fires when at least three of its four pads are hit. Note that tower h = 0 can see only two layers and never fires.

Match and selection
===================

A pivot tower (h, c) is matched when it fires and at least one confirm tower (h', c') with \|h' - h\| <= 1 and \|c' - c\| <= 1 fires. Of the matched pivot towers, the one with the lowest tower ID wins. A crossing with no matched tower reads no band map word and sends no candidate, but it still has its fetch slot and clears its buffer slot.

Band map
========

The band map is a single-port 256 x 64 SRAM addressed by the tower ID. It is loaded over APB and read once for each crossing that has a tower. Crossings without a tower do not read it, which saves power and leaves the SRAM free for APB accesses.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - even parity over bits 61..31
   * - 62
     - even parity over bits 30..0
   * - 61..54
     - band
   * - 53..48
     - phi
   * - 6l+5..6l
     - first strip group of layer l, f (0 to 63)

The parity bits are computed by the APB path when a word is written, so that bit 63 is the XOR of bits 61..31 and bit 62 the XOR of bits 30..0. ``CONTROL`` can invert either of them, to let you test the check. At E10, a word whose parity fails drops the crossing's candidate, increments ``CNT_PARITY`` and stores the tower ID in ``PARITY_ADDR``. The crossing still has its fetch slot.

Charge buffers
==============

Each layer has a two-port 512 x 32 SRAM. Port A writes strips and port B reads fetches. A word holds one four-strip group: charge of strip 4g+i in bits 6i+5..6i (i from 0 to 3), and the tag, BCID[9:2], in bits 31..24. The address is {BCID[1:0], g[6:0]}, so each buffer holds four crossings, one in each slot BCID[1:0].

Each buffer also keeps a written bit for every one of its 512 words in flip-flops. All written bits are cleared by the core reset.

Strip writes
------------

In each cycle, each layer l may present one group: ``strip_valid[l]``, the group number ``strip_group[7l+6:7l]``, four charges ``strip_charge[24l+23:24l]`` (strip 4g+i in bits 24l+6i+5..24l+6i) and the crossing's BCID ``strip_bcid[12l+11:12l]``. A strip sampled at the port at edge W is written into the SRAM at edge T = W + 2, and its written bit is set at the same edge.

A strip is accepted only inside its crossing's arrival window. For a write edge T, let S be the local BCID of the most recent fetch slot whose read edge R0 lies before T, and C that of the most recent fetch slot whose clear edge lies at or before T. A strip with BCID b is accepted when b < 3564 and both (b - S) mod 3564 and (b - C) mod 3564 lie between 1 and 4. No strip is written before the clear edge of the first fetch slot after a core reset, because C is undefined until then. A strip written at that edge is accepted when it lies in the window. A strip that is not accepted is dropped and counted in ``CNT_STRIP_DROP``, one count for each layer's group.

When crossings follow each other every three cycles, this window means that the strips of crossing X must reach the port between edges E0 and E9 of crossing X.

Local BCID
----------

The buffer slots are managed by a local BCID, not by each crossing's vote, so that a crossing with a wrong BCID or none cannot clear the wrong slot or move the arrival window. Every crossing that enters the pipeline, whether or not a layer passes, advances the local BCID by one (3563 is followed by 0). Each crossing is checked against the advanced value L at E10:

- After a core reset the local BCID is unlocked. The first crossing with a BCID locks it, and L becomes that crossing's BCID.
- A crossing whose BCID equals L matches.
- A crossing whose BCID differs from L is a mismatch. A mismatch is consistent with the previous mismatch when its BCID equals the previous mismatch's BCID advanced by one for every crossing since, with or without a BCID. A matching crossing ends the run of mismatches, and a mismatch that is not consistent starts a new run.
- The third consistent mismatch in a row realigns the local BCID: L becomes that crossing's BCID.

Once locked, every crossing has a fetch slot whose BCID is L, including the crossing that locks it and crossings without a BCID. Note that one crossing with a wrong BCID, from a slipped link that happens to be the only passing layer, therefore changes nothing for the crossings around it. A crossing without a BCID neither matches nor ends a run. A gap in the pad frames (no ``pad_sof``) does not advance the local BCID, so after the gap the crossings mismatch until the third consistent one realigns it. A lasting jump of the BCID costs about six crossings: the three mismatches read zero, and the next three crossings lose most of their strips at the arrival window, which follows the old value until the realigning crossing's read and clear edges have passed.

Fetch
-----

A fetch slot's three read edges are R0 = E11, R1 = E12 and R2 = E13, and its clear edge is E14. A crossing matches when it matches the local BCID. The crossing that locks or realigns the local BCID does not match.

For a crossing X with a tower and good parity, read k of layer l (k = 0, 1, 2) takes group g = 2f + k at address {X[1:0], g[6:0]}. A group above 127 is not read and gives four zero charges. For a crossing without a tower or with a parity error, no read is made.

A word read at edge R is used only when its written bit is set and its tag equals X[9:2]. Otherwise its four charges read as zero. The written bit is taken as it stands after edge R, that is cleared by a clear at R and set by a write at R. A strip write and a read of the same address at the same edge R return the written data, through a bypass after the capture register, because the SRAM does not define that case. A crossing that does not match reads zero from every word.

At the clear edge of a fetch slot with local BCID L, the written bits of slot L[1:0] are cleared in every buffer, whether or not a read took place. When the slot's crossing locked or realigned the local BCID, the written bits of all four slots are cleared instead. A write at the clear edge sets its bit, so the write wins.

The twelve strips of layer l, strip s = 4k + i from word k, are numbered 0 to 11 and are complete at E15.

Centroids
=========

A centroid is computed for each layer from its twelve strips q[0..11].

1. The peak p is the strip with the largest charge, and a tie goes to the lowest index.
2. The layer is valid when q[p] >= max(``MIN_CHARGE``, 1) and the layer is enabled in ``STRIP_ENABLE``.
3. The neighbours are qm = q[p-1] and qp = q[p+1], where a strip outside 0 to 11 counts as zero. The sum is qm + q[p] + qp and the difference d = qp - qm.
4. The offset is δ = sign(d) x floor(8 \|d\| / sum), which lies between -4 and 4.
5. The centroid, in eighths of a strip, is c = 64 f + 8 p + δ, which lies between 0 and 4088.

``CENTROID_UNITS`` units compute the centroids, and 4 to 8 are allowed. Unit u takes layer u at E15 and, when u + ``CENTROID_UNITS`` is below 8, layer u + ``CENTROID_UNITS`` one cycle later. Every centroid is complete at E20, whatever the number of units. Both revisions use four units, each serving two layers, because that comes nearest the planned size (see Size).

Track fit
=========

The used layers are the valid ones. Let n be their number. When n < max(2, ``MIN_LAYERS``), the candidate is dropped and ``CNT_FEW_LAYERS`` is incremented.

Layer l sits at z_l = -15, -13, -11, -9, 9, 11, 13, 15 for l = 0 to 7, in units of half the layer pitch measured from the middle of the chamber pair. Over the used layers:

- Sz = Σ z, Szz = Σ z², Sc = Σ c, Szc = Σ z c,
- D = n Szz - Sz², which is positive for two or more layers,
- Na = Szz Sc - Sz Szc,
- Nb = n Szc - Sz Sc.

With trunc() as division that rounds toward zero:

- position = trunc(Na / D), clamped to 0 to 4095, in eighths of a strip at z = 0,
- slope = trunc(16 Nb / D), clamped to -2047 to 2047, in sixteenths of an eighth-strip per z unit.

IP-pointing window
==================

A track from the interaction point has a slope proportional to its position. The expected slope is ip = (position x ``IP_SCALE``) >> 12, and the deviation is Δ = slope - ip. The candidate passes when \|Δ\| <= ``WINDOW``. Otherwise it is dropped and ``CNT_WINDOW`` is incremented. The angle field carries Δ as an 8-bit two's complement number.

Fit quality
===========

In ``final`` a crossing that passes the window gets a fit-quality word, which tells how far the centroids of the used layers lie from the fitted line. It takes the same used layers and centroids c_l as the fit, and the position and slope after their clamps. The residuals r_l are in the slope's unit, sixteenths of an eighth-strip, and the quality is in eighths of a strip:

- r_l = 16 c_l - 16 position - slope x z_l, for each used layer l,
- quality = min(255, (Σ \|r_l\|) >> 4).

The sum is exact, and the shift right by four is its only rounding. The quality is sent in bits 7..0 of the candidate. For example, layers 0 to 6 at c = 1000 and layer 7 at c = 1016 give position 1002 and slope 3, residuals 13, 7, 1, -5, -59, -65, -71 and 179, a sum of 400 and a quality of 25. A sum of 4,080 to 4,095 gives 255 unclipped, and any sum from 4,096 up is clipped to 255.

``MIN_LAYERS`` of 2 or less allows fits with two used layers. Their line passes through both centroids except for the truncation of position and slope, so the quality is at most 3 unless a clamp applies. A clamp moves the line away from the centroids. Layers 4 and 5 at c = 0 and c = 15, for example, give a position of -67 that is clamped to 0, a slope of 120 and a quality of 135.

The cut compares the quality with ``QUALITY_MAX`` at E31, using the value that the register holds after edge E30. A candidate whose quality is above ``QUALITY_MAX`` is dropped and ``CNT_QUALITY`` is incremented, and a candidate whose quality equals it is sent. The reset value of 255 therefore drops nothing, and 0 keeps only fits whose residuals sum to less than 16. The interface description gives the edge at which a write loads the register, and so the first crossing that a write in mid-traffic applies to.

In ``base`` the field is zero, no candidate is dropped for its quality and ``CNT_QUALITY`` stays zero. ``QUALITY_MAX`` can still be written and read there, and has no effect.

Exemption of two-layer fits in ``eco1``
---------------------------------------

In ``final`` the cut drops two-layer fits at the chamber edges for a reason that is not their residuals, because their quality shows only the clamp of position or slope. In ``eco1`` a fit with fewer than three used layers is therefore exempt from the cut. Such a crossing, once it has passed the layer count and the window, gives a candidate whatever its quality and ``QUALITY_MAX`` hold, with its quality in bits 7..0 as in ``final``, and ``CNT_QUALITY`` is not incremented for it. A fit with three or more used layers is cut exactly as in ``final``.

The exemption is decided at E29, when the fit-quality stage loads whether fewer than three of the fit's used layers are set, from the same used layers that give the residuals. The cut at E31 reads that value together with the quality and ``QUALITY_MAX``. A crossing can reach the cut only with at least max(2, ``MIN_LAYERS``) used layers, so the exemption applies to fits of exactly two layers, and never while ``MIN_LAYERS`` is 3 or more, because such fits are then dropped for too few layers. A core reset clears the stored value with the rest of the pipeline. No crossing in flight across a reset is sent, because the reset clears its tokens, and the first crossing after it loads the value at its own E29 before its cut, so the value's reset state is never seen at the ports.

For example, with ``QUALITY_MAX`` at 37, layers 4 and 5 at c = 0 and c = 15 give position 0 after its clamp, slope 120 and quality 135. ``final`` drops that crossing and increments ``CNT_QUALITY``, while ``eco1`` sends it with 135 (0x87) in bits 7..0 and leaves ``CNT_QUALITY`` unchanged. Layers 0 to 6 at c = 1000 and layer 7 at c = 1016 give quality 25, which both revisions drop against a ``QUALITY_MAX`` of 24 and send against 25.

Latency, throughput, ports, every other field and counter, the reset behaviour and the order of the outcomes are those of ``final``. The ``ID`` register also reads as in ``final``, because its revision bit is not changed by the ECO.

Candidate
=========

A crossing with a tower gives exactly one of these outcomes, checked in this order: a parity drop, a drop for too few layers, a window drop, a quality drop (``final``, and in ``eco1`` for fits of three or more layers only), or a candidate. ``CNT_CAND`` counts candidates.

A candidate is sent by loading the output register at E32: ``cand_valid`` is high for that one cycle and ``cand_data`` holds the fields below. In every other cycle ``cand_valid`` is low and ``cand_data`` is zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 53..42
     - BCID
   * - 41..34
     - band
   * - 33..28
     - phi
   * - 27..16
     - position
   * - 15..8
     - angle
   * - 7..0
     - fit quality (zero in ``base``)

The block sends at most one candidate for each crossing, so at most one every three cycles.

Configuration and control
=========================

The configuration registers that steer the trigger are triplicated. Each copy takes the core reset through its own synchronizer, and a voter gives the majority of the three copies to the logic. In every cycle each copy is loaded with the voted value, or with the written value on an APB write, so a copy that an upset has changed is restored at the next edge. ``CNT_TMR`` counts the cycles in which the copies of any register disagree. Writing ``TMR_INJECT`` loads the chosen copies with their reset values for one cycle, which is how the voting can be tested from outside. With two copies chosen, the voted value itself returns to the reset value, and the write-back then loads it into the third copy.

APB transfers reach the core domain through a four-phase handshake. The APB slave loads the request word (direction, address and write data) and then raises the request. The core domain, on seeing the synchronized request high, takes the request word, performs the access, loads the acknowledge word (read data and error) and raises the acknowledge. The APB slave, on seeing the synchronized acknowledge high, takes the acknowledge word, completes the transfer with ``apb_pready`` and lowers the request, and the core domain then lowers the acknowledge, which it also keeps low while it sees the request low. The APB slave raises a new request only while the synchronized acknowledge is low. The request word is held from the edge that raises the request until the request has fallen again, and the acknowledge word from the edge that raises the acknowledge until the core domain performs the next access, so each is at least two cycles of the receiving clock older than the synchronized signal that qualifies it. The acknowledge word has no reset, so a core reset never changes it while the APB slave may still take it. An access to a core-domain register or to the band map waits, with ``apb_pready`` low, until the core domain has performed it. Band map accesses by APB are made in cycles in which the pipeline does not read the band map, and the pipeline read always has priority.

Resets
======

A core reset alone clears the pipeline, the counters, the written bits, the local BCID and the configuration (to reset values), and holds ``cand_valid`` low. Pad words and strips sampled during the reset are ignored. The SRAM contents are kept, but every charge buffer word reads as zero until it is written again, because its written bit is cleared. The core side of the handshake is cleared with the rest of the core domain, so its acknowledge falls, but the acknowledge word keeps its value.

No SRAM cycle starts at an address that a core reset has partly cleared. The SRAMs' pin registers have no reset, so no pin changes inside the macro's setup window, and in functional mode each enable register drops at the first clock edge at which it sees the reset. The registers that give a write its address, the command address for the band map and the strip port's group, charge and BCID registers for the charge buffers, have no reset either. A cycle that starts while the reset spreads through the block is therefore either a read or the write that was under way, at its own address, and every other band map entry and charge buffer word keeps its content. The band map holds the host and pipeline addresses in pin registers of their own and chooses between them behind the registers, by the one register that also allows the write. Note that the data of a band map write under way can be partly cleared, so you must reload that entry (see below).

The first crossing with a BCID after a core reset locks the local BCID and gives no candidate. Strips are written from its clear edge (E14) on. With crossings three cycles apart, the next three crossings therefore keep only the strips sampled from their E9, E6 and E3 on, and the fourth after it is the first whose whole arrival window is open.

The APB domain keeps running. It takes the core domain's synchronized reset, not the ``rst_n`` pin, through a reset synchronizer of its own, which asserts with the core reset and releases two ``apb_clk`` edges after it ends. A core reset from any cause, ``rst_n`` or an upset in the core's reset synchronizer, is therefore seen in the APB domain, however short it is. Note that such an upset resets everything that the core reset clears except the configuration, because each copy of the triplicated registers takes ``rst_n`` through a synchronizer of its own. The request, and the ready of a transfer to the core domain or the band map, fall at once with this reset. The rest of the APB slave sees the reset only through a two-stage synchronizer, whose output ``STATUS.CORE_IN_RESET`` reads 1 from the second or third ``apb_clk`` edge after the reset is asserted until two edges after the APB domain's copy of it ends, and ``STATUS.CORE_RESET_SEEN`` is set. A transfer to the core domain or the band map that has not completed when the reset is asserted waits with ``apb_pready`` low, and once ``CORE_IN_RESET`` reads 0 and the synchronized acknowledge is low, the request is raised again. Such a transfer is therefore made once after the reset ends, whether or not the core had performed it before the reset, and completes only then. A transfer that had completed is not made again. Note that ``apb_pready`` can rise at the edge after the reset is asserted and fall again before the next one, and that a transfer whose ``apb_pready`` was already high when the reset came completes only if it is still high at the next rising edge of ``apb_clk``, and is otherwise made again after the reset too. Note that a band map ``HIGH`` write made again after a core reset writes the staging register's reset value as the low half, with parity computed over it and not inverted, because ``CONTROL`` is cleared too, so you must reload that entry, as you must reload the configuration after any core reset.

An APB reset alone returns the APB slave to idle, lowers the request and clears ``STATUS``. While it is asserted, no transfer is accepted. The core keeps running with its configuration and finishes an access that it has taken, but raises its acknowledge only while it still sees the request. An acknowledge that arrived late would otherwise answer the first transfer after the APB reset with the abandoned transfer's data. A transfer that was in progress when the APB reset was asserted is abandoned, and a write of that transfer may or may not have taken effect. The first transfer after the APB reset waits until the synchronized acknowledge is low.

Resets in test mode
-------------------

In test mode, with ``test_mode`` high and ``scan_en`` low as in a capture cycle, ``rst_n`` and ``apb_rst_n`` act directly on every register of their domain that has a reset, past the reset synchronizers and whatever state those hold. This includes the three copies of the configuration registers, the registers of the APB domain that take the core reset, and the SRAMs' enable registers, so no SRAM cycle starts while ``rst_n`` is low. A reset takes effect at once, also when no clock edge falls inside it, for example while the clock is stopped. The domain leaves reset as the reset input rises, so inputs sampled at edge 1 are accepted.

A core reset otherwise has the outcome described above. ``cand_valid`` and ``cand_data`` are zero from the moment ``rst_n`` falls, and no state of a crossing that was in flight reaches the outputs after the clock restarts. A transfer to the core domain or the band map waits while ``rst_n`` is low and is then made once, whether or not the core performed it before the reset.

``STATUS`` takes ``rst_n`` through its two-stage synchronizer in test mode too, so ``CORE_RESET_SEEN`` records a core reset only if ``rst_n`` is low at a rising edge of ``apb_clk``. An APB reset clears both ``STATUS`` bits at once. If ``rst_n`` stays high from the APB reset on, ``STATUS`` reads zero in every transfer after it, also in one whose setup phase is sampled at edge 1.

Size
====

The plan allowed about 31,500 cells as placed. The first synthesis gave 48,061 cells with four centroid units and 49,940 with eight (run record r01). The written bits of the charge buffers take about 2,400 cells a layer, three times the plan's allowance, and fewer units cannot make up for them. The planned size of ``base`` is therefore the measured one, about 48,000 cells before scan and implementation cells, within the specification's ceiling of 63,000. The standard-cell area, about 0.89 mm2 before scan, is close to the plan's 0.85 mm2, because most of the added cells are small.

Floorplan
=========

The floorplan follows the data flow from the west edge, where the link receivers are, to the east edge, where the serializers are. Coordinates are given from the core's south-west corner.

Outline
-------

The outline is derived from the first placement of the full RTL (``base``), where standard cells took 1.11 mm2 after scan flops, tie cells, the scan-enable tree and placement repair, and the nine macros take 1.30 mm2. At the specification's 50% utilization the core must hold 2 x 2.41 = 4.82 mm2. With the ratio of about 1.6 to 1, long side east to west, the core is 5,786 sites by 459 rows:

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Core
     - 2,777.28 x 1,735.02
   * - Die
     - 2,797.44 x 1,757.70
   * - Core margin
     - 10.08 east and west, 11.34 north and south

The ``final`` revision adds about 2,700 cells in the same outline, about 51% at placement against its limit of 54%. Cells grow by about 7% from placement to the routed layout, through the clock tree, hold repair and the routing stage's repair. The ECO stage's first round then makes cells smaller on paths with more than 0.30 ns of setup slack on the extracted wires, the paths from and to the data ports aside, whose cells the timing views describe; in ``final`` this takes the routed utilization from 54.03% (run r11) to 53.94% (run r13).

Macros
------

Each macro keeps its Metal4 supply pins upright, so only R0 (pins south) and MX (pins north) are used. The eight charge buffers form a two-by-four array against the north edge, even layers in the west column and odd layers in the east column, with a 20 um gap between the columns for the clock and the fetch addresses.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Layers
     - Orientation
     - Below it
   * - 1
     - 0, 1
     - R0
     - 110 um channel
   * - 2
     - 2, 3
     - MX
     - 20 um between the backs
   * - 3
     - 4, 5
     - R0
     - 110 um channel
   * - 4
     - 6, 7
     - MX
     - logic

The array spans x 717 to 2,108 um and y 616 to 1,735 um. Each channel serves four buffers and holds their write, address and capture registers and the delay cells on the SRAM inputs. The capture registers are fixed in the rows beside each SRAM's data pins, within 30 um, because a read leaves under a nanosecond of the period. The band map lies at y 485 to 604 um, flush with the east side of the west column, so that the column gap and the clock entry stay open.

Regions and pins
----------------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Pins
   * - West, x 0 to 717 um
     - pad receivers, majority, match and selection, strip input registers, and centroid units 0 and 2 (layers 0, 2, 4 and 6) between y 500 and 1,400 um
     - pad frames at y 40 to 480 um, strips of layers 0 to 3 at y 1,394 to 1,614 um and of layers 4 to 7 at y 814 to 1,034 um, beside the channel mouths
   * - South band, below the array
     - fetch sequencer, APB slave, configuration, fit, and the written bits wherever the placer finds room
     - APB at x 1,480 to 2,120 um, resets, test and scan at x 1,000 to 1,260 um, ``clk`` at the middle of the south edge
   * - East, x 2,108 to 2,777 um
     - centroid units 1 and 3 (layers 1, 3, 5 and 7) between y 500 and 1,400 um, window and output
     - candidate at y 900 to 1,040 um

The north edge has no pins, because the next copy of the block abuts it. Signals are routed on Metal1 to Metal5. Every port that still meets logic, or a cell farther than 100 um away, after hold repair gets a buffer beside its pin, because a long port wire makes the block's timing model wrong at that pin (see the integration notes, Views).

Each centroid unit is kept in its region during global placement. A unit takes the read buses of one west-column or one east-column layer pair, so it sits on the side of the array that those buses leave by. Left free, the placer put units in the east ends of the channels or in the west mouth's path, and their read buses then crossed the mouths and the column gap (run record r07).

Routing channels
----------------

Only Metal5 runs over the macros, so every wire that joins a cell in a channel to a cell outside enters through one of the channel's two mouths or through the column gap. The channels and the gap are sized from the wires that the global router counted across them, against the tracks that it offers, which are the layer's tracks less the derating of each layer (Metal3 keeps 70%, Metal4 and Metal5 95%, Metal2 50%):

.. list-table::
   :header-rows: 1

   * - Passage
     - Wires across it
     - Tracks offered
   * - West mouth of the south channel, 90 um high
     - about 385 (strip data of layers 5 and 7, write and read buses of layers 4 and 6, lookups of the written bits)
     - 350 on Metal3 and Metal5 (3.9 a micron), less about 3 in every 7.2 um gcell at each strap-to-rail via stack
   * - The same mouth at 110 um
     - about 410
     - 430, with no via stacks in the mouth
   * - Column gap, 20 um wide
     - 55 to 65 (fetch addresses and slot clears to both channels, the band map's first groups)
     - 60 on Metal2 and Metal4

The channels are therefore 110 um high, and the strap-to-rail via stacks, with their landing pads on Metal2 to Metal5, are left out of each channel's west mouth (150 um west of the array to 200 um east of its west side, and 60 um above and below the channel west of the array) and out of the column gap with 40 um on either side, from the band map to the north edge. Each stack blocks two or three horizontal tracks where it crosses a rail. The rails in those areas are fed from the stacks on either side, and the macros' own grids are kept. A 30 um column gap was tried and did not lower the overflow (run record r07). In run record r15 a gap of 30 or 40 um lowered it on most seeds, with the gap's ends thinned too, but left some at those ends on every seed, and fixing every SRAM pin register in its channel raised it; neither was taken.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps running east and west, and TopMetal1 straps running north and south, which are the block's supply pins (3.2 um wide at a 75.6 um pitch). Every SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` reach the grid through Metal5 straps across them, spaced to leave Metal5 tracks over the macros. TopMetal2 belongs to the chip.

Clock trees
-----------

``core_clk`` enters at the middle of the south edge and drives about 11,300 registers, 104 clock gates and the nine SRAMs. The tree is planned by region, and the tree builder fills in each level inside that plan:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed
   * - Trunk
     - the builder's buffers from the pin, sized by the builder (``sg13g2_buf_4`` to ``sg13g2_buf_16``)
     - along the column gap and the south band
   * - Channel branches
     - one ``sg13g2_buf_8`` for each channel (``clk_channel_north``, ``clk_channel_south``) and one for the band map (``clk_band_map``)
     - in the column gap at the channel's height, and below the band map
   * - Region branches
     - the builder's subtrees for the west pad and majority logic, the south band, the east fit and output, and the registers behind each clock gate
     - in their regions
   * - SRAM clocks
     - one ``sg13g2_buf_4`` for each SRAM (``clk_lead_*``), fed from the channel branch
     - 6 um off the macro's clock pins
   * - Leaves
     - at most eight sinks each, the PDK's fanout limit
     - beside their registers

Each channel's branch takes its four SRAMs' clock pins and their capture registers, so that both share the branch's delay. The SRAM clock pins hang on their own buffer, fed from the branch net whose arrival comes nearest 0.3 ns ahead of the capture registers, because the 2P macro's read takes 6.56 ns of the 8.316 ns period at the slow corner. The lead is a planned offset and is not counted as skew.

The tree builder is given a skew limit of 0.3 ns and no skew on purpose and no useful skew, so that it balances the tree instead of spending skew on paths. It balances the registers behind a clock gate against the rest only coarsely. After the tree is built, every clock gate whose registers arrive more than 0.15 ns after the mean of all registers is moved onto a net higher in the tree, the one whose arrival brings its registers nearest the mean and that still has room under the fanout limit. The tree is built without copies of the clock gates, because with them the builder kept to one family of buffers and the tree came out 0.4 ns longer.

The flow holds a balancing step for ``core_clk`` after the tree builder, which is off in this release. It times the registers at the slow corner on the placed wires and takes a window of 0.26 ns around their median arrival. For each register outside it, every buffer or clock gate above it whose registers all lie at least 30 ps clear of the window's other end is a candidate. A late buffer with a single load is taken out, a late buffer or gate is hung on the net that feeds its driver where that net has room under the fanout limit, or a late buffer goes one size up; an early buffer goes one size down, as long as the clock slew at its loads stays within 0.20 ns at the slow corner. Each change is timed at once and kept only where the registers below it come nearer the window and none of them leaves the span of all registers. After up to six such passes, every other single-load buffer is taken out in turn and put back where its removal widens the registers' excess outside the window or their spread. The SRAMs' lead buffers are not touched. The ECO stage can balance once more by size alone on the extracted wires, a larger buffer only where it fits before the next cell in its row. The ECO stage runs in two rounds, the second on the first round's own extraction, so that it repairs what the first round's rerouting moved; in run r13 the second round found nothing to repair.

The step reached 0.26 to 0.34 ns at the tree stage in five trials, but routing moved the registers by 0.085 ns (standard deviation) against the placed wires' estimate, so the routed spread stayed at 0.43 to 0.57 ns but once, where the ECO's balancing reached 0.299 ns in ``final`` and its rerouting left a hold miss (run record r12). It is therefore off (``clock_balance_passes`` and ``clock_balance_eco`` in the flow's settings), and the release layouts are built without it.

The ECO stage also holds a balancing step for the routed layout, which is off in this release (``rebalance_width`` of 0 in ``flow/eco.tcl``). It times the registers on the routed layout's extraction, with only the nets that a change joins, splits or moves estimated, and takes the 0.26 ns span that holds the most registers, started up to 40 ps lower in the first round. A buffer above registers outside it gets the size, of all five, and the place, its own or the free place nearest its loads' centre or its driving clock gate, that brings those registers nearest the window, where none leaves the span of all registers and the clock slew at its loads stays within 0.20 ns; with removal on, the first round first takes out single-load buffers where the remaining buffers' sizes keep their registers in the window. Both ECO rounds balance, the second on the first round's own extraction. The area recovery runs before the balancing, and the second round mends hold only where it fails. In six trials the routed spread reached 0.258 ns in ``final`` with its utilization over 54%, and 0.407 ns at best in ``base``, because rerouting the changed nets moved registers by up to 0.09 ns against the step's own timing, and the hold paths that the moved clocks brought near their margin took up to about 1,050 more delay cells than run r13 (run record r14).

The targets at the slow corner are a skew of at most 0.30 ns between registers (sign-off's ``clock_skew_ns``, beside the flow's spread from the earliest to the latest register), a mean latency no longer than the 2.14 ns of release 1.0, no buffer with a single load inside the tree apart from the band map's SRAM buffer, which is planned, and clock power no higher than release 1.0's on the workload. ``apb_clk`` has a small tree of its own for its 88 registers.

The routed layouts of runs r10 (``base``) and r11 (``final``) give, at the slow corner, from the flow's final report on OpenROAD's extraction and from sign-off. The spread and the single-load buffers are from the flow's clock report as run record r12 corrected it, on the same layouts: before, it counted the SRAMs' clock pins among the registers (design review, DR-33).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ``base``, r10
     - ``final``, r11
   * - ``core_clk`` mean latency (ns)
     - at most 2.14
     - 2.162
     - 2.089
   * - ``core_clk`` spread over the registers, flow (ns)
     - at most 0.30
     - 0.610 (2.001 to 2.611)
     - 0.409 (1.961 to 2.370)
   * - sign-off's ``clock_skew_ns``
     - at most 0.30
     - 0.610
     - 0.408
   * - port registers, furthest from the mean (ns)
     - sign-off's port skew limit
     - 0.243
     - 0.106
   * - clock gates moved up the tree
     - 
     - 11
     - 7
   * - tree buffers with a single load, the SRAMs' lead buffers aside
     - none
     - 133
     - 67

The skew target and the single-load buffers are not met, and they stand in ``signoff/pending``. ``base``'s mean latency met its target in run r19 (1.819 ns). The spread comes from the registers behind clock gates and from the tree builder's leaves in the channels, which it balances against the rest only coarsely; a balance struck before routing does not survive it (run record r12), and one struck on the routed layout moves again when the changed nets are routed (run record r14). A copy of each clock gate for each group of its registers within 400 um, placed at the group, took the weak gates' long first wires out of the tree and brought 11,032 of ``base``'s 11,268 registers within 0.20 ns of each other, but the builder's own tree then swung by up to 0.7 ns of mean latency between trials, and no trial met the skew target with the scan-enable tree, hold and utilization targets, so the copies are not in the flow (run record r16). A tree that the flow builds itself, level by level from the registers up with each clock gate's branch standing in for a level, and sized from the top down so that each branch's registers arrive on average at the mean, met ``base``'s mean latency and held no single-load buffer beyond one or two that the ECO stage or the band map's SRAM lead added, but left 23 of ``base``'s registers up to 0.21 ns outside a 0.30 ns window, and its buffers put ``final`` over 54% utilization, so it is not in the flow either (run record r17).

Reset and scan-enable trees
---------------------------

The core reset after its synchronizer and the ``test_mode`` bypass, the APB domain's two resets, the three configuration copies' resets and ``scan_en`` each reach their loads through a planned tree. The flow builds these trees after global placement, before any repair, from where the loads landed:

1. The loads are split into groups of at most eight by halving along the wider side. At the two lowest levels a group never spans two zones of the core, a zone being west or east of the macros or the space under a given number of macros in one macro column, so that leaf wires never cross a channel mouth or the column gap. At these levels a group that spans more than 300 um is halved again, however few loads it has.
2. Each group gets a buffer at its centre, on the nearest row site. The buffer is the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, from the level's own size up (one size a level from the leaves), whose load budget (30, 110, 220 and 500 fF) covers the group's pins and wire.
3. The buffers of one level are grouped the same way for the next, until one buffer remains, at the centre of the tree. Where that buffer stands more than 80 um from the tree's driver (the reset synchronizer's bypass multiplexer, or the ``scan_en`` pin), an ``sg13g2_buf_16`` beside the driver drives it.

Every tree buffer and net is marked do-not-touch, so repair neither resizes nor rebuffers them. The buffers the placer's own repair had hung on these nets are taken out first, and so are the placer's other repair buffers, which repair after placement puts back where timing needs them. Cells that global placement left inside a centroid region, tree buffers among them, join that region, because legalization pushes every other cell out of it and had moved candidate output registers and tree buffers by up to 450 um.

The clock tree builder moves clock gates towards their registers, by up to 890 um. After the clock tree is built, every load of the scan-enable tree or the core reset tree that lies more than 200 um from its leaf buffer is moved to the nearest leaf of the same tree with fewer than eight loads.

Two further steps are in the flow and off in this release, because they change the placement and no layout with them has been signed off: a limit on the span of groups above the two lowest levels (``tree_upper_span``), and sizing each leaf again by rule 2 after loads move to it (``tree_leaf_resize``). Above the lowest levels the core reset's level-3 buffer in ``final`` drives eight buffers over 1,000 by 1,200 um on 4.3 mm of wire, which took 0.70 ns in run r11 and between 1.19 and 1.46 ns in other routings of run record r12; with a limit of 600 um and the leaves sized again, both trees stayed within 2.9 ns in both revisions in that record's trial d.

Tree buffers are named ``rst_tree_NAME_LEVEL_INDEX`` and ``se_tree_LEVEL_INDEX``. The core reset has 10,309 loads in ``base`` and takes six levels. ``scan_en`` reaches about 11,500 scan and gate enables, also in six levels.

The target is that the core reset and ``scan_en`` reach every load within 3.0 ns of their tree's first buffer at the slow corner, and that recovery and removal are met at every corner in both timed modes (``func`` and ``shift``) without buffers that repair put on these nets. The ``capture`` mode shares the reset paths of ``shift``, since ``test_mode`` is high in both, and is not timed apart.

The trees of runs r10 and r11, with the worst delay from each tree's first buffer to its loads at the slow corner, from the flow's final report on OpenROAD's extraction:

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads (``base`` / ``final``)
     - Levels
     - Buffers
     - Worst delay, ``base`` (ns)
     - Worst delay, ``final`` (ns)
   * - core reset (``rst_tree_core``)
     - 10,309 / 10,706
     - 6
     - 1,543 / 1,614
     - 2.078
     - 2.700
   * - ``scan_en`` (``se_tree``)
     - 11,477 / 11,874
     - 6
     - 1,714 / 1,781
     - 2.321
     - 2.417
   * - APB resets (``rst_tree_u_apb``, ``_1``)
     - 39 and 47
     - 2 or 3
     - 6 to 8
     - 0.380, 0.430
     - 0.547, 0.393
   * - configuration copies (``rst_tree_u_cfg``, ``_1``, ``_2``)
     - 53 each
     - 3 or 4
     - 9 to 14
     - 0.633 to 0.757
     - 0.649 to 0.665

After the clock tree, 75 loads of the scan-enable tree and 21 of the core reset (55 and 25 in ``final``) were moved to a nearer leaf.

In run r19, whose placement follows the RTL of release 1.3, the core reset reaches every load within 2.859 ns in ``base`` and 2.818 ns in ``final``, and ``scan_en`` within 2.766 ns in ``base`` and 3.063 ns in ``final``, 63 ps over the target, which stands in ``signoff/pending``.

Spare cells
-----------

Both revisions carry spare cells for a metal-only change after tapeout, such as a changed comparator or counter in the fit quality, candidate output or configuration logic. They are placed after global placement, in groups on a grid of about 310 um by 200 um over the standard-cell rows. A grid point gets no group where the group would touch a macro or a placement blockage, cross the edge of a centroid region, or stand in a channel between two macros, whose mouths are the most crowded part of the route. A group that lies wholly inside a centroid region joins that region, so the centroid and fit logic has spares among its own cells. Each group is three rows high and contains these cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inv
     - ``sg13g2_inv_2``
     - 2
   * - buf
     - ``sg13g2_buf_2``
     - 1
   * - nand
     - ``sg13g2_nand2_1``
     - 2
   * - nor
     - ``sg13g2_nor2_1``
     - 2
   * - aoi
     - ``sg13g2_a21oi_1``
     - 1
   * - oai
     - ``sg13g2_o21ai_1``
     - 1
   * - xor
     - ``sg13g2_xor2_1``
     - 2
   * - mux
     - ``sg13g2_mux2_1``
     - 1
   * - flop
     - ``sg13g2_sdfrbp_1``
     - 2

A group at column C and row R of the grid names its cells ``spare_C_R_KIND_INDEX`` (for example ``spare_4_1_nand1``) and its tie cells ``spare_C_R_tieN``, with nets ``spare_C_R_tieN_net``. Every input is tied low through the group's own ``sg13g2_tielo`` cells, at most eight inputs a tie, and every output is left open. The spares are placed as firm cells, so legalization moves other cells off them, and the gates and ties are marked do-not-touch, so repair and tie sharing leave them alone. The flops are not marked, because the tree builder stops on a do-not-touch register.

The spare flops take neither a clock nor a scan connection. Their clock, reset and scan pins are tied low with the rest, so each flop is held in reset with ``Q`` at 0 and ``Q_N`` at 1, draws no clock power and adds no sink to the clock tree. Both outputs are available, so a register that resets to 1 is built from ``Q_N``. A change that uses one connects its clock, in metal, to a ``core_clk`` leaf net with fewer than eight loads, because the leaves are built up to the PDK's fanout limit of eight and a buffer hung on a full leaf would be its ninth load. Among the leaves with room, the one whose clock arrives nearest that of the register that the flop launches into is taken, to keep the hold margin of the new path. Its reset goes to a net of the same core reset tree with fewer than eight loads. Its scan enable stays tied low and it stays out of the scan chains, because stitching it in would need a new chain order and a new chain description for the tester, on top of the new patterns that any functional change needs. A spare flop used in this way is therefore not scan-tested.

An ECO script finds the nearest unused spare of a kind with ``find_spare`` and frees its inputs with ``release_spare``, both in the flow's spare-cell library. The tie cell stays in place, because a metal-only change keeps every cell.

ECO 1
-----

ECO 1 makes ``eco1`` from ``final``'s routed layout in metal only. The cut register ``quality_ok`` of ``u_quality`` loads ``quality <= QUALITY_MAX`` at E31 through an AND-OR-invert gate whose other input holds the register while ``go_e30`` is low. The change taps the eight ``used_e28`` registers of ``u_fit``, which hold the fit's used layers from E26 to E28, and ``go_e28``, and it adds these spare cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - four full adders, each of two ``xor`` and one ``mux``
     - count the used layers: the first two add layers 0 to 2 and 3 to 5, the third adds their sums and layer 6, and the fourth adds the three carries
   * - one ``oai``, one ``inv``, one ``nor``
     - fewer than three layers, the count being sum 3 + layer 7 + 2 sum 4 + 4 carry 4
   * - one ``mux`` and one ``flop``
     - ``few_layers_e29``, loaded at E29 while ``go_e28`` is high and held otherwise, reset to 0
   * - one ``aoi`` and one ``inv``
     - the new ``D`` of ``quality_ok``, the old ``D`` OR (``few_layers_e29`` AND ``go_e30``)

Each cell is the nearest free spare of its kind to the cells it joins, except the fourth adder, which is taken between the third adder and ``go_e28``, toward the flop that its result feeds. The first three adders therefore stand in the groups beside ``u_fit``'s copies (column 7 of the grid), and the fourth adder, the flop, its multiplexer and the last two gates in the groups of column 6, between them and ``quality_ok``. The flop's clock pin takes the ``core_clk`` leaf chosen as in Spare cells, within 500 um, its reset pin a net of ``quality_ok``'s reset tree, and its scan pins stay tied low, so it is in no scan chain. It is therefore not scan-tested, and in a capture cycle it holds what it last loaded, so test patterns must be made again on ``eco1``'s netlist with it as a register outside the chains. The patterns of ``final`` no longer apply, because ``quality_ok`` captures through the new gates.

Only the nets whose pins change are routed again, and the router holds every other net's wires as fixed. Where a held wire blocks a spare's pin, the route ends with violations against it, and that net is routed again as well. The new paths are one cycle long, from the ``used_e28`` registers and ``go_e28`` to the flop and from the flop and ``go_e30`` to ``quality_ok``, and are timed like every other path. No delay cell can be added, so a hold miss on them must be mended with spare buffers or inverter pairs. The test runs of ``eco1`` are listed in the verification description (ECO 1).

Margins
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - 2P SRAM read into the capture register
     - 8.316 - 0.25 uncertainty - 6.56 clock to output - about 0.1 setup, less 5% derate on the read, leaves about 1.1 ns for the wire and skew, plus the SRAM clock's lead
   * - SRAM data and address inputs, hold
     - the macro's hold of about 1.0 ns against a flop's clock to output of about 0.35 ns needs a delay cell on every input, at both corners
   * - Pad frame inputs
     - 8.316 - 3.3 budget - 0.25 uncertainty leaves 4.8 ns to the port registers
   * - Strip inputs
     - 8.316 - 4.2 budget - 0.25 uncertainty leaves 3.9 ns to the port registers
   * - Candidate output
     - 8.316 - 3.7 budget - 0.25 uncertainty leaves 4.4 ns from the output register
