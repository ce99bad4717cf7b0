# SESSION
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc figure {name value} {
    puts "flat_timing: $name $value"
}

# LIBRARIES
# The standard cells are read from the flow's platform, as the flow and sign-off read them. The kit's own
# copy is a later revision (0.1.4 against 0.1.3) with other delay tables: read from there, run 15's flat
# session was about 3% slower on every stage and missed setup by 0.052 ns on a top path that sign-off
# passed by 0.232 ns; with the platform's copy it read +0.232 ns too. The SRAM views of the two differ only
# in how one capacitance limit is written.
if {![info exists ::env(FLOW_HOME)]} {
    error "flat timing: FLOW_HOME is not set, so the flow's cell library cannot be found"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
foreach macro $srams {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
}

# NETLISTS
# The lane's netlist defines the drm_lane module that the top instantiates four times.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design drm_top

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The top's mode file times the whole hierarchy, with the tree built and clocks propagated.
set ::clock_tree_built 1
read_sdc constraints/drm_top/$mode.sdc
set_propagated_clock [all_clocks]

# PLANTED FAULT
# A late clock into u_lane3: the cells that take the lane's clock port are derated many times over.
if {[info exists ::env(FLAT_PLANT_DERATE)] && $::env(FLAT_PLANT_DERATE) ne ""} {
    set roots [get_cells -of_objects [get_pins -of_objects [get_nets u_lane3/clk] -filter "direction == input"]]
    set_timing_derate -early -cell_delay $::env(FLAT_PLANT_DERATE) $roots
    set_timing_derate -late -cell_delay $::env(FLAT_PLANT_DERATE) $roots
    puts "planted: cell delay derate $::env(FLAT_PLANT_DERATE) on [join [lmap cell $roots {get_full_name $cell}] {, }]"
}

# ANNOTATION
# The tree's dummy loads drive nothing, so an unannotated driver counts only where its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            continue
        }
    }
    incr unannotated
    puts "unannotated: $name"
}

figure unannotated $unannotated

# SLACK
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 1 -digits 3 -format full_clock_expanded
    figure ${check}_slack [format %.3f [worst_slack -$side]]
    figure ${check}_tns [format %.3f [total_negative_slack -$side]]
    figure ${check}_violations [sta::endpoint_violation_count $side]
}

# CLOCK ARRIVALS
# Rise arrivals, early and late, at every register clock pin and every SRAM clock pin; the clock
# gates' own pins are not sinks.
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![regexp {_(slgcp|lgcp)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    foreach macro $srams {
        foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $macro"] {
            foreach pin [get_pins -of_objects $inst] {
                if {[regexp {^[AB]_(BIST_)?CLK$} [get_property $pin lib_pin_name]]} {
                    dict set sinks [get_full_name $pin] $pin
                }
            }
        }
    }
    set out [open $::env(FLAT_ARRIVALS) w]
    foreach pin [dict values $sinks] {
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
        puts $out [join [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
            [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
    }
    close $out
    figure sinks [dict size $sinks]
}
figure done $mode
