source flow/common.tcl
set mode $::env(MODE)
set stage $::env(FINAL_STAGE)
set out $::env(OUT)
file mkdir [file dirname $out]
read_db $build/$stage.odb

# PARASITICS
# The SDC picks each budget's reference register from the clock arrivals, so the parasitics go in first.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_routing_layers -signal $signal_layers
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/handoff
    set work $build/handoff/${level}_${mode}_$corners
    write_spef ${work}_nominal.spef
    read_extracted_parasitics ${work}_nominal.spef $work
}

# CONSTRAINTS
# A view carries no port drivers, so that the level above does not count its own driver twice.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# TIMING VIEW
write_timing_model -library_name ${level}_${mode}_$corners $out
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
