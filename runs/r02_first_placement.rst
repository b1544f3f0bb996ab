================================
Run 02: first placement, base
================================

The first placement of the full RTL (flow at commit a4fe648, RTL of commit 33a4358, ``base``) ran from synthesis through the floorplan, power grid, global placement with scan stitching, and detailed placement with repair. It fixed the outline that the specification now gives (core 2,777.28 x 1,735.02 um), because the standard cells took 1.11 mm2 after scan flops, ties, the scan-enable tree and repair, against the plan's 0.85 mm2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Setup WNS, slow (ns)
     - -5.008
     - +0.833
   * - Setup TNS, slow (ns)
     - -199.9
     - 0.0
   * - Hold WNS, slow / fast (ns)
     - -0.698 / -0.290
     - -0.704 / -0.293
   * - Hold TNS (ns)
     - -196.3
     - -198.8
   * - Cells
     -
     - 55,404
   * - Utilization
     -
     - 50.8%
   * - Gcell edges over derated capacity
     -
     - 935 (3,308 tracks), none over physical capacity

Timing is with ideal clocks, OCV derates and uncertainty, at the slow corner with the nominal RC. Before repair, the worst paths ran from the band map's capture register through the parity check and the fetch-address logic to the pin and bypass registers of the farthest buffer (layer 6), on long undersized wires. Placement repair sized and buffered them, and the worst setup path after detailed placement is the SRAM read into its capture register, with 0.83 ns to spare. The recovery paths of the synchronized core reset reach every register through a buffer chain of about 5.6 ns and meet with 2.07 ns to spare::

    u_core_reset.sync$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)            0.309
    ...                                                          5.652 ^ u_out.g_copy[2].fields[24]$_DFF_PP0_/RESET_B
    library recovery time                                       -0.340
    slack (MET)                                                  2.074

Hold misses at both corners on the SRAM data and address inputs and their pin registers, as design review finding DR-6 predicts. Nothing repairs hold before the clock tree stage, where the delay cells are placed.

The congestion estimate puts the hot spots in the channels (horizontal) and in the 20 um gap between the macro columns (vertical), which carries about 65 vertical wires. The layout picture (``r02_place_base.png``, drawn from the placed DEF by ``scripts/layout_picture.tcl``) shows the array against the north edge, the band map below the west column and the logic spread around them.

Not run here: clock tree, routing, extraction and sign-off timing. The RC was the platform's nominal value at both corners.
