source flow/common.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $build/$from.odb

# MODE
# The rounds repair in the functional mode. Run 18's sign-off found one hold miss in shift alone, at an
# input port whose reference register is the mean arrival of scan_clk, so a later round repairs in shift.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set test_values [dict get {func {0 0} shift {1 1}} $mode]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build/reports

# ANTENNA MARGIN
# check_antennas leaves a cell's own Metal1 pin out of a gate's cumulative area, which the kit's antenna
# deck counts. Run 19's one marker in the deck's strict reading was a top buffer at 200.29 there and
# 199.60 here, so the rounds repair and report against 95% of each cumulative limit (six nets of run
# 19's final top). The kit's limits go back before the database is written.
set antenna_limits {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {[$rule getCAR] > 0} {
        lappend antenna_limits $rule [$rule getCAR]
        $rule setCAR [expr {0.95 * [$rule getCAR]}]
    }
}

# EXTRACTED PARASITICS
# The extraction comes from a session of its own (flow/extract.tcl). A session that extracts leaves
# the wires in an order that the detailed router cannot read (DRT-1010, run 11).
read_extracted_parasitics $build/reports/$from.spef $build/reports/$to

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival, which the constraints pick as
# they are read, so they follow the parasitics. With the constraints read first, run 18's rounds picked a register
# in shift 0.07 ns later than sign-off's, and saw +0.068 ns of hold at dec_ready where sign-off read -0.002.
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set clock_pins [lsort -real -decreasing -index 1 [lmap pin [sta::all_registers -clock_pins] {list [get_full_name $pin] [get_property $pin slew_max]}]]
foreach entry [lrange $clock_pins 0 4] {
    puts "$to: clock pin slew [lindex $entry 1] ns at [lindex $entry 0]"
}

# DIODE NAMES
# The antenna repair names its diodes ANTENNA_<n> counting up from the first free number, and a name in
# use leaves it without an instance. The port buffer on tfci_valid took one diode away in run 25's first
# round, and the repair then crashed in its diode placement (signal 11). The diodes of earlier stages
# therefore take the round's prefix first, after the parasitics under their old names are read and
# before the first detailed route. The router keeps its copy of the design from one call to the next,
# and renamed after it, run 26's lane round lost the access points of six diodes (DRT-1231).
set name_prefix [dict get {11_eco eco 12_eco_timing eco_timing 13_eco_nets eco_nets 14_eco_electrical eco_electrical \
    15_eco_shift eco_shift 16_eco_check eco_check} $to]
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
        $inst rename "${name_prefix}_diode_$number"
    }
}

# SUPPLY PINS OF HELD CELLS
# global_connect passes over do-not-touch cells (ODB-0383). Run 26's release held the lane port chains'
# buffers before their supply pins were joined, and its first round left them open, so every round joins
# them first.
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
puts "$to: supply pins of [llength $held_insts] do-not-touch cells joined"

# CELL STATE
# Pin swaps keep a cell's master and place, so its connections count too.
remove_fillers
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

# CLOCK AND PIN BUFFERS
# Each round names its new cells apart, by the prefix above.
# The trim reads the core clock, which reaches the top's registers in the functional mode alone.
if {$mode eq "func"} {
    if {[file exists flow/$level/clock_trim.tcl]} {
        source flow/$level/clock_trim.tcl
    }
    source flow/pin_buffers.tcl
    # Each round of run 15 buffered the same 32 far clock pins, and the fanout limit handed them back to
    # leaf buffers just as far away, so no round could keep its database. On the extracted wires only a
    # pin whose slow-corner slew nears sign-off's 0.15 ns (typical corner) gets a buffer.
    set eco_clock_slew 0.12
    buffer_far_clock_pins $name_prefix $eco_clock_buffer $eco_clock_reach $eco_clock_slew
    limit_clock_fanout $name_prefix $clock_fanout_limit
    buffer_sram_inputs $name_prefix $eco_sram_buffer
    buffer_sram_outputs $name_prefix $eco_sram_buffer $eco_sram_output_reach
    # The lane registers its inputs beside their pins and keeps a diode on each, so only the top buffers them.
    if {[info exists eco_port_buffer]} {
        buffer_bare_inputs $name_prefix $eco_port_buffer
    }
    if {![info exists eco_weak_skip] || $to ni $eco_weak_skip} {
        buffer_weak_drivers $name_prefix $eco_weak_buffer $eco_weak_slew $eco_weak_slack
    }
    global_connect
}

# CONVERGED ROUNDS
# A round that finds timing met with margin and no slew, capacitance or fanout over its limit, with the
# test controls free, and that added no clock or pin buffer, keeps the database as it is. A later round
# then costs only its extraction and this session; run 14's third round changed 74 cells and took 39
# minutes, most of it routing. Sign-off has read slack some tens of ps below the flow's, hence the margins.
set converged_setup 0.05
set converged_hold 0.03
set test_controls [get_ports {scan_mode scan_en}]
# The timer's own violation counts crash on fanout once case analysis has changed, so the report is counted.
unset_case_analysis $test_controls
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]

# Sign-off leaves antenna diodes out of a driver's fanout and the timer does not. In run 17 the antenna
# repair put up to 21 diodes on 12 nets, which kept every round from converging. A pin that cannot be
# found again counts as a violation.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set fanout_lines [regexp -all -line -inline {^\S+\s+\d+\s+\d+\s.*\(VIOLATED\)$} $fanout_report]
if {[llength $fanout_lines] != [regexp -all {\(VIOLATED\)} $fanout_report]} {
    error "$to: fanout report lines not read:\n$fanout_report"
}
foreach line $fanout_lines {
    regexp {^(\S+)\s+(\d+)\s+(\d+)} $line -> pin_name limit
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        puts "$to: fanout violation at $pin_name not found again"
        incr electrical
        continue
    }
    set net [get_nets -of_objects $pin]
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    if {$loads > $limit} {
        incr electrical
    }
    puts "$to: fanout at $pin_name is $loads without antenna diodes, limit $limit"
}
foreach name {scan_mode scan_en} value $test_values {
    set_case_analysis $value [get_ports $name]
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set buffered [expr {[placement_signature] ne $before}]
set previous_drc [dict get {10_route route_drc.rpt 11_eco 11_eco_drc.rpt 12_eco_timing 12_eco_timing_drc.rpt 13_eco_nets 13_eco_nets_drc.rpt \
    14_eco_electrical 14_eco_electrical_drc.rpt 15_eco_shift 15_eco_shift_drc.rpt} $from]
set report [open $build/reports/$previous_drc]
set previous_violations [regexp -all -line {^\s*srcs:} [read $report]]
close $report

# Run 17's first round left one net over the antenna rule after its three repairs. The check runs here
# with the margin above, which the report of the round before may not have had.
set antenna_nets [check_antennas]
set converged [expr {!$buffered && $previous_violations == 0 && $antenna_nets == 0 && $electrical == 0 && \
    $setup_slack >= $converged_setup && $hold_slack >= $converged_hold}]
puts [format "%s: setup %.3f ns, hold %.3f ns, %d electrical, %d routing and %d antenna violations, %s" $to $setup_slack \
    $hold_slack $electrical $previous_violations $antenna_nets \
    [expr {$converged ? "converged, database kept" : "repaired"}]]

if {!$converged} {
    # REPAIR
    # The nets that a repair creates have no parasitics in this session, so the repair cannot see their
    # wires. In run 11's ECO, repair_design put a sg13g2_buf_1 on the lane input bus, whose net runs to all
    # four lanes' pin fields, and sign-off read 677 fF on it (300 allowed) and 4.26 ns of slew. The weakest
    # buffers are therefore left out of this repair. With only those left out, the repair took a delay cell
    # as the smallest buffer, and one on a 235 fF fanout net set run 12's worst path (1.74 ns), so delay
    # cells are left out too until the hold repair.
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
    # The test controls are constant in every mode, so the repair skips their nets, but sign-off still
    # reads their slew: run 14's scan_mode net ran from its port buffer to all four lanes with 3.01 ns at
    # the far lane pins (2.51 allowed). They are left free for this repair alone.
    unset_case_analysis $test_controls
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    foreach name {scan_mode scan_en} value $test_values {
        set_case_analysis $value [get_ports $name]
    }
    repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
    unset_dont_use {sg13g2_dlygate*}
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

    # LEGALIZATION
    # Cells that the ECO left alone are locked, so that only new and resized cells move.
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
    detailed_placement -max_displacement [expr {[info exists eco_displacement] ? $eco_displacement : {200 100}}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # NETS TO ROUTE AGAIN
    # A new, resized or moved cell has every net routed again. A cell that kept its master and place
    # (a lane, an SRAM, or a cell whose pins were swapped) has only the nets on its changed pins routed
    # again, old and new. In run 16 one buffer on a lane pin sent all of that lane's nets back to the
    # router (1,118 nets in the first round), and one of them, 355 um long, found a tile full (GRT-0116).
    proc touch_net {net} {
        upvar touched touched
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
    set touched {}
    set pins_only 0
    foreach inst $changed {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location connections
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
                set old_nets [dict create {*}[concat {*}$connections]]
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
                    set was [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
                    if {$now eq $was} continue
                    touch_net $net
                    if {$was ne ""} {
                        touch_net [$block findNet $was]
                    }
                }
                incr pins_only
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            touch_net [$iterm getNet]
        }
    }
    puts "$to: $pins_only cells kept their master and place, with only their changed pins' nets routed again"

    # The route before this one stopped with violations that its last passes did not move (38 on 21 nets
    # after run 11's ECO), so the nets that they name are routed again too.
    set report [open $build/reports/$previous_drc]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "$to: no net $name in the database"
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
    puts "$to: [llength $changed] cells new, resized or moved, $cleared nets routed again"

    # GUIDES
    # The new global route serves the cleared nets alone. Every kept net gets back the guides that its
    # wires were routed on.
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

    if {[file exists flow/$level/lane_obstructions.tcl]} {
        source flow/$level/lane_obstructions.tcl
    }
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set global_args [list -congestion_iterations 50 -congestion_report_file $build/reports/${to}_congestion.rpt]
    set antenna_args [list -ratio_margin 10]
    if {[info exists eco_allow_congestion] && $eco_allow_congestion} {
        lappend global_args -allow_congestion
        lappend antenna_args -allow_congestion
    }
    global_route {*}$global_args

    # DETOURS
    # The congested global route can send a net far around its pins. In run 26's first top round it took
    # the trunk net clock_trunk_net_2 (two pins 640 um apart) along the die's south edge, which made every
    # top register 2.76 ns late, and two nets of the round's own buffers to the die's edges. Kept on its
    # old guides, each clock net named by a violation stayed in place, but the round's first detailed
    # route ended at 107 violations instead of 1. A cleared net whose guides reach further than
    # eco_guide_reach beyond its pins gets the box of its pins, a gcell wider, on every layer up to its
    # highest signal layer instead.
    if {[info exists eco_guide_reach]} {
        set reach [ord::microns_to_dbu $eco_guide_reach]
        set gcell [ord::microns_to_dbu $eco_guide_margin]
        set guide_layers {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            lappend guide_layers $layer
            if {[$layer getName] eq [lindex [split $signal_layers -] end]} break
        }
        set detoured 0
        set farthest 0
        dict for {name net} $touched {
            set guides [$net getGuides]
            if {[llength $guides] == 0} continue
            set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
            set pin_box [lindex $pins 0]
            lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] x0 y0 x1 y1
            foreach box $pins {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
            set beyond 0
            foreach guide $guides {
                set box [$guide getBox]
                set beyond [expr {max($beyond, $x0 - [$box xMin], $y0 - [$box yMin], [$box xMax] - $x1, [$box yMax] - $y1)}]
            }
            set farthest [expr {max($farthest, $beyond)}]
            if {$beyond <= $reach} continue
            $net clearGuides
            set box [odb::Rect]
            $box init [expr {$x0 - $gcell}] [expr {$y0 - $gcell}] [expr {$x1 + $gcell}] [expr {$y1 + $gcell}]
            foreach layer $guide_layers upper [concat [lrange $guide_layers 1 end] [lindex $guide_layers end]] {
                set guide [odb::dbGuide_create $net $layer $upper $box 0]
                $guide setIsConnectedToTerm [expr {$layer eq [lindex $guide_layers 0]}]
            }
            puts [format "%s: %s guided over its pins, its global route reached %.0f um beyond them" $to $name \
                [ord::dbu_to_microns $beyond]]
            incr detoured
        }
        puts [format "%s: %d nets guided over their pins, farthest global route %.0f um beyond its pins" $to $detoured \
            [ord::dbu_to_microns $farthest]]
    }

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
    puts "$to: guides of [dict size $kept_guides] kept nets restored"

    # DETAILED ROUTE
    set route_args [list -output_drc $build/reports/${to}_drc.rpt -or_seed 42 -verbose 1]
    if {[info exists route_end_iteration]} {
        lappend route_args -droute_end_iter $route_end_iteration
    }
    detailed_route {*}$route_args

    # ANTENNAS
    # Run 12's routes of the cleared nets broke the antenna rule on 32 nets, so repair rounds follow. The
    # repair routes its nets again globally, and where the round's global route may end congested, so may
    # the repair's, or the detailed router refuses the congested guides (DRT-0352, run 26's trial top).
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas {*}$antenna_args
        detailed_route {*}$route_args
    }
} else {
    close [open $build/reports/${to}_drc.rpt w]
}
check_antennas -report_file $build/reports/${to}_antennas.rpt
foreach {rule limit} $antenna_limits {
    $rule setCAR $limit
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "$to: unrouted nets remain"
}
write_db $build/$to.odb
