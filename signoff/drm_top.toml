include = "signoff/drm_top.limits.toml"
design = "design.json"

[vars]
build = "build"
stage = "16_eco_check"
power_run = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"
lane = "build/drm_lane/views_12_eco_timing"
lane_report = "$build/signoff/drm_lane/report.json"

[files]
synth = "$build/drm_top/1_synth.v"
odb = "$build/drm_top/$stage.odb"
gds = "$build/drm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/drm_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/drm_top/mbist.sdc"]

# Power is taken over the MBIST window, the heavier of the two loads in the lane, where
# most of the power is. make power-workload-top reads the other load, with the lanes'
# power from their own workload run (lane_report).
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
# Five supply taps per rail on the northmost TopMetal2 straps, at a tenth,
# three tenths, half, seven tenths and nine tenths of the die width.
sources.VDD = [["TopMetal2", 426.43, 2065.0], ["TopMetal2", 1279.3, 2065.0], ["TopMetal2", 2132.16, 2065.0], ["TopMetal2", 2985.02, 2065.0], ["TopMetal2", 3837.89, 2065.0]]
sources.VSS = [["TopMetal2", 426.43, 2050.0], ["TopMetal2", 1279.3, 2050.0], ["TopMetal2", 2132.16, 2050.0], ["TopMetal2", 2985.02, 2050.0], ["TopMetal2", 3837.89, 2050.0]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The frame buffers use the kit's functional core through a model that can stick one bit,
# which the bench's mbist run plants in one macro.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/frame_buffer_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "drm_lane"
lef = "$lane/drm_lane.lef"
gds = "$build/drm_lane/final.gds"
lib = { slow = "$lane/drm_lane_slow.lib", typical = "$lane/drm_lane_typical.lib", fast = "$lane/drm_lane_fast.lib" }
report = "$lane_report"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes to another clock branch, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in placement; scan_en is low in functional use"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*"]
reason = "each lane releases rst_n through its own reset synchronizer, which the lane's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizers of the core and each lane"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring_station.pin_*", "u_ring_station.byte_*"]
reason = "the ring station's two input stages take ring_rst_n directly so that a packet starting in the first ring_clk cycle after the release is held; the host keeps ring_in_valid low while ring_rst_n is low and in the cycle it rises, so these flops leave reset with their inputs at the reset value"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring_rst_n is asserted asynchronously and released through the ring station's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST resets the TAP asynchronously and is released while tap_tck is held, as IEEE 1149.1 has it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_done", "u_ring_station.ack_level", "u_ring_station.req_level", "u_tap.start_pulse"]
reason = "MBIST start and done between the TAP and the core, and the ring station's request and acknowledge levels, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the core's released reset is caught in the ring domain by a reset synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.lane_result", "u_mbist.rmp_fail", "u_mbist.status_cycles", "u_mbist.tfcs_fail"]
reason = "MBIST results are held once done is set, and the TAP captures them only after done has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.result_status", "u_ring_station.result_rdata", "u_ring_station.access_write",
        "u_ring_station.access_addr", "u_ring_station.access_wdata"]
reason = "request and response fields are held while the request and acknowledge levels cross, and are taken only after them"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronizers are bypassed and the resets are held high through the pattern"


[[coverage.exclude]]
module = "drm_deinterleaver"
text = ["default: begin"]
reason = "read_state only takes the five codes that its sequence sets, so the default item is never entered"

[[coverage.exclude]]
module = "drm_lane_mbist"
text = ["default: begin"]
reason = "the sequencer only takes the six codes of its state type, so the default item is never entered"

[[coverage.exclude]]
module = "drm_mbist_top"
text = ["default: begin"]
reason = "the sequencer only takes the seven codes of its state type, so the default item is never entered"

[[coverage.exclude]]
module = "drm_frame_scheduler"
text = ["default: begin"]
reason = "the engine only takes the 19 codes of its state type, so its default item is never entered (the other default item, for four physical channels, is covered)"

[[coverage.exclude]]
module = "drm_rm_calc"
text = ["default: begin"]
reason = "the calculator only takes the codes of its state type, so the default item is never entered"

[[coverage.exclude]]
module = "drm_frame_scheduler"
text = ["if (emit_remaining[lane] == 4'd0) begin"]
reason = "a header is sent right after the decision, which sets the remaining count to the user's channel count, at least 1, and every frame, dropped ones too, sends one segment or mark a channel"

[[coverage.exclude]]
module = "drm_frame_scheduler"
text = ["if (!row_requested) begin"]
reason = "E_PARAM requests the TFCS row in the cycle after the channel word's grant, and that word's response comes two cycles later, so E_ROW always finds the row requested"

[[coverage.exclude]]
module = "drm_frame_writer"
text = ["length_sum[12] ? 12'hfff", "word_after[9] ? FRAME_WORDS"]
reason = "the symbol input forwards at most 2,560 symbols of a frame and marks the 2,560th as the last, so a lane's length never passes 4,095 and no beat after the 512th word leaves the frame open"

[[coverage.exclude]]
module = "drm_mbist_top"
text = ["if (status_cycles != 13'h1FFF) begin"]
reason = "every macro finishes March C- in 5,131 cycles, so the count never reaches its saturation at 8,191"

[[coverage.exclude]]
module = "drm_regs"
text = ["drop_sum[16] ? 16'hFFFF"]
reason = "DROP_COUNT saturates after 65,535 dropped frames, some two million cycles of stimulus, far beyond the bench's time"

[[coverage.exclude]]
module = "drm_rm_calc"
text = ["eini2 <= zero_stream", "eplus2 <= zero_stream", "eminus2 <= zero_stream"]
reason = "the parity-2 stream is computed only for a turbo-punctured segment, which the scheduler drops unless ceil(|dN|/2) <= floor(N/3), so its X is at least 1"

[[coverage.exclude]]
module = "drm_ring_station"
text = ["end else if (refuse_load) begin", "response_data <= incoming_write ? incoming_data : 32'd0;"]
reason = "a request is refused from a free response buffer only if the request before it is still crossing when it completes, eight ring cycles later, and with the core clock running the crossing has reached its confirm state by then (the busy test tries eight phases of ring_clk to clk)"

[[coverage.exclude]]
module = "drm_ring_station"
text = ["end else if (core_up && !ack_seen) begin"]
reason = "a request enters WAIT_CLEAR only after the earlier response has left, which takes eight ring cycles, and the earlier acknowledge clears within about four, so WAIT_CLEAR always leaves in its first cycle"
