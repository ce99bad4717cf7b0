# SESSION
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set side [dict get {setup max hold min} $check]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# LIBRARIES
# Sign-off reads the flow's cell library and all four SRAM views at every level. Its 1P views are the
# platform's copies, which differ from the kit's only in how one capacitance limit is written.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $srams {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
if {$level eq "drm_top"} {
    read_liberty $::env(LANE_VIEWS)/drm_lane_$corner.lib
}

# DESIGN AND PARASITICS
# The extraction is read ahead of the constraints, because the port budgets take their reference
# register from the clock arrivals at the moment the SDC is read.
if {$level in {flat boundary}} {
    read_verilog $::env(LANE_RUN)/layout/final.v
    read_verilog $::env(TOP_RUN)/layout/final.v
    link_design drm_top
    read_spef $::env(TOP_RUN)/parasitics/$cell_corner.spef
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        read_spef -path $lane $::env(LANE_RUN)/parasitics/$cell_corner.spef
    }
    set constraints constraints/drm_top/$mode.sdc
} else {
    set run [expr {$level eq "drm_top" ? $::env(TOP_RUN) : $::env(LANE_RUN)}]
    read_db $run/layout/final.odb
    if {![info exists ::env(PLANT_LATE_SPEF)]} {
        read_spef $run/parasitics/$cell_corner.spef
    }
    set constraints constraints/$level/$mode.sdc
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $constraints
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PLANTED FAULT
# The parasitics are read after the constraints, as the top's ECO did before it was fixed, so the
# port budgets refer to another register.
if {[info exists ::env(PLANT_LATE_SPEF)] && [info exists run]} {
    read_spef $run/parasitics/$cell_corner.spef
    puts "planted: parasitics read after the constraints"
}

# WORST PATH
# At the boundary level the flat hierarchy gives its worst path between a lane and the top or
# another lane. A search with -through on the lane ports ran for more than eight minutes without a
# result, so the worst path of every endpoint is taken instead and the first that crosses is kept. An
# endpoint whose own worst path stays inside a lane is not searched further.
set_cmd_units -time ns -capacitance fF
set span {}
if {$level eq "boundary"} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set from [get_property $path startpoint]
        set to [get_property $path endpoint]
        regexp {^(u_lane\d)/} [get_full_name $from] -> from_lane
        regexp {^(u_lane\d)/} [get_full_name $to] -> to_lane
        if {[info exists from_lane] != [info exists to_lane]
            || ([info exists from_lane] && $from_lane ne $to_lane)} {
            set span [list -from $from -to $to]
            break
        }
        unset -nocomplain from_lane to_lane
    }
    if {$span eq ""} {
        error "no timed path crosses a lane boundary"
    }
}
set fields {input_pin slew cap fanout}
if {$level in {flat boundary}} {
    lappend fields hierarchical_pins
}
report_checks -path_delay $side {*}$span -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields $fields -digits 3 > $::env(REPORT)
set worst [lindex [find_timing_paths -path_delay $side {*}$span -group_path_count 1 -sort_by_slack] 0]
puts "worst_paths: slack [format %.4f [get_property $worst slack]]"
puts "worst_paths: done $level $mode $corner $check"
