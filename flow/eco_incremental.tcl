source flow/common.tcl
set ::clock_tree_built 1
read_db $build/11_eco.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build/reports

# EXTRACTED PARASITICS
# The extraction comes from a session of its own (flow/extract.tcl).
read_extracted_parasitics $build/reports/11_eco.spef $build/reports/eco_timing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The nets that a repair creates have no parasitics in this session, so the repair cannot see their
# wires. In run 11's first ECO, repair_design put a sg13g2_buf_1 on the lane input bus, whose net runs to
# all four lanes' pin fields, and sign-off read 677 fF on it (300 allowed) and 4.26 ns of slew. The
# weakest buffers are therefore left out of this repair. With only those left out, the repair took a
# delay cell as the smallest buffer, and one on a 235 fF fanout net set run 12's worst path (1.74 ns),
# so delay cells are left out too until the hold repair.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
remove_fillers
# Pin swaps keep a cell's master and place, so its connections count too.
proc cell_state {inst} {
    set connections [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }]
    return [list [[$inst getMaster] getName] [$inst getLocation] $connections]
}

proc placement_signature {} {
    set signature [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set signature [$inst getName] [cell_state $inst]
    }
    return $signature
}
set before [placement_signature]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement -max_displacement {200 100}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# NETS TO ROUTE AGAIN
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# The ECO's route ended with violations that its last passes of full length did not move (38 on 21
# nets in run 11). Those nets are routed again too.
set report [open $build/reports/eco_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco_timing: no net $name in the database"
        }
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
close $report

set cleared 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco_timing: [llength $changed] cells new, resized or moved, $cleared nets routed again"

# GUIDES
# The new global route serves the cleared nets alone. Every kept net gets back the guides that its
# wires were routed on, as in the ECO's own route.
set kept_guides [dict create]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set kept_guides [$net getName] $guides
}

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_timing_congestion.rpt

dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $guides {
        lassign $entry layer via_layer box congested to_term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
}
puts "eco_timing: guides of [dict size $kept_guides] kept nets restored"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco_timing_drc.rpt -or_seed 42 -verbose 1 -droute_end_iter $route_end_iteration

# ANTENNAS
# Run 12's routes of the cleared nets broke the antenna rule on 32 nets, so the rounds of the ECO follow.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $build/reports/eco_timing_drc.rpt -or_seed 42 -verbose 1 -droute_end_iter $route_end_iteration
}
check_antennas -report_file $build/reports/eco_timing_antennas.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco_timing: unrouted nets remain"
}
write_db $build/12_eco_timing.odb
