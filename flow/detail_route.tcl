source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
file mkdir $build/reports

# DETAILED ROUTE
# The seed is pinned so that a rerun gives the same wires.
set route_args [list -output_drc $build/reports/route_drc.rpt -or_seed 42 -verbose 1]
if {[info exists route_end_iteration]} {
    lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route {*}$route_args

# ANTENNAS
# At the top the ECO routes the nets of the last violations again and runs these rounds after its own
# route, so the stage stops after its main passes there. Run 14's first route spent over an hour on one
# thread in the third pass of an antenna round.
if {![info exists route_repairs_in_eco] || !$route_repairs_in_eco} {
    # Detours of the detailed router can break a rule that global routing met. Each round of
    # repair is followed by another detailed route, which reruns its first passes.
    # At the top a round's third pass once ran on one thread for over half an hour with 60 violations left
    # (run 8), so its rounds stop sooner where antenna_route_end_iteration is set.
    if {[info exists antenna_route_end_iteration]} {
        set route_args [list -output_drc $build/reports/route_drc.rpt -or_seed 42 -verbose 1 \
            -droute_end_iter $antenna_route_end_iteration]
    }
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
    }

    # The shorter rounds left 41 violations at the top (run 8), so a route of full length follows them.
    if {[info exists antenna_route_end_iteration] && [drt::detailed_route_num_drvs] > 0} {
        detailed_route -output_drc $build/reports/route_drc.rpt -or_seed 42 -verbose 1 -droute_end_iter $route_end_iteration
    }
}
check_antennas -report_file $build/reports/antennas.rpt

# FILL
# Fill cells alone, without decaps, which break the kit's Metal1 rules beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTED DESIGN
if {![design_is_routed]} {
    error "detail_route: unrouted nets remain"
}
write_db $build/10_route.odb
