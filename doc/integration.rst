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

``make views VARIANT=base`` (or ``final``, once its layout exists) writes the views of the final layout to ``build/VARIANT/views``. They are built, never committed.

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

The corners are the ones that sign-off times. The standard cells' Liberty comes from the platform, as in sign-off, and the SRAMs' from the PDK. The parasitics are extracted once with the kit's nominal rules, and their capacitance is scaled as sign-off scales it.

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

Results on base
---------------

These figures come from ``make check-views`` at commit ``da716bf``, on the views of the base layout and a sign-off timing run of that layout. The whole check took 66 s with 4 threads, and the self-test 105 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack, views (ns)
     - Setup slack, sign-off (ns)
     - Hold slack, views (ns)
     - Hold slack, sign-off (ns)
   * - func
     - slow
     - 0.9245
     - 0.9245
     - 0.1953
     - 0.1953
   * - func
     - typ
     - 2.5866
     - 2.5851
     - 0.1561
     - 0.1561
   * - func
     - fast
     - 3.0577
     - 3.0592
     - 0.0976
     - 0.0976
   * - shift
     - slow
     - 1.7237
     - 1.7222
     - 0.2937
     - 0.2937
   * - shift
     - typ
     - 4.8672
     - 4.8658
     - 0.1842
     - 0.1842
   * - shift
     - fast
     - 6.6459
     - 6.6474
     - 0.0976
     - 0.0976

The files, report, sdc, read and timing groups pass. The liberty group fails at every corner. Of 1,668 port checks, these differ from flat timing by more than 10 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks over 10 ps
     - Ports
     - Setup, model against flat
     - Hold, model against flat
   * - slow
     - 188
     - 102
     - down to -110.5 ps
     - up to +93.9 ps
   * - typ
     - 148
     - 81
     - down to -80.2 ps
     - up to +60.4 ps
   * - fast
     - 129
     - 71
     - down to -49.6 ps
     - up to +38.3 ps

Nearly all of them are ``strip_charge``, ``strip_bcid`` and ``strip_group`` inputs whose nets run far into the block without a buffer, up to 0.32 pF, and a few ``scan_in`` bits. A Liberty pin holds such a net as one capacitance, so your driver sees the whole load at once, and the model's arcs then take a longer internal delay than flat timing does. The model is pessimistic for setup at these inputs and optimistic for hold, by the amounts above. With the driver left out of both, the same comparison is within 10 ps except for ``rst_n`` and ``apb_paddr[3]`` at slow (16.6 and 11.1 ps). The outputs agree within 4 ps. ``rst_n`` is 19 ps pessimistic at slow. The lists are in ``build/VARIANT/check_views/liberty_CORNER_misses.txt``.

Until those inputs have a buffer at their pins, time the paths into them with the netlist, SPEF and SDC, and don't rely on the model's hold slack there.
