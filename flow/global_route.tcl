source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_cts

# Scan enable stays free, as in the tree stage, so shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
foreach clock {scan_clk ring_clk tap_tck} {
    if {[llength [get_clocks -quiet $clock]]} {
        set_false_path -from [get_ports scan_en] -to [get_clocks $clock]
    }
}

# ROUTING RESOURCES
# Crowding Metal2 slows detailed routing most, so the lower layers give up the larger share of their tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[file exists flow/$level/lane_obstructions.tcl]} {
    source flow/$level/lane_obstructions.tcl
}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# PIN BUFFERS AHEAD OF ROUTING
# At the top the ECO's buffers moved cells and every wire was routed again, which costs as long as the
# first route, so the far clock pins and the SRAM inputs get their buffers here instead.
if {[info exists route_pin_buffers] && $route_pin_buffers} {
    source flow/pin_buffers.tcl
    global_route -start_incremental
    buffer_far_clock_pins route $eco_clock_buffer $eco_clock_reach
    limit_clock_fanout route $clock_fanout_limit
    buffer_sram_inputs route $eco_sram_buffer
    buffer_sram_outputs route $eco_sram_buffer $eco_sram_output_reach
    buffer_bare_inputs route $eco_port_buffer
    protect_lane_edges route $lane_master
    global_connect
    detailed_placement -max_displacement $legal_displacement
    global_route -end_incremental
}

# REPAIR ON ROUTED WIRES
# Hold margin taken after the tree shrinks once wires follow their routes, so both checks are repaired
# again. Legalizing and rerouting the repaired nets cost up to 0.07 ns on a few SRAM inputs and
# dematcher paths, so a second, much smaller round follows on the new routes.
# Sign-off read the lane input bus at the top 30% over its capacitance limit where the estimate here was
# within it (run 7), so the top repairs with a margin.
estimate_parasitics -global_routing
if {[info exists route_design_margin]} {
    repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
} else {
    repair_design
}
set legalize_repairs [expr {[info exists route_legalize_repairs] && $route_legalize_repairs}]
if {$legalize_repairs} {
    global_route -start_incremental
    detailed_placement -max_displacement $legal_displacement
    global_route -end_incremental
}
# Run 8's top met setup here by 0.06 ns and missed it by 0.65 ns on its wires as extracted, before the
# slow corner's added capacitance, so the top repairs with a margin of its own.
set route_setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
foreach round {first second} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $route_setup_margin
    if {$legalize_repairs} {
        global_route -start_incremental
        detailed_placement -max_displacement $legal_displacement
        global_route -end_incremental
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    global_route -start_incremental
    detailed_placement -max_displacement $legal_displacement
    global_route -end_incremental -congestion_report_file $build/reports/congestion_$round.rpt
}

# ANTENNAS
# Diodes go in while the global routes are in memory. The margin leaves room for the detailed
# router's detours, since each later round costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# ROUTED TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $build/9_global_route.odb
