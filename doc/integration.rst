=================================
Ananas-TRG integration notes
=================================

These notes are for the team that places three copies of ``ananas_trg`` in the sector trigger chip, one for each chamber region, stacked north to south. The ports, registers and timing budgets are in the interface description (Ananas-TRG interface), and the function in the specification (Ananas-TRG specification).

Outline and abutment
====================

The block is a rectangle of 2,797.44 x 1,757.70 um with its core 10.08 um inside the east and west edges and 11.34 um inside the north and south edges. The north edge has no signal pins, so the next copy can abut it. Pad frames and strips enter on the west edge, beside the link receivers, and the candidate leaves on the east edge towards the serializers. APB, clocks, resets, test and scan pins are on the south edge, with ``clk`` at its middle. Signal pins are on Metal2 to Metal4, and the block routes signals on Metal1 to Metal5 only. TopMetal2 is free over the whole block for the chip.

Power
=====

The block's supply pins are its TopMetal1 straps, which run north to south across the whole block, 3.2 um wide at a 75.6 um pitch, VDD from x = 66.78 um and VSS from x = 28.98 um in block coordinates. Connect them from the chip's TopMetal2 rails with vias where the rails cross them.

The static IR-drop figures of this block assume TopMetal2 rails running east to west that alternate VDD and VSS every 50 um, so that each supply has a rail every 100 um: VDD at y = 50, 150, ... 1,650 um and VSS at y = 100, 200, ... 1,700 um. Every crossing of such a rail with a strap of its supply is a feed point of the analysis. If the chip's rails are sparser, the block's drop grows and must be analysed again.

The specification's limit of 3% a rail is the block's own drop, from those crossings down to the cells. The drop in the chip's grid above the crossings adds to it, so the chip's budget for a cell in this block is the chip's own drop to the crossings plus this block's figure.

Clocks and resets
=================

``clk`` (120.24 MHz) and ``apb_clk`` (40 MHz) are asynchronous to each other. Each has its own tree inside the block, rooted at its pin. The resets ``rst_n`` and ``apb_rst_n`` are asynchronous, active low, and released inside the block through two-stage synchronizers, so you may release them at any time. Hold ``test_mode`` and ``scan_en`` low in functional operation. Give ``pad_sof`` for every bunch crossing, also while links are down, because every frame advances the block's local BCID, and a gap in the frames costs a few crossings until it realigns. After any core reset, reload the configuration and check ``STATUS.CORE_RESET_SEEN``, which also records a core reset that an upset in the block caused.

Scan
====

Eight chains: chains 0 to 6 are clocked by ``clk`` and chain 7 by ``apb_clk``. Shift with ``test_mode`` and ``scan_en`` high and both clocks at 40 ns. The chains do not cross clock domains, so the block has no lockup latches, and shifting never writes a memory.

Views
=====

The flow builds the netlist, the GDS, the DEF, the SDC of each mode and the parasitics from the routed layout. The block is signed off flat, so the chip can use the GDS and a LEF abstract with the SDC budgets at its ports.
