=====================================
Run 01: first synthesis, unit sizing
=====================================

The first synthesis of the full RTL (commit fbb7626, ``base``) was run at the slow corner with every register kept, once with eight centroid units and once with four, to set ``CENTROID_UNITS``. The netlists are flat, and cells are counted by unit from the hierarchical netlist that synthesis writes beside them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 8 units
     - Cells, 4 units
     - Plan
   * - ``charge_buffer`` (8) and ``sram_tp_512x32`` (8)
     - 24,712
     - 24,664
     - 10,500
   * - ``track_fit``
     - 6,925
     - 6,917
     - 6,500
   * - ``centroid``
     - 5,777
     - 3,951
     - 9,600
   * - ``pad_frame`` (8)
     - 3,399
     - 3,414
     - 3,000
   * - ``quad_majority`` (2), ``bcid_vote``, ``tower_select``
     - 4,876
     - 4,845
     - 3,000
   * - ``cfg_regs``, ``tmr_reg``, ``apb_slave``
     - 1,720
     - 1,714
     - 3,500
   * - ``ip_window``, ``cand_out``, ``fetch_ctrl``, ``band_map`` and wrapper
     - 1,766
     - 1,763
     - 2,200
   * - clock gates, synchronizers and top-level cells
     - 771
     - 793
     -
   * - total
     - 49,940
     - 48,061
     - 31,300 before implementation cells

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 units
     - 4 units
   * - Registers
     - 11,234
     - 11,074
   * - Area, cells and macros (um2)
     - 2,213,476
     - 2,190,685
   * - Worst slack by the synthesis layout estimate (ns)
     - not recorded
     - -0.44
   * - Worst slack by report_checks with wire-load figures (ns)
     - -1.60
     - -1.53

Four units come nearest the planned 31,500 cells, so ``CENTROID_UNITS`` is 4. The design is still far from the planned size at 4, because the written bits of the charge buffers cost about 2,400 cells a layer (512 flip-flops, a set and clear gate for each, and the 512-to-1 lookup) against the 800 a layer that the plan allowed. The specification's planned size is corrected to the measured one. The area is nearly the plan's, since most of the extra cells are small. Standard cells take about 0.89 mm2 against the planned 0.85 mm2.

The worst path is the peak search of a shared centroid unit: the layer select, the 72-bit input multiplexer and a chained twelve-way comparison, about 9.3 ns in the pessimistic report. The same stage is worst with eight unshared units. The peak search is restructured as parallel pairwise comparisons before the first placement.

Not run here: placement, scan insertion and timing with a clock tree.
