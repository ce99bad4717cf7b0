# MACROS
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set frame_buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set tti_buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set block_views {}

# FLOORPLAN
# Core size comes from scripts/derive_floorplan.py: scanned synthesis area times 1.2 at 52% of the core less the macros.
set core_width 2076.48
set core_height 907.20
set core_margin_x 5.28
set core_margin_y 7.56
set macro_keepout 15.0
set macro_gap 10.0
set pin_spacing 1.44

# POWER GRID
# The TopMetal1 pairs of the lane fill one half of each pitch, and the top's own pairs run in the other half.
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set top_strap_width 3.0
set top_strap_spacing 3.0
set top_strap_pitch 30.24

# PLACEMENT
set anchored_cells {}
set held_cells {}
set place_density 0.62

# LEGALIZATION
# Reach in um, the stock 500 sites and 100 rows.
set legal_displacement {240 378}
set signal_layers Metal2-Metal5
set target_utilization 52.0

# SCAN
set scan_chains 4
set scan_unscanned {}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_macro_diameter 100
set clock_layers Metal4-Metal5
set clock_buffer_distance 200
set clock_tree_options {}

# TIMING REPAIR
# Legalizing and rerouting after repair at global route took back up to 0.07 ns of setup,
# so repair aims above zero.
set setup_margin 0.05
set hold_margin 0.05
set hold_buffer_percent 10

# GLOBAL ROUTE
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ECO
set eco_slew_margin 20
set eco_clock_reach 150.0
set eco_clock_buffer sg13g2_buf_8
set eco_sram_buffer sg13g2_buf_4
set eco_input_diodes 1
# Run 22's placer put the flop of a frame-buffer output 265 um from its pin, and sign-off read 71.51 fF on
# that output (64 allowed), so the lane buffers far SRAM outputs as the top does.
set eco_sram_output_reach 150.0
# Run 22's lane ECO met setup by 0.17 ns on the wires it repaired on, and missed by 0.221 ns on one TTI
# reader path once every wire was routed again, so an incremental round follows, as at the top.
set eco_weak_buffer sg13g2_buf_8
set eco_weak_slew 0.4
set eco_weak_slack 0.3
