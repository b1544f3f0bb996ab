=======================
Ananas-TRG interface
=======================

This is what you see at the ports and registers of ``ananas_trg``. The function behind them is defined in the specification (Ananas-TRG specification).

Ports
=====

All inputs other than the clocks and resets are sampled at the rising edge of their clock, and all outputs change after it. Time budgets are given for the functional mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 120.24 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     -
     - APB clock, 40 MHz or slower
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     -
     - APB reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in func
     - south
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - 25% of the period
     - chain inputs, chain 7 in the APB domain
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - 25% of the period
     - chain outputs
   * - ``pad_data``
     - in
     - 320
     - ``clk``
     - west
     - 3.3 ns
     - one 40-bit frame word for each layer, layer l in bits 40l+39..40l
   * - ``pad_valid``
     - in
     - 8
     - ``clk``
     - west
     - 3.3 ns
     - word valid, one bit a layer
   * - ``pad_sof``
     - in
     - 1
     - ``clk``
     - west
     - 3.3 ns
     - word 0 of every layer's frame
   * - ``strip_valid``
     - in
     - 8
     - ``clk``
     - west
     - 4.2 ns
     - strip group valid, one bit a layer
   * - ``strip_group``
     - in
     - 56
     - ``clk``
     - west
     - 4.2 ns
     - group number, 7 bits a layer
   * - ``strip_charge``
     - in
     - 192
     - ``clk``
     - west
     - 4.2 ns
     - four 6-bit charges a layer
   * - ``strip_bcid``
     - in
     - 96
     - ``clk``
     - west
     - 4.2 ns
     - BCID of the strips, 12 bits a layer
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - east
     - 3.7 ns
     - candidate valid, one cycle
   * - ``cand_data``
     - out
     - 54
     - ``clk``
     - east
     - 3.7 ns
     - candidate fields, zero while ``cand_valid`` is low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 3
     - ``apb_clk``
     - south
     - 12.5 ns
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - south
     - 12.5 ns
     - byte address, bits 1..0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - south
     - 12.5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - south
     - 12.5 ns
     - read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - south
     - 12.5 ns
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - south
     - 12.5 ns
     - unmapped address, valid with ``apb_pready``

APB transfers
=============

The slave follows the APB protocol (AMBA APB, version 2.0 with ``PREADY`` and ``PSLVERR``, without ``PPROT`` and ``PSTRB``). Every transfer has at least one wait state. ``ID`` and ``STATUS`` are answered in the APB domain, complete with one wait state and are available while the core is in reset.

A transfer to a core-domain register or to the band map takes a handshake through both clock domains, so its number of wait states depends on the phase and the ratio of the clocks. Count the first core edge that samples the request high as edge 1. The core raises its acknowledge at edge 4 for a register and at edge 8 for the band map. A write of ``LOW`` loads only the staging register and is timed as a register access. A read of either half and a write of ``HIGH`` are band map accesses. ``apb_pready`` rises at the third rising edge of ``apb_clk`` after the core edge that raises the acknowledge, so a register access has four or five wait states at the functional periods. The pipeline reads the band map only for crossings with a tower, and such a read delays a band map access by one core cycle when it falls in the cycle in which the access would start in the SRAM. A band map access beside crossings without a tower therefore takes exactly as long as with the pipeline idle.

At the functional periods, a band map access that finds the previous acknowledge low has six wait states at every phase of the clocks, with or without a pipeline read in its way. Note that with the read in its way the acknowledge can rise as little as 0.16 ns before the ``apb_clk`` edge that samples it, so a ``clk`` period about 0.2% longer can add a wait state. At other ratios, for example with ``apb_clk`` at 30 MHz, that pipeline read can add a wait state. A transfer that follows another core-domain transfer at once waits a few cycles more, because the previous acknowledge must fall first.

A write to a core-domain register other than the band map takes effect at core edge W. The APB slave raises its request at the rising edge of ``apb_clk`` that samples the transfer's first access cycle (``apb_psel`` and ``apb_penable`` high), or later if the acknowledge of the previous transfer is still seen high then. W is the fourth rising edge of ``clk`` after that edge of ``apb_clk``, and it is also the edge that raises the core's acknowledge. This holds in simulation with clock edges that never coincide. In silicon the request's synchronizer can take one more ``clk`` edge when the two clock edges fall close together, so W may then be one edge later.

An access to an address that is not in the map completes with ``apb_pslverr`` high, and a read of it returns zero. Addresses are decoded in the core domain, so such an access waits during a core reset like any access other than ``ID`` and ``STATUS``. Outside a read's completion ``apb_prdata`` keeps the last data read, or the answer of a read that a core reset then kept from completing, and ``apb_pslverr`` is low. An APB reset clears ``apb_prdata`` to zero. A write to a read-only register is ignored without an error, and a read of ``TMR_INJECT`` returns zero.

Registers
=========

Counters are 16 bits wide, saturate at 65,535, and are cleared by writing any value. Triplicated registers are marked TMR. Bits outside a register's field read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x41545200 (``base``), 0x41545201 (``final`` and ``eco1``)
     - bit 0 is the revision, 0 in ``base`` and 1 in ``final`` and ``eco1``
   * - 0x004
     - ``STATUS``
     - mixed
     - 0
     - bit 0 ``CORE_RESET_SEEN``, set while the core reset is asserted, starting one ``apb_clk`` cycle after ``CORE_IN_RESET`` first reads 1, and cleared by writing 1; bit 1 ``CORE_IN_RESET``, read only
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - bit 0 inverts band map parity bit 62 on writes, bit 1 inverts bit 63; a core-domain register, cleared by the core reset
   * - 0x00C
     - ``TMR_INJECT``
     - WO
     -
     - bit k loads copy k of every TMR register with its reset value for one cycle
   * - 0x010
     - ``LAYER_ENABLE``
     - RW, TMR
     - 0xFF
     - bits 7..0, pad layers that may pass
   * - 0x014
     - ``STRIP_ENABLE``
     - RW, TMR
     - 0xFF
     - bits 7..0, strip layers that may be used in the fit
   * - 0x018
     - ``MIN_CHARGE``
     - RW, TMR
     - 4
     - bits 5..0, least peak charge of a valid layer
   * - 0x01C
     - ``MIN_LAYERS``
     - RW, TMR
     - 4
     - bits 3..0, least number of used layers
   * - 0x020
     - ``IP_SCALE``
     - RW, TMR
     - 0
     - bits 11..0, IP-pointing slope per unit of position, in 1/4096
   * - 0x024
     - ``WINDOW``
     - RW, TMR
     - 127
     - bits 6..0, largest accepted \|Δ\|
   * - 0x028
     - ``QUALITY_MAX``
     - RW, TMR
     - 255
     - bits 7..0, largest fit quality that is sent, without effect in ``base``; in ``eco1`` it applies to fits of three or more used layers only
   * - 0x040
     - ``CNT_CAND``
     - counter
     - 0
     - candidates sent
   * - 0x044
     - ``CNT_MASKED``
     - counter
     - 0
     - crossings with at least one enabled layer masked
   * - 0x048
     - ``CNT_PARITY``
     - counter
     - 0
     - band map parity errors
   * - 0x04C
     - ``PARITY_ADDR``
     - RO
     - 0
     - bits 7..0, tower ID of the last parity error
   * - 0x050
     - ``CNT_FEW_LAYERS``
     - counter
     - 0
     - drops for too few used layers
   * - 0x054
     - ``CNT_WINDOW``
     - counter
     - 0
     - drops outside the IP-pointing window
   * - 0x058
     - ``CNT_QUALITY``
     - counter
     - 0
     - drops by the fit-quality cut, always zero in ``base``; in ``eco1`` a fit of two layers is never counted
   * - 0x05C
     - ``CNT_STRIP_DROP``
     - counter
     - 0
     - strip groups outside their arrival window or with a BCID above 3563
   * - 0x060
     - ``CNT_TMR``
     - counter
     - 0
     - cycles in which the copies of a TMR register disagree
   * - 0x800 + 8i
     - ``BAND_MAP[i].LOW``
     - RW
     - not reset
     - bits 31..0 of entry i
   * - 0x804 + 8i
     - ``BAND_MAP[i].HIGH``
     - RW
     - not reset
     - write: bits 29..0 give entry bits 61..32; read: entry bits 63..32

A band map entry is written in two transfers. A write of ``LOW`` is held in a staging register, which the core reset clears, and a write of ``HIGH`` writes the whole entry, with the staged low half and the parity bits, into the SRAM. A read of either half reads the entry from the SRAM. The band map is not cleared by any reset, so you must load it after power-up.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A strip write and a fetch read of one word at the same edge
     - the read returns the written data
   * - A strip write and the clear of its slot at the same edge
     - the written bit is set, so the write wins
   * - An APB band map access and the pipeline's band map read
     - never at the same edge, the pipeline read goes first and the APB access waits one core cycle; only crossings with a tower read the band map
   * - An APB band map write and a crossing that reads the same entry
     - a write that has completed (``apb_pready`` high) before E0 of the crossing is seen by it, one that starts after E0 is not, and in between the order is free
   * - An APB configuration write and the pipeline using that register
     - the new value takes effect at core edge W (see APB transfers), and each stage reads the register at its own edge of the crossing, with the value that the register holds after the edge before, so a crossing in flight during the write may see the old value in one stage and the new value in a later one. The registers are read at these edges: ``LAYER_ENABLE`` at E1 for the layer checks and at E2 for ``CNT_MASKED``, ``STRIP_ENABLE`` and ``MIN_CHARGE`` at E17 for layers 0 to 3 and at E18 for layers 4 to 7, ``MIN_LAYERS`` at E21, ``IP_SCALE`` and ``WINDOW`` at E29, and ``QUALITY_MAX`` at E31
   * - An APB write to ``QUALITY_MAX`` and the crossings in flight (``final`` and ``eco1``)
     - a crossing whose word 2 is sampled at edge W - 30 or later is cut against the new value, and an earlier crossing against the old one; in ``eco1`` a fit of two layers in flight is sent whichever value it meets, because its exemption, loaded at its E29, does not depend on the register
   * - A counter event and an APB write that clears the counter, at the same core edge
     - the clear wins and the event is lost, and because of the clock crossing the order is free as seen from APB
   * - ``TMR_INJECT`` and any other write
     - the injected copies hold their reset values for exactly one core cycle, so an injection of one or two copies counts 1 in ``CNT_TMR`` when any TMR register held a value other than its reset value, and an injection of all three copies, which leaves the copies in agreement, counts nothing
   * - A core reset during traffic
     - see the specification's section on resets; no candidate is sent for a crossing whose E0 lies before the core leaves reset
   * - A transfer to the core domain or the band map and a core reset
     - the transfer waits with ``apb_pready`` low until the APB domain sees the core reset end, and is then made once, even if the core had performed it before the reset; a transfer that completed before the reset is not made again
   * - An APB reset during traffic
     - the trigger is unaffected, candidates keep their fixed latency
   * - A reset pulse in test mode while the clock is stopped
     - the domain is reset at once, ``cand_valid`` falls, and after the clock restarts the block behaves as after any reset of that domain (see the specification's section on resets in test mode)
   * - Pad words out of place
     - a ``pad_sof`` in the place of word 1 or 2 abandons the frame, which is no crossing, and a layer one word early or late is judged by the frame checks (see the specification's section on pad frames)
   * - The first cycle after a core reset
     - a pad word 0 or a strip sampled at edge 3 (counting the first edge after ``rst_n`` rises as 1, edge 1 in test mode) is accepted, although no strip is accepted until the first fetch slot has passed its clear edge; an APB transfer to the core domain started in that cycle waits until the APB domain sees the core reset end, two ``apb_clk`` edges after the core's own reset releases, or at once in test mode
   * - The first cycle after an APB reset
     - a transfer whose setup phase is sampled at edge 3 of ``apb_clk`` (edge 1 in test mode) is accepted; a read of ``STATUS`` in that transfer returns zero even while the core is in reset, because ``STATUS`` takes the core reset through a two-stage synchronizer that the APB reset clears, and the next transfer shows it
