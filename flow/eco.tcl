source flow/common.tcl
set ::clock_tree_built 1
read_db $build/10_route.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Sign-off reads the routed wires, so the repair here does too. The extraction reaches the timer only
# through a SPEF read for each corner; without it the repair fell back to wire-load models (run 4).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco.spef
read_extracted_parasitics $build/reports/eco.spef $build/reports/eco
report_worst_slack -max
report_worst_slack -min

# Clock pins with the most slew, for the record; sign-off holds them to 150 ps at the typical corner.
set clock_pins [lsort -real -decreasing -index 1 [lmap pin [sta::all_registers -clock_pins] {list [get_full_name $pin] [get_property $pin slew_max]}]]
foreach entry [lrange $clock_pins 0 4] {
    puts "eco: clock pin slew [lindex $entry 1] ns at [lindex $entry 0]"
}

# NETLIST CHANGES
remove_fillers
proc placement_signature {} {
    return [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]}]
}
set cells_before [llength [$block getInsts]]
set placement_before [placement_signature]

if {[file exists flow/$level/clock_trim.tcl]} {
    source flow/$level/clock_trim.tcl
}

source flow/pin_buffers.tcl
buffer_far_clock_pins eco $eco_clock_buffer $eco_clock_reach
limit_clock_fanout eco $clock_fanout_limit
buffer_sram_inputs eco $eco_sram_buffer
if {[info exists eco_sram_output_reach]} {
    buffer_sram_outputs eco $eco_sram_buffer $eco_sram_output_reach
}
global_connect

# REPAIR
# Routed wires gave a few SRAM inputs more slew than the estimates did. The margin leaves room for the
# corners that sign-off reads apart from this session.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
# The nets that the repair adds or splits have no wire in this session, so the top's setup repair aims
# above zero by a margin of its own.
repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists eco_input_diodes] && $eco_input_diodes} {
    protect_input_pins eco
}
detailed_placement -max_displacement $legal_displacement

# Every signal wire is routed again, from a new global route. Rerouting only the nets whose pins changed
# stopped the detailed router on kept wires that reach SRAM, lane and port pins off its grid (DRT-1010,
# lane run 4 and top run 8), and with those nets routed again as well it laid new routes over the kept
# wires of the top (553,096 violations after its first pass, run 8). An incremental global route of
# every net overflowed at the top (GRT-0232), so the global route is made again as in its own stage.
# A database that the repair left as it was keeps its wires.
set changed [expr {[placement_signature] ne $placement_before}]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, wires [expr {$changed ? "routed again" : "kept"}]"
if {$changed} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[file exists flow/$level/lane_obstructions.tcl]} {
        source flow/$level/lane_obstructions.tcl
    }
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_congestion.rpt -verbose
    repair_antennas -iterations 5 -ratio_margin 30

    set route_args [list -output_drc $build/reports/eco_drc.rpt -or_seed 42 -verbose 1]
    if {[info exists route_end_iteration]} {
        lappend route_args -droute_end_iter $route_end_iteration
    }
    detailed_route {*}$route_args
    if {[info exists antenna_route_end_iteration]} {
        set route_args [list -output_drc $build/reports/eco_drc.rpt -or_seed 42 -verbose 1 \
            -droute_end_iter $antenna_route_end_iteration]
    }
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
    }
    if {[info exists antenna_route_end_iteration] && [drt::detailed_route_num_drvs] > 0} {
        detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 42 -verbose 1 -droute_end_iter $route_end_iteration
    }
}
check_antennas -report_file $build/reports/eco_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
write_db $build/11_eco.odb
