# MACROS
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set tfcs_master RM_IHPSG13_1P_256x64_c2_bm_bist
set parameter_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lane_master drm_lane
set lane_views $::env(LANE_VIEWS)
set block_views [list [dict create slow $lane_views/drm_lane_slow.lib typical $lane_views/drm_lane_typical.lib fast $lane_views/drm_lane_fast.lib]]

# FLOORPLAN
# The spine height comes from scripts/derive_floorplan.py: scanned synthesis area times 1.2 at 54% of
# the die less the lanes and macros, with the lane's shape chosen to make the die 2:1.
set spine_height 283.50
set west_column 60.48
set lane_channel 29.76
set macro_keepout 15.0
set lane_keepout 1.92

# ANCHORED CELLS
# The core clock enters at the southwest corner, and the controller that gates it stays there, at the
# root of the trunk.
set anchored_cells {u_clock_controller.* 10.0 10.0}
set controller_corner 60.48

# POWER GRID
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set top_strap_width 3.0
set top_strap_spacing 3.0
set wide_strap_width 10.0
set wide_strap_spacing 5.0
set wide_strap_pitch 100.0
set supply_tap_count 5
set supply_tap_width 20.0

# PLACEMENT
set place_density 0.62
# The symbol input looks up a frame's lane in LANE_MAP and decides its pop and credit on the same
# cycle. The timing-driven pass placed the 192 LANE_MAP flops beside the register block, 1.8 mm east
# of the symbol input, and that path read -0.85 ns after the clock tree (run 23). They are held at the
# west end of the spine, between the symbol input and the TFCS memory, while the pass runs.
set held_cells {u_regs.lane_map* 650.0 990.0}
# The lanes' scan ports run from the middle of the spine to the south-west corner, about 3.1 mm. The chain
# keeps to the spine below the TFCS memory's keep-out and to the middle of the west column.
set port_chain_buffer sg13g2_buf_16
set port_chain_first 50.0
set port_chain_spacing 800.0
set port_chain_min_length 1000.0
set port_chain_track_x 30.0
set port_chain_track_y 960.0

# LEGALIZATION
# Timing repair in global placement buffers long wires across the lanes, where
# the nearest free row can be far away; the whole die is within reach.
set legal_displacement {4300 2200}
set signal_layers Metal2-TopMetal1
set target_utilization 54.0

# SCAN
set scan_chains 4
set scan_unscanned {u_tap.* u_clock_controller.*}

# CLOCK TREE
# The trunk climbs the west column and runs along the spine to the four lane pins. The tree builder
# counts the lanes' own insertion, from their timing views, in the balance.
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_macro_diameter 100
set clock_layers Metal4-Metal5
set clock_buffer_distance 200
# The tree builder made every buffer of run 17's tree a sg13g2_buf_16, 1,448 of them and 65,700 um2 of the
# top's 694,000. A leaf drives at most eight registers within 60 um, so leaves take sg13g2_buf_4 and the
# levels above sg13g2_buf_8. The tree's non-default rules are left off, because with them global route
# stopped on a gated branch's root net in its incremental repair (GRT-0183).
set clock_tree_options {-sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8 -apply_ndr none}
set clock_trunk_buffer sg13g2_buf_16
# Stops 350 um apart made 12 trunk stages and 1.9 ns from the mux to the spine's middle, two of them on
# legs of about 30 um where the path turns and where it ends (run 8). Six stops spread evenly over the
# path brought the top's registers from 4.63 to 4.15 ns at the tree's estimate.
set clock_trunk_stop_spacing 700.0
set clock_tap_spacing 350.0
# The lane branch leaves the trunk ahead of its last stop. Two stops ahead, as with the shorter legs,
# its net would reach back 1,900 um.
set clock_lane_tap 0
# The delay buffer that brings the lane pins to lead the top's registers by the lane's insertion.
set lane_delay_buffer sg13g2_buf_4
set lane_balance_step 0.1
# The delay cell that brings the ring station's registers to the core's arrival for shift.
set ring_delay_cell sg13g2_dlygate4sd3_1
set ring_balance_step 0.6
# The spread that the trim after routing leaves, from 0.7 ns less a delay buffer's step for the ECO's own
# repair and the difference between late and mean arrivals.
set clock_trim_window 0.55

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.05
set hold_buffer_percent 10

# GLOBAL ROUTE
set route_pin_buffers 1
# Long-wire buffers of the repair can land over a lane. The hold repair legalizes what it finds with the
# stock reach of 500 sites and stopped on ten such buffers (DPL-0036, run 24), so the route stage
# legalizes with the die-wide reach after the design repair and after each setup repair.
set route_legalize_repairs 1
set route_design_margin 30
set route_setup_margin 0.4
# The lane's shares left the spine's middle and the south-edge ports of the west column short of tracks
# (6,486 overflows after the first pass, run 5). With the wider column, 68 horizontal overflows on Metal3
# and Metal5 were left at the west end of the parameter memory after five passes, where its pins draw the
# spine's nets in under the memory, and the router asked for no reduction on Metal5 (run 6).
# With the LANE_MAP flops held at the spine's west end, 105 horizontal overflows on Metal3 and Metal5 were
# left after 50 passes, in two columns a few gcells wide at the TFCI store and at the west end of the
# parameter memory, so Metal3 gives up 10% of its tracks instead of 20%. The hold repair's incremental
# route then stopped on GRT-0232, asking for Metal4's 5% back, so Metal4 and TopMetal1 keep every track
# (run 24).
set routing_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# DETAILED ROUTE
# Past the eighth pass the router's stubborn-tile passes run on one thread for up to half an hour each,
# and 28 more passes took the last 12 violations only to 6 (run 6). The route stops there, and the ECO
# stage routes the nets of the violations that are left again.
set route_end_iteration 8
set antenna_route_end_iteration 3
set route_repairs_in_eco 1

# ECO
set eco_slew_margin 20
set eco_setup_margin 0.2
# At 150 um the top's spine put 688 clock pins on buffers of their own ahead of routing; sign-off had read
# too much slew only on TAP pins, 400 um and more from their drivers (run 7).
set eco_clock_reach 250.0
set eco_clock_buffer sg13g2_buf_8
set eco_sram_buffer sg13g2_buf_4
set eco_sram_output_reach 150.0
set eco_port_buffer sg13g2_buf_16
set eco_weak_buffer sg13g2_buf_8
set eco_weak_slew 0.4
set eco_weak_slack 0.3
# The first round reads the route stage's wires, which still carry the detailed route's 928 violations
# at the spine's west end. Its weak-driver step put 635 buffers there and left 103 gcells over capacity
# in the round's global route, against 33 without the step (run 26), so that step waits for the second
# round's wires.
set eco_weak_skip {11_eco}
# Repair puts long-wire buffers on the straight line over a lane, up to 900 um from the nearest row, and
# four of run 24's 54 cells that the first round could not place were such buffers. Legalization takes
# each cell to the nearest free site, so the die-wide reach moves a cell far only where it must.
set eco_displacement $legal_displacement
# The round routes every net globally again, around the kept wires' guides. Run 25's first round left 105
# gcells over capacity by one or two tracks, 43 of them over a lane beside the spine, where the route stage
# had none. The detailed router takes such guides as a hint, and the round's own routing violations are
# routed again by the next round, so the global route may end congested.
set eco_allow_congestion 1
set eco_guide_reach 100.0
set eco_guide_margin 7.2
