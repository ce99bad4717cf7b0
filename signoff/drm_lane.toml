include = "signoff/drm_lane.limits.toml"
design = "designs/drm_lane.json"

[vars]
build = "build"
stage = "12_eco_timing"
power_run = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"

[files]
synth = "$build/drm_lane/1_synth.v"
odb = "$build/drm_lane/$stage.odb"
gds = "$build/drm_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drm_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drm_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/drm_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/drm_lane/mbist.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# Power is taken over the MBIST window, the heavier of the two loads (51.7 mW against
# 45.5 mW over the workload's full-load window, run 6). make power-workload-lane reads
# the other load.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# The frame buffers use the kit's functional core through a model that can stick one bit,
# which the bench's mbist run plants in one macro.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/frame_buffer_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which also
# simulates the top's two table memories.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the synchronizer is bypassed and rst_n is held high through the pattern"

[[coverage.exclude]]
module = "drm_deinterleaver"
text = ["default: begin"]
reason = "read_state only takes the five codes that its sequence sets, so the default item is never entered"

[[coverage.exclude]]
module = "drm_lane_mbist"
text = ["default: begin"]
reason = "the sequencer only takes the six codes of its state type, so the default item is never entered"

[[coverage.exclude]]
module = "drm_frame_writer"
text = ["length_sum[12] ? 12'hfff", "word_after[9] ? FRAME_WORDS"]
reason = "the top forwards at most 2,560 symbols of a frame and marks the 2,560th as the last, so the length never passes 4,095 and no beat after the 512th word leaves the frame open"
