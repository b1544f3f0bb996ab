# Ananas-TRG flow settings

# Libraries
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_256x64_c2_bm_bist
set corners {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set sram_corner_suffix(slow) slow_1p08V_125C
set sram_corner_suffix(fast) fast_1p32V_m55C

# Routing
set signal_layers {Metal2 Metal5}
set allowed_signal_layers {Metal1 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
array set layer_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.05 Metal5 0.05}

# Floorplan outline, in sites and rows of the core
set core_sites 5786
set core_rows 459
set core_margin_x 10.08
set core_margin_y 11.34
set outline_ratio_min 1.5
set outline_ratio_max 1.7
set utilization_target(base) 50.0
set utilization_tolerance(base) 2.0
set utilization_max(final) 54.0

# Charge buffer array, from the core's south-west corner
set array_west 717.0
set channel_widths {110.0 110.0}
set back_gap 20.0
set column_gap 20.0

# Band map, flush with the east side of the array's west column
set band_map_south 485.0

# Keep-outs
set macro_halo 5.0
set macro_metal1_clearance 0.5
set capture_reach 30.0
set gap_blockage_density 30
set mouth_reach 150.0
set mouth_density 30

# Pins, from the core's south-west corner
set pin_region(pad) {left 40 480}
set pin_region(strip_north) {left 1394 1614}
set pin_region(strip_south) {left 814 1034}
set pin_region(cand) {right 900 1040}
set pin_region(apb) {bottom 1480 2120}
set pin_region(test) {bottom 1000 1260}
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set clock_pin_layer Metal4

# Power grid
set rail_width 0.44
set top_strap_width 3.2
set top_strap_pitch 75.6
set top_strap_offset 18.9
set macro_strap_width 3.0
set macro_strap(2p) {60.0 50.0 22.0}
set macro_strap(1p) {50.0 40.0 17.0}
set via_free_mouth {150.0 200.0}
set via_free_gap 40.0
set via_free_rise 60.0

# Placement
set place_density 0.60
set place_seed 1
set unit_regions {
    centroid_west {100.0 500.0 705.0 1400.0} {^u_centroid\W*[02]\W}
    centroid_east {2120.0 500.0 2770.0 1400.0} {^u_centroid\W*[13]\W}
}
set tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A leaf on sg13g2_buf_2 with eight scan enables 558 um apart took 0.52 ns, the largest step of final's
# scan-enable tree, so that cell takes only the lightest leaves
array set tree_load {sg13g2_buf_2 0.03 sg13g2_buf_4 0.11 sg13g2_buf_8 0.22 sg13g2_buf_16 0.5}
set tree_wire_capacitance 0.00019
set tree_star_share 0.6
set tree_zone_levels 2
set tree_fanout 8

# A group at the zoned levels spans at most this many microns. Split by count alone, a leaf of the scan
# enable reached four clock gates 845 um apart and took 0.8 ns of the tree's 3.01 ns in base.
set tree_leaf_span 300.0

# A tree's top buffer stands at its centre, and gets a driver of its own beside the root when it lies
# farther than this. It is kept inside the port buffer's reach, so that a tree on a port counts as buffered.
set tree_root_reach 80.0
set tree_rehome_reach 200.0

# A group above the zoned levels spans at most this many microns, 0 for no limit. Split by count alone, the
# core reset's level-3 buffer drove eight buffers over 1,000 by 1,200 um on 4.3 mm of wire, which took 0.70 ns
# in one routing of final and 1.19 ns in another, and twice the wire width made it 1.46 ns (run record r12).
# A limit of 600 um kept both trees within 2.9 ns in trial d of that record, but it changes the placement,
# and no layout with it has been signed off, so it is off in this release.
set tree_upper_span 0.0

# Size each leaf of the scan-enable and core reset trees again after loads move to it (1) or not (0). In a
# trial of run record r12, a leaf on sg13g2_buf_2 that took three moved clock gates drove 0.15 pF and put
# the scan enable's last gate 3.06 ns after its root. Off in this release for the reason above.
set tree_leaf_resize 0
set repair_cell_names {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$}
set tie_fanout 8
set tie_span 40.0
set scan_chains_core 7
set scan_chains_apb 1
set port_buffer sg13g2_buf_4
set port_buffer_inset 2.0
set port_buffer_reach 100.0

# Ports buffered at placement. Hold repair after the tree buffers most strip and pad inputs, and the tree
# stage then buffers whatever port it left bare. Buffering every port at placement overfilled the south
# channel's west mouth.
set port_buffer_buses {apb_* rst_n scan_out*}

# Clock tree
set clock_cluster_size 8
set clock_max_skew 0.3
set clock_leaf_wire 1000.0
set clock_leaf_reach 250.0
set clock_leaf_buffer sg13g2_buf_16
set channel_layers {north {0 1 2 3} south {4 5 6 7}}
set branch_buffer sg13g2_buf_8
set sram_clock_lead 0.3
set sram_clock_buffer sg13g2_buf_4
set sram_buffer_delay 0.1
set gate_lateness_limit 0.15

# A buffer that a clock gate drives alone moves beside the gate where it lies farther than this, 0 for never.
# Off in this release: in trial f of run record r12 it left final short of setup and hold after routing.
set gate_buffer_reach 0.0

# Balancing after the tree builder: a window around the median arrival at the slow corner, the margin that a
# branch keeps from its far end, passes at the tree stage (0 for none), the clock slew limit at the slow
# corner for a smaller buffer, the planned buffers that stay, and passes of balancing by size on the
# extracted wires in the ECO stage's first round (0 for none). Both are off in this release, because no
# trial of run record r12 met the skew target on a routed layout together with the other targets: the tree
# stage reached 0.26 to 0.34 ns, and the routed layouts spread over 0.30 to 0.57 ns.
set tree_masters_by_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_balance_width 0.26
set clock_balance_margin 0.03
set clock_balance_passes 0
set clock_balance_max_slew 0.20
set clock_balance_keep {^clk_lead_}
set clock_balance_eco 0

# Post-tree repair
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set hold_margin 0.02
set fanout_limit 8
set fanout_buffer sg13g2_buf_4

# Routing stage
# Global routing still overfills gcells at the south channel's west mouth and at the column gap's ends.
# Between runs that change only buffer sizes or placement seeds it moved from 35 to 660 tracks (run
# record r10), and detailed routing absorbed every such case that was routed. More than this stops the
# stage.
set overflow_limit 1000
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules IHP_rcx_patterns.rules

# Spare cells
set spare_pitch {310.0 200.0}
set spare_group_rows 3
set spare_tie sg13g2_tielo
set spare_mix {
    inv sg13g2_inv_2 2
    buf sg13g2_buf_2 1
    nand sg13g2_nand2_1 2
    nor sg13g2_nor2_1 2
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    xor sg13g2_xor2_1 2
    mux sg13g2_mux2_1 1
    flop sg13g2_sdfrbp_1 2
}
