source flow/common.tcl
set mode $::env(MODE)
set stage $::env(FINAL_STAGE)
set sdc $::env(SDC)
set out $::env(OUT)
file mkdir [file dirname $out]
read_db $build/$stage.odb

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner $::env(SIGNOFF_RUN)/parasitics/[dict get $cell_corner $corner].spef
}

# CONSTRAINTS
# Read as sign-off reads them, so that both SDCs meet the same timer settings.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# RESULTS
set facts [open $out w]
report_worst_slack -max
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        puts $facts "reference\t$clock\t$pin"
        set pin_object $::clock_arrival::chosen($key)
        set times [::clock_arrival::at_vertex [lindex [$pin_object vertices] 0] rise 1]
        dict for {corner seconds} [dict get $times $clock] {
            puts $facts "arrival\t$clock\t$corner\t[format %.4f [sta::time_sta_ui $seconds]]"
        }
    }
}
foreach corner $corners {
    foreach side {max min} {
        puts $facts "worst\t$corner\t$side\tall\t[format %.4f [worst_slack -$side -corner $corner]]"
        # Paths from the inputs are left out, because a search from them took minutes a corner on the top.
        set ends [find_timing_paths -to [all_outputs] -path_delay $side -corner $corner]
        set slack none
        if {[llength $ends]} {
            set slack [format %.4f [get_property [lindex $ends 0] slack]]
        }
        puts $facts "worst\t$corner\t$side\toutputs\t$slack"
    }
}
close $facts
