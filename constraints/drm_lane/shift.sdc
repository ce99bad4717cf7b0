set lane_clock scan_clk
set lane_period 40.0
source constraints/drm_lane/clocks.sdc

# TEST CONTROLS
# Shift holds both test controls high, which opens every clock gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
# A timing view of the lane is written without drivers, since the top times its own.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every lane port is registered next to its pin on both sides, so the outside keeps 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $lane_clock]
set budget [expr {0.4 * $lane_period}]

# Symbol beats
set symbol_inputs [get_ports {in_valid in_first in_last in_count[*] in_data[*]}]
set_input_delay {*}$outside -max $budget $symbol_inputs
set_input_delay {*}$outside -min 0.0 $symbol_inputs
set_output_delay {*}$outside -max $budget [get_ports in_release]
set_output_delay {*}$outside -min 0.0 [get_ports in_release]

# Descriptors
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max $budget $descriptor_inputs
set_input_delay {*}$outside -min 0.0 $descriptor_inputs
set_output_delay {*}$outside -max $budget [get_ports desc_release]
set_output_delay {*}$outside -min 0.0 [get_ports desc_release]

# TTI beats
set beat_outputs [get_ports {out_valid out_data[*] out_count[*] out_first out_last out_user[*] out_trch[*] out_bad out_region[*] out_pending out_length[*]}]
set_output_delay {*}$outside -max $budget $beat_outputs
set_output_delay {*}$outside -min 0.0 $beat_outputs
set_input_delay {*}$outside -max $budget [get_ports out_release]
set_input_delay {*}$outside -min 0.0 [get_ports out_release]

# MBIST and errors
set_input_delay {*}$outside -max $budget [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set status_outputs [get_ports {mbist_done mbist_fail[*] err_desc}]
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# Scan
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# In scan mode rst_n reaches every flop through the synchronizer's bypass and stays high through the pattern, so it is bounded by one period and has no hold check.
set_max_delay -ignore_clock_latency $lane_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
