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
foreach corner $corners {
    read_spef -corner $corner $build/reports/eco.spef
}

# Clock pins with the most slew, for the record; sign-off holds them to 150 ps at the typical corner.
set clock_pins [lsort -real -decreasing -index 1 [lmap pin [sta::all_registers -clock_pins] {list [get_full_name $pin] [get_property $pin slew_max]}]]
foreach entry [lrange $clock_pins 0 4] {
    puts "eco: clock pin slew [lindex $entry 1] ns at [lindex $entry 0]"
}

# INCREMENTAL ROUTING
remove_fillers
proc placement_signature {} {
    return [lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]}]
}
set cells_before [llength [$block getInsts]]
set placement_before [placement_signature]
global_route -start_incremental

# CLOCK PINS FAR FROM THEIR DRIVER
# The tree builder left a few registers on an upper tree net, hundreds of um from its driver, and sign-off
# read 177 ps of slew at their clock pins (150 allowed). Each such pin gets a clock buffer of its own
# beside it.
set far_pins 0
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set reach [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$reach <= $eco_clock_reach} continue
    set name "eco_clock_buffer_$far_pins"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    $iterm disconnect
    $iterm connect $local
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    puts "eco: [get_full_name $pin] [format %.0f $reach] um from [[$driver getInst] getName], now on $name"
    incr far_pins
}

# SRAM INPUTS
# Sign-off read up to 0.77 ns of slew on SRAM inputs that a weak gate drives (0.60 allowed) where this
# session read a fraction of it, so repair alone left them (run 4). A rule for weak drivers alone was not
# enough, since repair then split a long net and left a drive-1 buffer on one pin (1.37 ns, run 6). Every
# SRAM input that a gate drives therefore gets a buffer of its own beside the pin, and the short net
# behind it is kept out of the repair.
set sram_buffers 0
set sram_nets {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set macro_box [$inst getBBox]
    set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} continue
        set name "eco_sram_buffer_$sram_buffers"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_sram_buffer] $name]
        set pin_box [$iterm getBBox]
        set step [ord::microns_to_dbu 10.0]
        set y [expr {[$pin_box yMin] > $macro_middle ? [$pin_box yMax] + $step : [$pin_box yMin] - $step}]
        $buffer setLocation [$pin_box xMin] $y
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $local
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        lappend sram_nets ${name}_net
        incr sram_buffers
    }
}
if {[llength $sram_nets]} {
    set_dont_touch [get_nets $sram_nets]
}
puts "eco: $sram_buffers SRAM inputs buffered"
global_connect

# REPAIR
# Routed wires gave a few SRAM inputs more slew than the estimates did. The margin leaves room for the
# corners that sign-off reads apart from this session.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legal_displacement

# Every signal wire is routed again from the global routes. Rerouting only the nets whose pins changed
# stopped the detailed router on wires that reach SRAM pins off its grid, which it cannot read back
# (DRT-1010). A database that the repair left as it was keeps its wires.
set changed [expr {[placement_signature] ne $placement_before}]
if {$changed} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, wires [expr {$changed ? "routed again" : "kept"}]"
global_route -end_incremental
if {$changed} {
    set route_args [list -output_drc $build/reports/eco_drc.rpt -or_seed 42 -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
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
