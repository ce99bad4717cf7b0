source constraints/drm_top/clocks.sdc

# TEST CONTROLS
# Shift holds both test controls high, so scan_clk reaches the core, the lanes and the ring station,
# and clk reaches only the clock controller.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
# A timing view of the top is written without drivers, since the chip times its own.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Every functional port is read by scan_clk registers in shift, at 40% of its period.
set core [at_mean_arrival scan_clk]
set station $core
set tap [at_mean_arrival tap_tck]

# Symbol input
set symbol_inputs [get_ports {sym_valid sym_data[*] sym_count[*] sym_first sym_last sym_user[*] sym_cfn[*]}]
set_input_delay {*}$core -max 16.0 $symbol_inputs
set_input_delay {*}$core -min 0.0 $symbol_inputs
set_output_delay {*}$core -max 16.0 [get_ports sym_ready]
set_output_delay {*}$core -min 0.0 [get_ports sym_ready]

# TFCI input
set tfci_inputs [get_ports {tfci_valid tfci_user[*] tfci_cfn[*] tfci_value[*]}]
set_input_delay {*}$core -max 16.0 $tfci_inputs
set_input_delay {*}$core -min 0.0 $tfci_inputs

# Decoder output
set decoder_outputs [get_ports {dec_valid dec_data[*] dec_count[*] dec_first dec_last dec_user[*] dec_trch[*] dec_bad}]
set_output_delay {*}$core -max 16.0 $decoder_outputs
set_output_delay {*}$core -min 0.0 $decoder_outputs
set_input_delay {*}$core -max 16.0 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$station -max 16.0 $ring_inputs
set_input_delay {*}$station -min 0.0 $ring_inputs
set_output_delay {*}$station -max 16.0 $ring_outputs
set_output_delay {*}$station -min 0.0 $ring_outputs

# TAP
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max 20.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# Scan
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core -max 16.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer of its own domain,
# so it is bounded by one period of that domain and has no hold check.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 50.0 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# CROSSINGS
# The TAP starts MBIST and reads its held result through two-flop synchronizers, and in shift the core
# side runs on scan_clk, so each way is bounded by one scan_clk period and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks tap_tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks scan_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tap_tck]

# RING STATION IN SHIFT
# Both sides of the station's handshake run on scan_clk in shift, the ring side through the ring clock
# mux with a short tree and the core side through the clock controller and the core tree, some 3 ns
# later. Scan enable is held high, so every scan flop loads its scan input and the data that crosses
# from the ring side is never captured. The core-side registers are sg13g2_sdfrbpq_1, whose next state
# is SCD while SCE is high, and scan stitching puts every SCE pin on scan_en. Only the hold check of
# those paths is dropped, and the chains' own passages between the two sides go through lockup latches
# and stay timed. scripts/chain_check.py proves on the final netlist that every register matched below
# is a scan cell whose scan enable comes from scan_en through buffers alone.
set station_ring_side [get_cells {u_ring_station.access_* u_ring_station.req_level*}]
set station_core_side [get_cells {u_ring_station.reg_* u_ring_station.u_req_sync.stage1*}]
set_false_path -hold -from $station_ring_side -to $station_core_side
