=================================
Ananas-TRG integration notes
=================================

These notes are for the team that places three copies of ``ananas_trg`` in the sector trigger chip, one for each chamber region, stacked north to south. They hold for every revision, ``base``, ``final`` and ``eco1``, which have the same outline, pins and latency. The ports, registers and timing budgets are in the interface description (Ananas-TRG interface), and the function in the specification (Ananas-TRG specification). Coordinates are given in micrometres from the die's south-west corner.

Outline and abutment
====================

The block is a rectangle of 2,797.44 x 1,757.70 um with its core 10.08 um inside the east and west edges and 11.34 um inside the north and south edges. The north edge has no signal pins, so the next copy can abut it. Every other edge has pins, so that copy must meet it with its own north edge, mirrored north to south (MX). Pad frames and strips enter on the west edge, beside the link receivers, and the candidate leaves on the east edge towards the serializers. APB, clocks, resets, test and scan pins are on the south edge, with ``clk`` at its middle. The block routes signals on Metal1 to Metal5 and its supply straps on TopMetal1, and its abstract blocks each of these layers over the whole die, so the chip can cross the block only on TopMetal2, which is free over the whole block.

South corridor
--------------

The south edge must face a routing corridor of the chip, never another block. The corridor is sized from the 103 south pins. They are vertical pins on Metal2 (52) and Metal4 (51), in slots 0.96 um apart, which is every second track at the 0.48 um pitch of both layers, and most slots hold one pin on each layer. Packed on those two layers, the 103 wires would take 52 tracks, 25 um of the edge. The pins are spread from x = 1,010.40 to 2,128.80 um instead, so the corridor must run along those 1,118.40 um of the edge, and each wire runs along the corridor to its pin.

Where all 103 wires run side by side, they need 103 horizontal tracks. On Metal3 and Metal5 at their 0.42 um pitch that is 52 tracks a layer, 21.8 um. At the capacity that the block's own global routing assumes (70% of the Metal3 tracks and 95% of the Metal5 tracks, 3.9 wires a micron), it is 26.4 um. Plan the corridor at least 27 um deep over its whole length, and deeper by whatever your own supply grid takes from it.

``apb_paddr[1:0]`` sit alone at x = 2,128.80 um. The block ignores them, because its registers are 32-bit words, so you can tie them beside their pins and end the corridor at x = 1,542.24 um, which makes it 531.84 um long.

Pins
====

Every pin is taken from one committed pin placement, which both revisions share, and sign-off holds the ``final`` layout to the pins and outline of the routed ``base`` layout. West and east pins are horizontal pins on Metal3, 0.84 um apart or more, which is every second track at the 0.42 um pitch. South pins are 0.2 x 0.72 um, and west and east pins 0.72 x 0.2 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (um)
   * - North
     - none
     - 0
     -
     -
   * - West
     - ``pad_data``, ``pad_valid``, ``pad_sof``
     - 329
     - Metal3
     - y = 51.66 to 490.98
   * - West
     - ``strip_valid``, ``strip_group``, ``strip_charge``, ``strip_bcid`` of layers 4 to 7
     - 176
     - Metal3
     - y = 826.14 to 1,044.54
   * - West
     - ``strip_valid``, ``strip_group``, ``strip_charge``, ``strip_bcid`` of layers 0 to 3
     - 176
     - Metal3
     - y = 1,405.74 to 1,552.74
   * - East
     - ``cand_data``, ``cand_valid``
     - 55
     - Metal3
     - y = 911.82 to 965.58
   * - South
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - Metal2 (9), Metal4 (10)
     - x = 1,010.40 to 1,269.60 (``scan_in[1:0]`` at 1,010.40, the rest from 1,237.92)
   * - South
     - ``clk``
     - 1
     - Metal4
     - x = 1,398.72
   * - South
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:2]``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 81
     - Metal2 (42), Metal4 (39)
     - x = 1,490.40 to 1,542.24
   * - South
     - ``apb_paddr[1:0]``
     - 2
     - Metal2, Metal4
     - x = 2,128.80

The block has 839 signal pins in all: 681 on the west edge, 55 on the east edge and 103 on the south edge.

Power
=====

The block's supply pins are its TopMetal1 straps, which run north to south across the whole block, 3.2 um wide at a 75.6 um pitch. The 36 VDD straps are centred at x = 66.78 to 2,712.78 um and the 37 VSS straps at x = 28.98 to 2,750.58 um. Connect them from the chip's TopMetal2 rails with vias where the rails cross them.

The static IR-drop figures of this block assume TopMetal2 rails running east to west that alternate VDD and VSS every 50 um, so that each supply has a rail every 100 um: VDD at y = 50, 150, ... 1,650 um and VSS at y = 100, 200, ... 1,700 um. Every crossing of such a rail with a strap of its supply is a feed point of the analysis, 612 for VDD and 629 for VSS. If the chip's rails are sparser, the block's drop grows and must be analysed again.

The specification allows a drop of 3% of the 1.2 V supply on each rail, from the chip's supply down to a cell. The block's own share runs from the feed points down to its cells, and the rest of the 3% is left to the chip's grid above the feed points. Sign-off measures the block's share as a static drop at the power of the ``workload`` run, with the feed points held at the ideal supply.

.. list-table::
   :header-rows: 1

   * - Revision
     - Block's drop, worst rail
     - Left to the chip's grid
     - Run
   * - ``base``
     - 0.186% (2.24 mV on VDD)
     - 2.81% (33.8 mV)
     - run record r19
   * - ``final``
     - 0.149% (1.79 mV on VDD)
     - 2.85% (34.2 mV)
     - run record r19

Both revisions take the same rails, so keep the chip's own drop down to the feed points within 2.78% (33.4 mV). In both revisions the worst points are clock buffers at the south channel's west mouth (x = 718 to 768 um, y = 828 to 1,006 um), where the block leaves out its via stacks from the straps down to the cell rails and feeds that area from the stacks on either side.

Clocks
======

``clk`` (120.24 MHz, clock ``core_clk`` in the constraints) and ``apb_clk`` (40 MHz) are asynchronous to each other. Each has its own tree inside the block, rooted at its pin.

To balance the chip's tree against the block, drive each clock pin so that your registers that send to or take from the block's ports see their clock one mean latency after the block's pin, as given below. The block's registers next to its data ports lie within the port registers' figure of that mean. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Corner
     - Mean latency (ns)
     - Port registers from the mean (ns)
     - Spread (ns)
   * - ``base``
     - ``core_clk``
     - slow
     - 1.819
     - 0.215
     - 0.411
   * - ``base``
     - ``core_clk``
     - typ
     - 1.161
     - 0.118
     - not measured
   * - ``base``
     - ``core_clk``
     - fast
     - 0.785
     - 0.069
     - 0.171
   * - ``base``
     - ``apb_clk``
     - slow
     - 0.524
     - 0.007
     - 0.013
   * - ``base``
     - ``apb_clk``
     - typ
     - 0.331
     - 0.010
     - not measured
   * - ``base``
     - ``apb_clk``
     - fast
     - 0.219
     - 0.009
     - 0.016
   * - ``final``
     - ``core_clk``
     - slow
     - 1.870
     - 0.165
     - 0.425
   * - ``final``
     - ``core_clk``
     - typ
     - 1.198
     - 0.102
     - not measured
   * - ``final``
     - ``core_clk``
     - fast
     - 0.818
     - 0.078
     - 0.173
   * - ``final``
     - ``apb_clk``
     - slow
     - 0.523
     - 0.014
     - 0.019
   * - ``final``
     - ``apb_clk``
     - typ
     - 0.330
     - 0.016
     - not measured
   * - ``final``
     - ``apb_clk``
     - fast
     - 0.219
     - 0.014
     - 0.021

Mean latency and the port registers' distance from it are sign-off's, from run record r19. The mean is the clock's mean arrival inside the block, and the port registers' figure is the largest distance from it among the 756 registers of ``core_clk`` and the 82 of ``apb_clk`` that the data ports reach without another register between. The spread, from the earliest to the latest register, is the flow's own, from its final report on the same layouts and the same extraction as sign-off's, whose mean latency it matches within 1 ps. It covers every register of the clock (11,277 of ``core_clk`` in ``base``, 11,674 in ``final``, and 91 of ``apb_clk``) and leaves out the clock gates and the SRAMs, whose clock pins lead their capture registers by up to 0.28 ns in ``base`` and 0.50 ns in ``final`` at the slow corner. The flow times no typ corner. The two revisions differ by up to 51 ps in mean latency, so balance the chip to the revision that it holds. Sign-off's ``clock_skew_ns`` is 0.412 ns in ``base`` and 0.426 ns in ``final``, above the 0.30 ns that release 1.1 aimed at.

Give ``pad_sof`` for every bunch crossing, also while links are down, because every frame advances the block's local BCID, and a gap in the frames costs a few crossings until it realigns. A candidate leaves exactly 32 ``clk`` cycles after the crossing's last pad word in both revisions.

Resets
======

The resets ``rst_n`` (core domain) and ``apb_rst_n`` (APB domain) are active low and asserted asynchronously. Each is released inside the block through a two-stage synchronizer of its own domain, so you may release them at any time and in either order, and neither needs the other. Counting the first rising edge of the clock after the reset input rises as edge 1, the domain leaves reset at edge 2 and accepts inputs sampled at edge 3. Hold ``test_mode`` and ``scan_en`` low in functional operation.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What keeps running
   * - ``rst_n`` alone
     - the pipeline, the counters, the configuration (to its reset values), the written bits of the charge buffers and the local BCID; ``cand_valid`` is held low
     - the APB domain, which answers ``ID`` and ``STATUS`` and holds every other transfer with ``apb_pready`` low until the core reset has ended, then makes it once. ``apb_pready`` can pulse between two ``apb_clk`` edges as the reset is asserted, and only its value at a rising edge counts
   * - ``apb_rst_n`` alone
     - the APB slave and ``STATUS``; a transfer in progress is abandoned, and a write of that transfer may or may not have taken effect
     - the trigger, with its configuration, and candidates keep their fixed latency
   * - both
     - everything above
     -

The SRAM contents are kept by every reset, and the band map is never cleared, so you must load it after power-up. At power-up, assert both resets and release them in either order, then load the band map and the configuration and clear ``STATUS.CORE_RESET_SEEN`` by writing 1. After any later core reset, reload the configuration and check ``STATUS.CORE_RESET_SEEN``, which also records a core reset that an upset in the block caused. Note that a band map ``HIGH`` write that was in progress when a core reset came can leave a partly cleared word in its entry and is made again after it with a cleared low half, so reload that entry too. No other entry changes. The specification, Resets, gives the full behaviour.

In test mode, with ``test_mode`` high, both resets bypass their synchronizers and act directly on every register of their domain that has a reset, also while the clock is stopped, and no SRAM cycle starts while ``rst_n`` is low (the specification, Resets in test mode).

Inside the block the core reset, the APB domain's resets, the configuration copies' resets and ``scan_en`` each reach their registers through a buffer tree of their own, which the flow plans from the registers' places (the specification, Reset and scan-enable trees). At the slow corner the core reset reaches every register within 2.86 ns of its tree's first buffer in ``base`` and 2.82 ns in ``final``, ``scan_en`` within 2.77 and 3.06 ns, and the worst recovery slack is 4.03 and 3.88 ns, in ``shift`` (run record r19). In test mode a reset that you assert at ``rst_n`` reaches the registers through the same tree.

Scan
====

The block has eight scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``apb_clk``. Shift with ``test_mode`` and ``scan_en`` high and both clocks at 40 ns (25 MHz), and capture with ``test_mode`` high and ``scan_en`` low. The ``scan_in`` and ``scan_out`` budgets are 25% of the shift period. The chains do not cross clock domains, so the block has no lockup latches. No chain inverts, and shifting never writes a memory.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, ``base``
     - Flops, ``final``
   * - 0
     - ``clk``
     - 1,610
     - 1,667
   * - 1
     - ``clk``
     - 1,609
     - 1,666
   * - 2
     - ``clk``
     - 1,610
     - 1,666
   * - 3
     - ``clk``
     - 1,610
     - 1,667
   * - 4
     - ``clk``
     - 1,610
     - 1,667
   * - 5
     - ``clk``
     - 1,610
     - 1,666
   * - 6
     - ``clk``
     - 1,609
     - 1,666
   * - 7
     - ``apb_clk``
     - 88
     - 88
   * - All
     -
     - 11,356
     - 11,753

The lengths were counted in the layouts of run records r10 and r11 by following each chain from ``scan_in`` to ``scan_out``. A full load takes 1,610 shift cycles in ``base`` (64.4 us) and 1,667 in ``final`` (66.7 us). The chains are stitched by location after global placement, so their order and lengths belong to one layout. Take them from the netlist that you receive, never from another revision's.

Revisions
=========

The two revisions differ only inside the block and in what the chip's software sees.

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``final``
   * - ``ID`` (0x000)
     - 0x41545200, revision bit 0 clear
     - 0x41545201, revision bit 0 set
   * - Fit quality, ``cand_data`` bits 7..0
     - always zero
     - the fit quality in eighths of a strip, clipped at 255
   * - ``QUALITY_MAX`` (0x028)
     - written and read back, without effect
     - drops a candidate whose quality is above it, counted in ``CNT_QUALITY``; the reset value of 255 drops nothing
   * - Cells after synthesis
     - 49,941
     - 52,692
   * - Placed cells, without fill
     - 61,888
     - 65,883
   * - Power on the ``workload`` run
     - 44.7 mW, of which 11.2 mW in the clock tree
     - 46.3 mW, of which 11.7 mW in the clock tree

The cell counts and power come from run record r19. Both counts include 912 spare cells and their ties (the specification, Spare cells). Outline, pins, supply straps and the latency of 32 cycles are the same in both revisions.

ECO 1
=====

``eco1`` is ``final`` changed after tapeout in metal only, so that a fit of fewer than three used layers is exempt from the quality cut (the specification, Fit quality). Nothing changes at the ports. Outline, pins and pin order, supply straps, cells and their places, fill included, are those of ``final``, and so are the latency of 32 cycles, the throughput, every candidate field, every register's address and reset value, and ``ID``, whose revision bit stays set. The software sees two changes:

- ``QUALITY_MAX`` applies to fits of three or more used layers only. A two-layer fit that passes the layer count and the window is sent whatever its quality, with the quality in bits 7..0.
- ``CNT_QUALITY`` no longer counts two-layer fits, which ``final`` dropped and counted when their quality was above ``QUALITY_MAX``.

Inside the block a spare flop now holds ``few_layers_e29`` (the specification, ECO 1). It is clocked by ``core_clk`` and reset by the core reset, but it is in no scan chain, so the scan chains, their order and the ``scan_in`` and ``scan_out`` pins are those of ``final``. Test patterns must be made again on ``eco1``'s netlist, because the cut register ``quality_ok`` captures through the new gates.

The hand-off views of ``eco1`` are made as those of the other revisions, by ``make views VARIANT=eco1`` into ``build/eco1/views/``. Only these mask layers differ from ``final``'s GDS, counted by ``make eco-mask-layers VARIANT=eco1`` from the two GDS files (run record r19). A via is one instance of the router's via cell, which draws its cut and the metal around it.

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Layer
     - Shapes removed
     - Shapes added
     - Vias removed
     - Vias added
   * - 8/0
     - Metal1
     - 63
     - 21
     - 0
     - 0
   * - 10/0
     - Metal2
     - 153
     - 244
     - 0
     - 0
   * - 19/0
     - Via1
     - 0
     - 0
     - 45
     - 77
   * - 29/0
     - Via2
     - 0
     - 0
     - 108
     - 161
   * - 30/0
     - Metal3
     - 144
     - 244
     - 0
     - 0
   * - 49/0
     - Via3
     - 0
     - 0
     - 36
     - 67
   * - 50/0
     - Metal4
     - 37
     - 69
     - 0
     - 0
   * - 66/0
     - Via4
     - 0
     - 0
     - 18
     - 12
   * - 67/0
     - Metal5
     - 12
     - 12
     - 0
     - 0

No other layer, and no cell or SRAM instance, differs.

Checks left out
===============

Sign-off checks DRC, LVS, antennas, timing at three corners, power and static IR drop of each layout. These parts were left out, and your own checks of the chip must cover them:

- The kit's extra DRC rules. Sign-off may leave them out for a block of over 10,000 cells, as it does at a release, and the sign-off configuration does so (``extra_rules = false``).
- Density. The block has no metal fill, which is left to the chip's fill over the whole die.
- The SRAMs' insides. DRC and LVS take the nine SRAMs as black boxes, and check only their pins, and the spacing and shorts of the block's metal to theirs.

The strict antenna check is the project's own, not sign-off's (``make antenna-strict``). It holds every net of the final GDS to the kit's limits for a gate without a diode, and counts a layer's metal only while no diode is joined to the gate through it or the layers below (Ananas-TRG verification).

Views
=====

``make views VARIANT=base`` (or ``VARIANT=final``) writes the views of the final layout to ``build/VARIANT/views``. They are built, never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``ananas_trg.gds``
     - the layout, with the cells' and SRAMs' own layouts merged in
     - the chip's GDS merge
   * - ``ananas_trg.lef``
     - the abstract: outline, pins, supply straps, and every layer in use blocked over the die
     - place and route
   * - ``ananas_trg.v``
     - the flat netlist of the final layout
     - static timing, simulation
   * - ``ananas_trg.CORNER.spef``
     - the parasitics of every net at the slow, typ and fast corners
     - static timing with the netlist
   * - ``ananas_trg.MODE.sdc``
     - the constraints of the ``func`` and ``shift`` modes, with the port budgets written out
     - static timing with the netlist
   * - ``ananas_trg_CORNER.lib``
     - the block as one cell, with its port arcs in functional mode
     - place and route, and static timing of the chip

The corners are the ones that sign-off times. The Liberty of the standard cells and the SRAMs is the PDK's own, which synthesis, the flow and sign-off read too (the ``liberty`` entry of the sign-off configuration). The parasitics are extracted once with the kit's nominal rules, and their capacitance is scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times nominal

Each SDC stands alone. The port budgets count from the clock at one register, which is named with ``-reference_pin``. That register is the one nearest the mean clock arrival at all three corners, so one SDC serves every corner, where sign-off picks a register at each corner. Read the SDC after the SPEF, because the budgets follow the clock tree's timing.

Each timing model is written in a session of its own corner, from the functional constraints without ``set_driving_cell``, so your own driver counts once. Time the models with the same 5% derates as the block's constraints. Their setup and hold checks already hold the derates, because the constraints derate cell and net delays and no check, and their output arcs take your derates like any cell's. ``scan_en`` and ``test_mode`` are held at 0, so they have no arcs, and scan shift has no model. The resets ``rst_n`` and ``apb_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency``, which a check arc can't hold. Their arcs are written against an ideal clock, so the same bound at the chip gives the block's own slack, and a check against the propagated clock is pessimistic by the block's clock latency (about 1.7 ns at slow).

Checking the views
------------------

``make check-views`` checks the views against a sign-off run of the same layout. It reads the run's ``report.json`` from ``SIGNOFF_REPORT`` (by default the folder of ``make signoff``, ``build/signoff/ananas_trg-VARIANT``) and fails if the report is missing or was made from another DEF or other constraints. ``make signoff`` runs it after sign-off. A sign-off run of the timing alone is enough:

.. code-block:: sh

   signoff run signoff/ananas_trg.toml -D variant=base -D build=build/base --only timing -j 4 --out build/signoff_timing
   make check-views SIGNOFF_REPORT=build/signoff_timing/report.json

Each item prints a PASS or FAIL line, and the last line counts them. ``CHECK_VIEWS_ONLY`` runs some groups only.

.. list-table::
   :header-rows: 1

   * - Group
     - Passes when
   * - ``files``
     - every view exists, is not empty, and is newer than the final layout
   * - ``report``
     - sign-off timed the same DEF and constraints
   * - ``sdc``
     - each SDC sources nothing and names no library or helper, and sets the same port delays, clocks and exceptions as sign-off's copies of the constraints
   * - ``read``
     - place and route reads the LEF and the three models with no warning, pins and outline match the netlist and the die, and the block links as a macro in a top of its own
   * - ``timing``
     - static timing of the netlist with each corner's SPEF and each mode's SDC gives sign-off's worst setup and hold slack within 10 ps, and the timer gives no warning
   * - ``liberty``
     - at each corner, every port's setup and hold slack through the model is within 10 ps of flat timing of the netlist with the SPEF, under the functional port budgets counted from the clock edge and with ``sg13g2_buf_4`` driving every input

``make check-views-selftest`` changes one view in a copy and checks that the check fails on the item that the change concerns. The cases are a slow SPEF with 25% more capacitance, an SDC without a clock uncertainty, an SDC that sources sign-off's helper, a fast model that is the slow one, a fast model with a broken table, no LEF, and a report of another layout or none.

Results
-------

These figures come from ``make check-views`` in run r20, a clean ``make signoff`` of commit 9ce7abe, on the views of each revision's final layout and sign-off's timing of it. Every item passes in ``base``, and ``final`` and ``eco1`` fail one item of the liberty group, which stands in ``signoff/pending``. Static timing of the views gives sign-off's worst slack within 2.7 ps in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Setup slack, views (ns)
     - Setup slack, sign-off (ns)
     - Hold slack, views (ns)
     - Hold slack, sign-off (ns)
   * - ``base``
     - func
     - slow
     - 0.3018
     - 0.3018
     - 0.1828
     - 0.1828
   * - ``base``
     - func
     - typ
     - 2.4461
     - 2.4436
     - 0.1107
     - 0.1107
   * - ``base``
     - func
     - fast
     - 2.9880
     - 2.9879
     - 0.0355
     - 0.0355
   * - ``base``
     - shift
     - slow
     - 4.0101
     - 4.0118
     - 0.1829
     - 0.1829
   * - ``base``
     - shift
     - typ
     - 5.9700
     - 5.9675
     - 0.1106
     - 0.1106
   * - ``base``
     - shift
     - fast
     - 7.1226
     - 7.1225
     - 0.0355
     - 0.0355
   * - ``final``
     - func
     - slow
     - 0.1744
     - 0.1744
     - 0.1622
     - 0.1602
   * - ``final``
     - func
     - typ
     - 2.7536
     - 2.7525
     - 0.0719
     - 0.0722
   * - ``final``
     - func
     - fast
     - 3.1297
     - 3.1278
     - 0.0153
     - 0.0165
   * - ``final``
     - shift
     - slow
     - 3.8839
     - 3.8834
     - 0.1622
     - 0.1602
   * - ``final``
     - shift
     - typ
     - 5.9121
     - 5.9110
     - 0.0719
     - 0.0722
   * - ``final``
     - shift
     - fast
     - 7.1071
     - 7.1052
     - 0.0153
     - 0.0165
   * - ``eco1``
     - func
     - slow
     - 0.1749
     - 0.1749
     - 0.1612
     - 0.1602
   * - ``eco1``
     - func
     - typ
     - 2.7516
     - 2.7512
     - 0.0716
     - 0.0711
   * - ``eco1``
     - func
     - fast
     - 3.1288
     - 3.1261
     - 0.0145
     - 0.0150
   * - ``eco1``
     - shift
     - slow
     - 3.8818
     - 3.8831
     - 0.1612
     - 0.1602
   * - ``eco1``
     - shift
     - typ
     - 5.9105
     - 5.9101
     - 0.0716
     - 0.0711
   * - ``eco1``
     - shift
     - fast
     - 7.1062
     - 7.1035
     - 0.0145
     - 0.0150

The liberty group compares 1,668 port slacks at each corner, the setup and hold of every port but the clocks. Six are untimed in the model and in flat timing alike: the hold of ``rst_n`` and ``apb_rst_n``, and both checks of ``apb_paddr[1:0]``, which reach no logic. The largest differences, model against flat timing, are:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Setup
     - Hold
   * - ``base``
     - slow
     - +7.2 ps, ``apb_rst_n``
     - -4.3 ps, ``apb_paddr[2]``
   * - ``base``
     - typ
     - -4.5 ps, ``apb_prdata[14]``
     - -3.5 ps, ``apb_penable``
   * - ``base``
     - fast
     - -3.1 ps, ``apb_prdata[26]``
     - -2.5 ps, ``apb_penable``
   * - ``final``
     - slow
     - -10.1 ps, ``apb_paddr[3]``
     - -6.1 ps, ``strip_bcid[95]``
   * - ``final``
     - typ
     - -8.2 ps, ``apb_paddr[3]``
     - -4.8 ps, ``strip_bcid[71]``
   * - ``final``
     - fast
     - -5.2 ps, ``apb_paddr[3]``
     - -3.8 ps, ``strip_bcid[9]``
   * - ``eco1``
     - slow
     - -10.1 ps, ``apb_paddr[3]``
     - -6.1 ps, ``strip_bcid[95]``
   * - ``eco1``
     - typ
     - -8.2 ps, ``apb_paddr[3]``
     - -4.8 ps, ``strip_bcid[71]``
   * - ``eco1``
     - fast
     - -5.2 ps, ``apb_paddr[3]``
     - -3.8 ps, ``strip_bcid[9]``

A negative figure means that the model gives less slack than flat timing. ``apb_paddr[3]`` ends at the clock gate of ``apb_prdata``, whose clock pin hangs on the ``apb_clk`` port, and its setup through the slow model of ``final`` and ``eco1`` is 10.1 ps pessimistic, beyond the check's 10 ps (the design review, DR-32). Every other port of every revision is within 7.9 ps at each corner, and the largest error on the optimistic side is ``apb_rst_n``'s setup at slow, +7.9 ps in ``final`` and ``eco1``. The port slacks are in ``build/VARIANT/check_views/flat_CORNER.txt`` and ``model_CORNER.txt``, from which the table above was taken. The check's misses are listed in ``build/VARIANT/check_views/liberty_CORNER_misses.txt``.
