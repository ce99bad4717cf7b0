BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

LANE := $(BUILD)/drm_lane
TOP := $(BUILD)/drm_top
MODES := func shift capture mbist
OPENROAD := openroad -exit -no_init -threads $(THREADS)
ORFS_RESULTS = orfs/results/ihp-sg13g2/$(1)/base

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/drm_lane.json)
TOP_RTL := $(call design_files,design.json)

.PHONY: all synth-lane place-lane synth-top place-top ci-lane check-floorplan-lane check-floorplan-top \
	signoff signoff-lane signoff-top power-workload-lane power-workload-top handoff known-misses flat-timing clock-hierarchy hold-buffers floorplan-final chains scan-handoff phys-checks phys-bad-inputs scan-sim-lane scan-sim mbist-sim four-state-sim gatesim gatesim-bad-inputs \
	early-lane early-top counter-cases worst-paths handoff-views handoff-bad-sdc handoff-readback handoff-bad-readback handoff-manifest release record record-lane record-top antenna-deck unit-table layout-picture tap-currents ci ci-model ci-bench-top ci-bench-lane ci-top clean
.SECONDARY:
.DELETE_ON_ERROR:

all: place-lane place-top

# SYNTHESIS
# ORFS runs from its own folder, so it gets absolute paths to this checkout and its build folder.
$(LANE)/1_synth.v: $(LANE_RTL) designs/drm_lane.json flow/drm_lane/config.mk constraints/drm_lane/func.sdc
	mkdir -p $(LANE)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/drm_lane/config.mk \
		WORK_HOME=$(abspath $(LANE))/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
		do-yosys-canonicalize > $(LANE)/logs/1_synth.log 2>&1
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/drm_lane/config.mk \
		WORK_HOME=$(abspath $(LANE))/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
		do-yosys >> $(LANE)/logs/1_synth.log 2>&1
	cp $(LANE)/$(call ORFS_RESULTS,drm_lane)/1_2_yosys.v $@
	cp $(LANE)/orfs/reports/ihp-sg13g2/drm_lane/base/synth_stat.txt $(LANE)/synth_stat.txt

$(TOP)/1_synth.v: $(TOP_RTL) design.json flow/drm_top/config.mk constraints/drm_top/func.sdc
	mkdir -p $(TOP)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/drm_top/config.mk \
		WORK_HOME=$(abspath $(TOP))/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
		do-yosys-canonicalize > $(TOP)/logs/1_synth.log 2>&1
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/drm_top/config.mk \
		WORK_HOME=$(abspath $(TOP))/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
		do-yosys >> $(TOP)/logs/1_synth.log 2>&1
	cp $(TOP)/$(call ORFS_RESULTS,drm_top)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/ihp-sg13g2/drm_top/base/synth_stat.txt $(TOP)/synth_stat.txt

synth-lane: $(LANE)/1_synth.v
	$(PYTHON) scripts/count_cells.py $(LANE)/1_synth.v

synth-top: $(TOP)/1_synth.v
	$(PYTHON) scripts/count_cells.py $(TOP)/1_synth.v

# PHYSICAL STAGES
# Each stage reads the database of the one before it from the level's build folder and writes its own.
run_stage = mkdir -p $(BUILD)/$(1)/logs && env LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) THREADS=$(THREADS) LANE_VIEWS=$(LANE_VIEW_DIR) $(4) \
	$(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/$(3).log; false)

COMMON := flow/common.tcl flow/%/settings.tcl constraints/%/func.sdc constraints/%/clocks.sdc

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/%/floorplan.tcl flow/%/pins.tcl flow/tracks.tcl $(COMMON)
	$(call run_stage,$*,flow/$*/floorplan.tcl,2_floorplan)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_floorplan.odb flow/scan_replace.tcl $(COMMON)
	$(call run_stage,$*,flow/scan_replace.tcl,3_scan)

$(BUILD)/%/4_power.odb: $(BUILD)/%/3_scan.odb flow/%/power.tcl $(COMMON)
	$(call run_stage,$*,flow/$*/power.tcl,4_power)

$(BUILD)/%/5_global_place.odb: $(BUILD)/%/4_power.odb flow/global_place.tcl flow/%/pins.tcl $(COMMON)
	$(call run_stage,$*,flow/global_place.tcl,5_global_place)

$(BUILD)/%/6_scan_stitch.odb: $(BUILD)/%/5_global_place.odb flow/scan_stitch.tcl $(COMMON)
	$(call run_stage,$*,flow/scan_stitch.tcl,6_scan_stitch)

$(BUILD)/%/7_placed.odb: $(BUILD)/%/6_scan_stitch.odb flow/detail_place.tcl $(COMMON)
	$(call run_stage,$*,flow/detail_place.tcl,7_placed)

$(BUILD)/%/8_cts.odb: $(BUILD)/%/7_placed.odb flow/clock_tree.tcl $(COMMON)
	$(call run_stage,$*,flow/clock_tree.tcl,8_cts)

$(BUILD)/%/9_global_route.odb: $(BUILD)/%/8_cts.odb flow/global_route.tcl flow/pin_buffers.tcl $(COMMON)
	$(call run_stage,$*,flow/global_route.tcl,9_global_route)

# PLACED TIMING
# Each mode is read in a session of its own, as sign-off reads it.
$(BUILD)/%/reports/timing_func.txt: $(BUILD)/%/7_placed.odb flow/report_timing.tcl constraints/%/func.sdc
	$(call run_stage,$*,flow/report_timing.tcl,timing_func,MODE=func)
$(BUILD)/%/reports/timing_shift.txt: $(BUILD)/%/7_placed.odb flow/report_timing.tcl constraints/%/shift.sdc
	$(call run_stage,$*,flow/report_timing.tcl,timing_shift,MODE=shift)
$(BUILD)/%/reports/timing_capture.txt: $(BUILD)/%/7_placed.odb flow/report_timing.tcl constraints/%/capture.sdc
	$(call run_stage,$*,flow/report_timing.tcl,timing_capture,MODE=capture)
$(BUILD)/%/reports/timing_mbist.txt: $(BUILD)/%/7_placed.odb flow/report_timing.tcl constraints/%/mbist.sdc
	$(call run_stage,$*,flow/report_timing.tcl,timing_mbist,MODE=mbist)

# ROUTING AND STREAM-OUT
$(BUILD)/%/10_route.odb: $(BUILD)/%/9_global_route.odb flow/detail_route.tcl $(COMMON)
	$(call run_stage,$*,flow/detail_route.tcl,10_route)

# The lane's ECO repairs on its routed database as extracted and routes every wire again.
$(BUILD)/%/11_eco.odb: $(BUILD)/%/10_route.odb flow/eco.tcl flow/pin_buffers.tcl $(COMMON)
	$(call run_stage,$*,flow/eco.tcl,11_eco)

# At the top the ECO repairs on the routed wires as extracted and routes again only the nets that it
# changes, around the kept wires, so the extraction runs in a session of its own. The repair cannot see
# the wires of the nets that it creates, so each later round reads the wires of the round before it.
# The fourth round is the top's final stage.
$(TOP)/reports/%.spef: $(TOP)/%.odb flow/extract.tcl
	$(call run_stage,drm_top,flow/extract.tcl,$*_extract,EXTRACT_STAGE=$*)

TOP_ECO := flow/eco_incremental.tcl flow/pin_buffers.tcl flow/drm_top/clock_trim.tcl flow/drm_top/lane_obstructions.tcl \
	flow/common.tcl flow/drm_top/settings.tcl constraints/drm_top/func.sdc constraints/drm_top/clocks.sdc

$(TOP)/11_eco.odb: $(TOP)/10_route.odb $(TOP)/reports/10_route.spef $(TOP_ECO)
	$(call run_stage,drm_top,flow/eco_incremental.tcl,11_eco,ECO_FROM=10_route ECO_TO=11_eco)

$(TOP)/12_eco_timing.odb: $(TOP)/11_eco.odb $(TOP)/reports/11_eco.spef $(TOP_ECO)
	$(call run_stage,drm_top,flow/eco_incremental.tcl,12_eco_timing,ECO_FROM=11_eco ECO_TO=12_eco_timing)

# A third round buffers the weak drivers of long nets that the second round's repair could only resize
# (run 14).
$(TOP)/13_eco_nets.odb: $(TOP)/12_eco_timing.odb $(TOP)/reports/12_eco_timing.spef $(TOP_ECO)
	$(call run_stage,drm_top,flow/eco_incremental.tcl,13_eco_nets,ECO_FROM=12_eco_timing ECO_TO=13_eco_nets)

# A fourth round carries the repair of the test controls' nets and of clock fanout, which run 14's
# sign-off found after the third.
$(TOP)/14_eco_electrical.odb: $(TOP)/13_eco_nets.odb $(TOP)/reports/13_eco_nets.spef $(TOP_ECO)
	$(call run_stage,drm_top,flow/eco_incremental.tcl,14_eco_electrical,ECO_FROM=13_eco_nets ECO_TO=14_eco_electrical)

# A fifth round repairs hold in shift, where run 18's sign-off found a miss at an input port, and a
# sixth checks the functional mode again after it.
$(TOP)/15_eco_shift.odb: $(TOP)/14_eco_electrical.odb $(TOP)/reports/14_eco_electrical.spef $(TOP_ECO) constraints/drm_top/shift.sdc
	$(call run_stage,drm_top,flow/eco_incremental.tcl,15_eco_shift,ECO_FROM=14_eco_electrical ECO_TO=15_eco_shift ECO_MODE=shift)

$(TOP)/16_eco_check.odb: $(TOP)/15_eco_shift.odb $(TOP)/reports/15_eco_shift.spef $(TOP_ECO)
	$(call run_stage,drm_top,flow/eco_incremental.tcl,16_eco_check,ECO_FROM=15_eco_shift ECO_TO=16_eco_check)

# The lane's second round repairs on its routed wires as extracted and routes again only the nets that it
# changes, as the top's rounds do (run 22).
$(LANE)/reports/%.spef: $(LANE)/%.odb flow/extract.tcl
	$(call run_stage,drm_lane,flow/extract.tcl,$*_extract,EXTRACT_STAGE=$*)

LANE_ECO := flow/eco_incremental.tcl flow/pin_buffers.tcl flow/common.tcl flow/drm_lane/settings.tcl \
	constraints/drm_lane/func.sdc constraints/drm_lane/clocks.sdc

$(LANE)/12_eco_timing.odb: $(LANE)/11_eco.odb $(LANE)/reports/11_eco.spef $(LANE_ECO)
	cp $(LANE)/reports/eco_drc.rpt $(LANE)/reports/11_eco_drc.rpt
	$(call run_stage,drm_lane,flow/eco_incremental.tcl,12_eco_timing,ECO_FROM=11_eco ECO_TO=12_eco_timing)

LANE_FINAL_STAGE ?= 12_eco_timing
TOP_FINAL_STAGE ?= 16_eco_check
$(LANE)/final.def: $(LANE)/$(LANE_FINAL_STAGE).odb flow/write_def.tcl
	$(call run_stage,drm_lane,flow/write_def.tcl,write_def,FINAL_STAGE=$(LANE_FINAL_STAGE))

$(TOP)/final.def: $(TOP)/$(TOP_FINAL_STAGE).odb flow/write_def.tcl
	$(call run_stage,drm_top,flow/write_def.tcl,write_def,FINAL_STAGE=$(TOP_FINAL_STAGE))

KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KLAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The stream merges the routed DEF with the cells' and macros' GDS; the top also takes the lane's.
# The SRAMs' empty bit-cell kit cells are allowed, as the platform allows them.
$(BUILD)/%/final.gds: $(BUILD)/%/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD)/$*/klayout.lyt --lef-files $(KLAYOUT_LEFS) $(if $(filter drm_top,$*),$(LANE_VIEW_DIR)/drm_lane.lef) \
		--reference-dir $(BUILD)/$* --map-files $(PLATFORM_DIR)/sg13g2.map > $(BUILD)/$*/logs/gds.log 2>&1
	env GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$* -rd in_def=$< -rd layer_map= \
		-rd in_files="$(KLAYOUT_GDS) $(if $(filter drm_top,$*),$(LANE)/final.gds)" \
		-rd config_file= -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt \
		-rm $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$*/logs/gds.log; false)
	@test -s $@ || (echo "no stream written: $@"; tail -20 $(BUILD)/$*/logs/gds.log; false)

$(TOP)/final.gds: $(LANE)/final.gds

# LANE VIEWS
# The top is built against an abstract and timing views of the routed lane, each corner written in a
# session of its own. LANE_VIEW_STAGE=7_placed gives views of the placed lane for a trial of the top.
LANE_VIEW_STAGE ?= 12_eco_timing
LANE_VIEW_DIR := $(LANE)/views_$(LANE_VIEW_STAGE)
view_stage = $(call run_stage,drm_lane,flow/write_views.tcl,views_$(LANE_VIEW_STAGE)_$(1),CORNERS=$(1) VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_DIR=$(LANE_VIEW_DIR))

$(LANE_VIEW_DIR)/drm_lane_slow.lib $(LANE_VIEW_DIR)/drm_lane.lef &: $(LANE)/$(LANE_VIEW_STAGE).odb flow/write_views.tcl flow/lane_antenna.tcl constraints/drm_lane/func.sdc
	$(call view_stage,slow)

$(LANE_VIEW_DIR)/drm_lane_typical.lib: $(LANE)/$(LANE_VIEW_STAGE).odb flow/write_views.tcl constraints/drm_lane/func.sdc
	$(call view_stage,typical)

$(LANE_VIEW_DIR)/drm_lane_fast.lib: $(LANE)/$(LANE_VIEW_STAGE).odb flow/write_views.tcl constraints/drm_lane/func.sdc
	$(call view_stage,fast)

LANE_VIEWS := $(LANE_VIEW_DIR)/drm_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEW_DIR)/drm_lane_$(corner).lib)

$(TOP)/2_floorplan.odb: $(LANE_VIEWS)

place-lane: $(foreach mode,$(MODES),$(LANE)/reports/timing_$(mode).txt)
	$(MAKE) check-floorplan-lane

place-top: $(foreach mode,$(MODES),$(TOP)/reports/timing_$(mode).txt)
	$(MAKE) check-floorplan-top

# CHECKS
CHECK_FLOORPLAN := openroad -python -exit scripts/check_floorplan.py

check-floorplan-lane:
	$(CHECK_FLOORPLAN) drm_lane $(LANE)/7_placed.odb

check-floorplan-top:
	$(CHECK_FLOORPLAN) drm_top $(TOP)/7_placed.odb

early-lane: $(LANE)/7_placed.odb
	signoff run signoff/drm_lane.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/drm_lane.early

early-top: $(TOP)/1_synth.v $(LANE_VIEWS)
	signoff run signoff/drm_top.toml -D build=$(BUILD) -D lane=$(LANE_VIEW_DIR) --early $< --out $(BUILD)/signoff/drm_top.early

# SIGN-OFF
# Each level is signed off in full on its routed database and GDS; the top's run reads the lane's
# verdict. A failing sign-off run leaves a .failed mark and lets the project's checks go on, so that
# make -k -j3 signoff puts every result on record; the last step fails on any mark.
SIGNOFF_JOBS ?= 6
comma := ,
SIGNOFF_FLAGS ?=
SIGNOFF := signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
# The workload runs take power at the lighter load, so they never record their figures.
SIGNOFF_UNRECORDED := signoff run -j $(SIGNOFF_JOBS)
signoff_run = mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/$(1).failed && \
	($(or $(3),$(SIGNOFF)) $(2) --out $(BUILD)/signoff/$(1) || touch $(BUILD)/signoff/$(1).failed)

signoff: signoff-lane signoff-top power-workload-lane power-workload-top counter-cases gatesim gatesim-bad-inputs phys-checks phys-bad-inputs antenna-deck
	@failed="$$(ls $(BUILD)/signoff/*.failed 2>/dev/null)"; test -z "$$failed" || (echo "sign-off failed: $$failed"; false)

signoff-lane: $(LANE)/$(LANE_FINAL_STAGE).odb $(LANE)/final.gds
	$(call signoff_run,drm_lane,signoff/drm_lane.toml -D build=$(BUILD))

signoff-top: $(TOP)/$(TOP_FINAL_STAGE).odb $(TOP)/final.gds $(LANE_VIEWS) | signoff-lane
	$(call signoff_run,drm_top,signoff/drm_top.toml -D build=$(BUILD) -D stage=$(TOP_FINAL_STAGE) -D lane=$(LANE_VIEW_DIR))

# The other load: power and IR drop over the workload's full-load window. MBIST is the heavier load and
# the one that the configurations sign off.
WORKLOAD_LOAD := -D power_run=test=workload -D power_from=full_load_start_ns -D power_to=full_load_end_ns

power-workload-lane: $(LANE)/$(LANE_FINAL_STAGE).odb $(LANE)/final.gds | signoff-lane
	$(call signoff_run,drm_lane.workload,signoff/drm_lane.toml -D build=$(BUILD) $(WORKLOAD_LOAD) --only power$(comma)ir,$(SIGNOFF_UNRECORDED))

power-workload-top: $(TOP)/$(TOP_FINAL_STAGE).odb $(TOP)/final.gds $(LANE_VIEWS) power-workload-lane | signoff-top
	$(call signoff_run,drm_top.workload,signoff/drm_top.toml -D build=$(BUILD) -D stage=$(TOP_FINAL_STAGE) -D lane=$(LANE_VIEW_DIR) $(WORKLOAD_LOAD) \
		-D lane_report=$(BUILD)/signoff/drm_lane.workload/report.json --only power$(comma)ir,$(SIGNOFF_UNRECORDED))

# GATE-LEVEL SIMULATION
# The scripts take a database or a netlist of each level and read the chain files beside it.
GATESIM := $(BUILD)/gatesim
LANE_NETLIST ?= $(LANE)/$(LANE_FINAL_STAGE).odb
TOP_NETLIST ?= $(TOP)/$(TOP_FINAL_STAGE).odb
NETLISTS = --top $(TOP_NETLIST) --lane $(LANE_NETLIST)

scan-sim-lane: $(LANE_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py --lane $(LANE_NETLIST) --out $(GATESIM)/scan_lane

scan-sim: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(NETLISTS) --out $(GATESIM)/scan

# The second and third runs plant a stuck read bit on port A, then port B, of lane 0's frame buffer 0.
mbist-sim: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/mbist_sim.py $(NETLISTS) --out $(GATESIM)/mbist
	$(PYTHON) scripts/mbist_sim.py $(NETLISTS) --plant-fault a --out $(GATESIM)/mbist_fault_a
	$(PYTHON) scripts/mbist_sim.py $(NETLISTS) --plant-fault b --stuck-value 1 --out $(GATESIM)/mbist_fault_b

four-state-sim: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/four_state_sim.py --rtl --out $(GATESIM)/four_state_rtl
	$(PYTHON) scripts/four_state_sim.py $(NETLISTS) --out $(GATESIM)/four_state

gatesim: scan-sim-lane scan-sim mbist-sim four-state-sim

# Each check must fail on its bad input with its own FAIL line, so a crash does not count as a failure.
expect_fail = mkdir -p $(GATESIM) && $(1) > $(GATESIM)/$(2).txt 2>&1; status=$$?; cat $(GATESIM)/$(2).txt; \
	test $$status -ne 0 && grep -q '$(3)' $(GATESIM)/$(2).txt

gatesim-bad-inputs: $(LANE_NETLIST) $(TOP_NETLIST)
	$(call expect_fail,$(PYTHON) scripts/scan_shift_sim.py --lane $(LANE_NETLIST) --plant-fault cut --fault-chain 1 \
		--out $(GATESIM)/bad_scan_cut,bad_scan_cut,^SCAN_SHIFT FAIL: 1 of 4 chains wrong)
	$(call expect_fail,$(PYTHON) scripts/scan_shift_sim.py $(NETLISTS) --plant-fault swap --fault-chain 2 \
		--out $(GATESIM)/bad_scan_swap,bad_scan_swap,^SCAN_SHIFT FAIL: 1 of 20 chains wrong)
	$(call expect_fail,$(PYTHON) scripts/mbist_sim.py $(NETLISTS) --plant-fault a --expect-pass \
		--out $(GATESIM)/bad_mbist,bad_mbist,^MBIST FAIL: fail bits 00004)
	$(call expect_fail,$(PYTHON) scripts/four_state_sim.py --rtl --plant-fault \
		--out $(GATESIM)/bad_four_state_rtl,bad_four_state_rtl,^FOUR_STATE FAIL: .* unknown samples)
	$(call expect_fail,$(PYTHON) scripts/four_state_sim.py $(NETLISTS) --plant-fault \
		--out $(GATESIM)/bad_four_state,bad_four_state,^FOUR_STATE FAIL: .* unknown samples)

# KNOWN MISSES AND COUNTER CASES
# Known misses are cases that fail on the RTL and stay listed in signoff/pending until the RTL is fixed.
# Counter cases move the scheduler's cycle counter on, so that a time-out at the top of TFCI_TIMEOUT
# comes due within the case. The sign-off bench may not reach inside the design, so they are played
# only here, by a bench built under tb/scheduler_clock.sv, which makes that move. The bench is built
# with the frame buffer's own model, the kit's models of the other SRAMs and models of the two kit
# cells in the RTL.
# Verilator's own report lines, which begin with "- ", follow the bench's verdict.
KNOWN_MISSES :=
COUNTER_CASES := tfci_timeout_top
BENCH_SRAM_MODELS := tests/kit_cells.sv tb/frame_buffer_model.sv \
	$(foreach sram,$(filter-out RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAMS)),$(SRAM_DIR)/verilog/$(sram).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(BUILD)/misses/obj/bench: $(TOP_RTL) tb/drm_tb.sv tb/scheduler_clock.sv tests/kit_cells.sv tb/frame_buffer_model.sv
	rm -rf $(BUILD)/misses/obj && mkdir -p $(BUILD)/misses
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--Mdir $(BUILD)/misses/obj --top-module drm_tb_clock -o bench -j $(THREADS) -Irtl \
		$(BENCH_SRAM_MODELS) $(TOP_RTL) tb/drm_tb.sv tb/scheduler_clock.sv > $(BUILD)/misses/build.log 2>&1 || (tail -20 $(BUILD)/misses/build.log; false)

play_cases = status=0; for case in $(1); do \
		$(BUILD)/misses/obj/bench +verilator+seed+1 +test=$$case +period_ns=8.51 > $(BUILD)/misses/$$case.log 2>&1; \
		if grep -v "^- " $(BUILD)/misses/$$case.log | tail -1 | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" $(BUILD)/misses/$$case.log; \
		then echo "$$case: passes"; else echo "$$case: fails"; grep -m12 "^FIGURE\|^MISMATCH\|BENCH FAIL\|Assertion\|%Error" $(BUILD)/misses/$$case.log; status=1; fi; \
	done; exit $$status

known-misses: $(BUILD)/misses/obj/bench
	$(call play_cases,$(KNOWN_MISSES))

counter-cases: $(BUILD)/misses/obj/bench
	$(call play_cases,$(COUNTER_CASES))

# PROJECT CHECKS ON THE FINAL DATA
# Flat timing reads the netlists and parasitics that the sign-off runs write; the other checks read the
# final databases or those netlists.
PHYS := $(BUILD)/phys
LANE_RUN := $(BUILD)/signoff/drm_lane
TOP_RUN := $(BUILD)/signoff/drm_top
LANE_FINAL := $(LANE)/$(LANE_FINAL_STAGE).odb
TOP_FINAL := $(TOP)/$(TOP_FINAL_STAGE).odb
FINAL_NETLISTS := $(TOP_RUN)/layout/final.v $(LANE_RUN)/layout/final.v
FLAT_INPUTS := --top-netlist $(TOP_RUN)/layout/final.v --lane-netlist $(LANE_RUN)/layout/final.v \
	--top-spef slow=$(TOP_RUN)/parasitics/slow_1p08V_125C.spef --top-spef fast=$(TOP_RUN)/parasitics/fast_1p32V_m40C.spef \
	--lane-spef slow=$(LANE_RUN)/parasitics/slow_1p08V_125C.spef --lane-spef fast=$(LANE_RUN)/parasitics/fast_1p32V_m40C.spef

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --jobs $(THREADS) --out $(PHYS)/flat

# Reads the arrivals that flat-timing records in its functional session at the slow corner.
clock-hierarchy:
	$(PYTHON) scripts/clock_hierarchy.py $(PHYS)/flat/arrivals_func_slow.tsv

hold-buffers: $(LANE_FINAL) $(TOP_FINAL)
	openroad -python -exit scripts/hold_buffers.py $^

floorplan-final: $(LANE_FINAL) $(TOP_FINAL)
	$(CHECK_FLOORPLAN) drm_lane $(LANE_FINAL) --final
	$(CHECK_FLOORPLAN) drm_top $(TOP_FINAL) --final

chains:
	$(PYTHON) scripts/chain_check.py $(FINAL_NETLISTS)

scan-handoff:
	$(PYTHON) scripts/scan_handoff.py $(FINAL_NETLISTS) --out $(PHYS)/scan_handoff

# Worst path excerpts for the run record, one timing session for each level, mode and corner, read
# from the sign-off runs' databases, netlists and parasitics. Like the other checks here it names no
# sign-off target, because phys-checks runs it in a make of its own, which would start both sign-off
# runs again and empty their folders.
worst-paths:
	$(PYTHON) scripts/worst_paths.py --lane-run $(LANE_RUN) --top-run $(TOP_RUN) --lane-views $(LANE_VIEW_DIR) \
		--jobs $(THREADS) --out $(PHYS)/worst_paths

# These read the sign-off runs' netlists and parasitics, so they wait for both runs.
phys-checks: | signoff-lane signoff-top
	$(MAKE) -k flat-timing clock-hierarchy hold-buffers floorplan-final chains scan-handoff worst-paths

# Each check must fail on its planted fault with its own FAIL line. The kit's antenna reading must pass
# the late diode that the strict reading fails, because it counts a diode that Metal2 joins.
phys_expect_fail = mkdir -p $(PHYS) && $(1) > $(PHYS)/$(2).txt 2>&1; status=$$?; cat $(PHYS)/$(2).txt; \
	test $$status -ne 0 && grep -q '$(3)' $(PHYS)/$(2).txt

phys-bad-inputs: | signoff-lane signoff-top
	mkdir -p $(PHYS) && sed -E 's/^(sources\.VDD = \[)\[[^]]*\], /\1/' signoff/drm_top.toml > $(PHYS)/four_taps.toml
	$(PYTHON_EXE) scripts/plant_antenna.py $(PHYS)/bad_antenna_floating.gds
	$(PYTHON_EXE) scripts/plant_antenna.py $(PHYS)/bad_antenna_late_diode.gds --diode-on-metal2
	$(call phys_expect_fail,$(PYTHON) scripts/antenna_deck.py $(PHYS)/bad_antenna_floating.gds --reading kit \
		--out $(PHYS)/bad_antenna_kit,bad_antenna_kit,^ANTENNA kit FAIL: 7 markers on 1 gate shape)
	$(call phys_expect_fail,$(PYTHON) scripts/antenna_deck.py $(PHYS)/bad_antenna_late_diode.gds --reading strict \
		--out $(PHYS)/bad_antenna_strict,bad_antenna_strict,^ANTENNA strict FAIL: 7 markers on 1 gate shape)
	$(PYTHON) scripts/antenna_deck.py $(PHYS)/bad_antenna_late_diode.gds --reading kit --out $(PHYS)/late_diode_kit
	$(call phys_expect_fail,$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --modes func --plant-derate 15 --jobs 2 \
		--out $(PHYS)/bad_flat,bad_flat,^FAIL func slow: hold slack)
	$(call phys_expect_fail,$(PYTHON) scripts/clock_hierarchy.py $(PHYS)/bad_flat/arrivals_func_slow.tsv,bad_clock,^FAIL insertion)
	$(call phys_expect_fail,openroad -python -exit scripts/hold_buffers.py $(LANE_FINAL) --plant 5000,bad_hold,^FAIL drm_lane hold buffers)
	$(call phys_expect_fail,$(CHECK_FLOORPLAN) drm_top $(TOP_FINAL) --final --power-config $(PHYS)/four_taps.toml,bad_taps,^FAIL taps: VDD has 4 supply taps)
	$(call phys_expect_fail,$(PYTHON) scripts/chain_check.py $(FINAL_NETLISTS) --plant missing-lockup,bad_lockup,^FAIL lockup: chain [0-9]* passes)
	$(call phys_expect_fail,$(PYTHON) scripts/chain_check.py $(FINAL_NETLISTS) --plant stage1-end,bad_chain_end,^FAIL end: chain [0-9]* ends)
	$(call phys_expect_fail,$(PYTHON) scripts/chain_check.py $(FINAL_NETLISTS) --plant station-enable,bad_station_enable,^FAIL exception: u_ring_station)
	$(call phys_expect_fail,$(PYTHON) scripts/scan_handoff.py $(FINAL_NETLISTS) --plant-cut 100 --out $(PHYS)/bad_handoff,bad_handoff,^FAIL trace: drm_lane chain 1 breaks)
	$(call phys_expect_fail,$(PYTHON) scripts/worst_paths.py --lane-run $(LANE_RUN) --top-run $(TOP_RUN) --lane-views $(LANE_VIEW_DIR) \
		--only drm_top:func:slow:setup --plant-late-spef --out $(PHYS)/bad_worst_paths,bad_worst_paths,^FAIL drm_top_func_slow_setup: slack)

# ANTENNA DECK
# The kit's antenna deck reads the top's GDS, lanes included, as shipped and in the strict reading, side
# by side (about 20 minutes; the kit's reading peaks at 7.6 GB, the strict one at 4.1 GB). It needs only
# the GDS, so it runs beside the sign-off runs.
antenna-deck: $(TOP)/final.gds
	$(PYTHON) scripts/antenna_deck.py $< --top-cell drm_top --threads 2 --out $(PHYS)/antenna

# HAND-OFF VIEWS
# Each timing view, abstract and standalone SDC is written in an OpenROAD session of its own, one level,
# mode and corner at a time, so make -j runs them side by side. GDS, netlists and parasitics are those
# that sign-off read, and the scan files come from scripts/scan_handoff.py.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS := drm_lane drm_top
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typical := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
FINAL_STAGE_drm_lane := $(LANE_FINAL_STAGE)
FINAL_STAGE_drm_top := $(TOP_FINAL_STAGE)
LEVEL_VIEWS_drm_lane :=
LEVEL_VIEWS_drm_top := $(LANE_VIEWS)

# Timing views
# The top's views read the parasitics that sign-off extracted. The lane's shift views extract their own, as
# the lane's functional views do, and those are handed over as they are.
define top_timing_view
$(HANDOFF)/drm_top/drm_top_$(1)_$(2).lib: $(TOP_FINAL) $(LANE_VIEWS) $(TOP_RUN)/parasitics/$(CELL_CORNER_$(2)).spef \
		flow/write_handoff_lib.tcl constraints/drm_top/$(1).sdc constraints/drm_top/clocks.sdc
	$$(call run_stage,drm_top,flow/write_handoff_lib.tcl,handoff_$(1)_$(2),CORNERS=$(2) MODE=$(1) \
		FINAL_STAGE=$(TOP_FINAL_STAGE) SPEF=$(TOP_RUN)/parasitics/$(CELL_CORNER_$(2)).spef OUT=$$@)
endef

define lane_timing_views
$(HANDOFF)/drm_lane/drm_lane_shift_$(1).lib: $(LANE_FINAL) flow/write_handoff_lib.tcl constraints/drm_lane/shift.sdc \
		constraints/drm_lane/clocks.sdc
	$$(call run_stage,drm_lane,flow/write_handoff_lib.tcl,handoff_shift_$(1),CORNERS=$(1) MODE=shift \
		FINAL_STAGE=$(LANE_FINAL_STAGE) OUT=$$@)

$(HANDOFF)/drm_lane/drm_lane_func_$(1).lib: $(LANE_VIEW_DIR)/drm_lane_$(1).lib
	mkdir -p $$(@D) && cp $$< $$@
endef

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_timing_view,$(mode),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call lane_timing_views,$(corner))))

# Abstracts
$(HANDOFF)/drm_top/drm_top.lef: $(TOP_FINAL) $(LANE_VIEWS) flow/write_handoff_lef.tcl signoff/drm_top.toml flow/drm_top/settings.tcl
	$(call run_stage,drm_top,flow/write_handoff_lef.tcl,handoff_lef,FINAL_STAGE=$(TOP_FINAL_STAGE) OUT=$@)

$(HANDOFF)/drm_lane/drm_lane.lef: $(LANE_VIEW_DIR)/drm_lane.lef
	mkdir -p $(@D) && cp $< $@

# Standalone constraints
# A timed session at all three corners records the reference registers that the mode file picks. The
# written SDC is then timed in the same way and lands in the hand-off only when every worst slack agrees.
define standalone_sdc
$(BUILD)/$(1)/handoff/sdc_$(2).tsv: $(BUILD)/$(1)/$(FINAL_STAGE_$(1)).odb $(LEVEL_VIEWS_$(1)) flow/write_handoff_sdc.tcl \
		constraints/$(1)/$(2).sdc constraints/$(1)/clocks.sdc $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(CELL_CORNER_$(corner)).spef)
	$$(call run_stage,$(1),flow/write_handoff_sdc.tcl,handoff_sdc_$(2),CORNERS='$(HANDOFF_CORNERS)' MODE=$(2) \
		FINAL_STAGE=$(FINAL_STAGE_$(1)) SDC=constraints/$(1)/$(2).sdc SIGNOFF_RUN=$(BUILD)/signoff/$(1) OUT=$$@)

$(HANDOFF)/$(1)/sdc/$(1)_$(2).sdc: $(BUILD)/$(1)/handoff/sdc_$(2).tsv scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py write --level $(1) --mode $(2) --facts $$< --out $(BUILD)/$(1)/handoff/$(1)_$(2).sdc
	$$(call run_stage,$(1),flow/write_handoff_sdc.tcl,handoff_sdc_$(2)_standalone,CORNERS='$(HANDOFF_CORNERS)' MODE=$(2) \
		FINAL_STAGE=$(FINAL_STAGE_$(1)) SDC=$(BUILD)/$(1)/handoff/$(1)_$(2).sdc SIGNOFF_RUN=$(BUILD)/signoff/$(1) \
		OUT=$(BUILD)/$(1)/handoff/sdc_$(2)_standalone.tsv)
	$(PYTHON) scripts/handoff_sdc.py compare $$< $(BUILD)/$(1)/handoff/sdc_$(2)_standalone.tsv --label "$(1) $(2)" \
		> $(BUILD)/$(1)/handoff/sdc_$(2)_compare.txt; status=$$$$?; cat $(BUILD)/$(1)/handoff/sdc_$(2)_compare.txt; exit $$$$status
	mkdir -p $$(@D) && cp $(BUILD)/$(1)/handoff/$(1)_$(2).sdc $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(eval $(call standalone_sdc,$(level),$(mode)))))

# The comparison must fail on an SDC whose output budgets are 1 ns longer than the mode file's.
handoff-bad-sdc: $(BUILD)/drm_lane/handoff/sdc_func.tsv
	$(PYTHON) scripts/handoff_sdc.py write --level drm_lane --mode func --facts $< --plant-output-delay 1.0 \
		--out $(BUILD)/drm_lane/handoff/bad_func.sdc
	$(call run_stage,drm_lane,flow/write_handoff_sdc.tcl,handoff_bad_sdc,CORNERS='$(HANDOFF_CORNERS)' MODE=func \
		FINAL_STAGE=$(LANE_FINAL_STAGE) SDC=$(BUILD)/drm_lane/handoff/bad_func.sdc SIGNOFF_RUN=$(LANE_RUN) \
		OUT=$(BUILD)/drm_lane/handoff/bad_func.tsv)
	$(call phys_expect_fail,$(PYTHON) scripts/handoff_sdc.py compare $< $(BUILD)/drm_lane/handoff/bad_func.tsv \
		--label "drm_lane func planted",bad_handoff_sdc,^FAIL drm_lane func planted: [0-9]* worst slacks differ)

# The timing view has no internal pins, so its own SDC takes each budget from the port clock with the
# reference register's arrival at that corner added. The shift SDC names cells inside the top, so the
# views' SDC is written for the functional mode alone.
define view_sdc
$(HANDOFF)/drm_top/sdc/drm_top_func_$(1)_view.sdc: $(BUILD)/drm_top/handoff/sdc_func.tsv scripts/handoff_sdc.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sdc.py write --level drm_top --mode func --facts $$< --view-corner $(1) --out $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_sdc,$(corner))))

# Layout, netlists and parasitics
define level_copies
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/signoff/$(1)/layout/final.v
	mkdir -p $$(@D) && cp $$< $$@
endef

define spef_copy
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(BUILD)/signoff/$(1)/parasitics/$(CELL_CORNER_$(2)).spef
	mkdir -p $$(@D) && cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_copies,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spef_copy,$(level),$(corner)))))

$(HANDOFF)/scan/%: $(PHYS)/scan_handoff/%
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/doc/%.rst: doc/%.rst
	mkdir -p $(@D) && cp $< $@

HANDOFF_VIEWS := \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef \
			$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).lib)) \
		$(foreach mode,$(MODES),$(HANDOFF)/$(level)/sdc/$(level)_$(mode).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/drm_top/sdc/drm_top_func_$(corner)_view.sdc) \
	$(foreach file,chains.txt drm_top_test.stil x_sources.txt,$(HANDOFF)/scan/$(file)) \
	$(HANDOFF)/doc/integration.rst $(HANDOFF)/doc/interface.rst

handoff-views: $(HANDOFF_VIEWS)

# HAND-OFF READ-BACK
# Each view is read by the tool that consumes it, once every view is written. The manifest is written
# last and takes the run's name from the command line (make handoff RUN=run20).
READBACK := env PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_readback.py
RUN ?=

handoff-readback: $(HANDOFF_VIEWS) scripts/handoff_readback.py scripts/handoff_readback.tcl
	$(READBACK) $(HANDOFF) --jobs 2

# The read-back must fail on a top abstract 1 um wider than its stream, on a timing view cut in half and
# on a view SDC that leaves an output unconstrained.
handoff-bad-readback: $(HANDOFF_VIEWS) scripts/handoff_readback.py scripts/handoff_readback.tcl
	$(call phys_expect_fail,$(READBACK) $(HANDOFF) --plant lef-size --out $(PHYS)/bad_readback_lef,bad_readback_lef,^FAIL drm_top/drm_top.gds: die area)
	$(call phys_expect_fail,$(READBACK) $(HANDOFF) --plant truncate-liberty --out $(PHYS)/bad_readback_lib,bad_readback_lib,^FAIL drm_top/drm_top_func_slow.lib: read_liberty)
	$(call phys_expect_fail,$(READBACK) $(HANDOFF) --plant no-output-delay --out $(PHYS)/bad_readback_sdc,bad_readback_sdc,^FAIL drm_top/drm_top_func_slow.lib: unconstrained endpoints: 1 (tap_tdo))

handoff-manifest:
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --run "$(RUN)"

# The views read the sign-off runs' netlists and parasitics, so they start once both runs are done.
handoff: signoff
	$(MAKE) handoff-views handoff-bad-sdc
	$(MAKE) handoff-readback handoff-bad-readback
	$(MAKE) handoff-manifest

# RELEASE
# The release bars compare every recorded figure with the committed runs/signoff.csv, and signoff writes
# the record only in a run of its own. So a release takes a recorded run of the same build first
# (make record, then commit runs/signoff.csv), and then the hand-off on the release bars.
release:
	$(MAKE) handoff SIGNOFF_FLAGS=--release

record: record-lane record-top
	@failed="$$(ls $(BUILD)/signoff/*.record.failed 2>/dev/null)"; test -z "$$failed" || (echo "record failed: $$failed"; false)

record-lane: $(LANE)/$(LANE_FINAL_STAGE).odb $(LANE)/final.gds
	$(call signoff_run,drm_lane.record,signoff/drm_lane.toml -D build=$(BUILD),$(SIGNOFF_UNRECORDED) --record)

# Both runs write runs/signoff.csv at their end, so the top's waits for the lane's.
record-top: $(TOP)/$(TOP_FINAL_STAGE).odb $(TOP)/final.gds $(LANE_VIEWS) | record-lane
	$(call signoff_run,drm_top.record,signoff/drm_top.toml -D build=$(BUILD) -D stage=$(TOP_FINAL_STAGE) -D lane=$(LANE_VIEW_DIR),$(SIGNOFF_UNRECORDED) --record)

# UNIT TABLE
# The flow's synthesis of the same RTL with every module kept, so that cells can be counted by unit.
HIER := $(BUILD)/hier

$(HIER)/%/1_synth.v: $(TOP_RTL) design.json designs/drm_lane.json flow/%/config.mk constraints/%/func.sdc
	mkdir -p $(HIER)/$*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
		WORK_HOME=$(abspath $(HIER)/$*)/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
		SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize > $(HIER)/$*/synth.log 2>&1
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
		WORK_HOME=$(abspath $(HIER)/$*)/orfs PROJECT_ROOT=$(CURDIR) NUM_CORES=$(THREADS) \
		SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys >> $(HIER)/$*/synth.log 2>&1 \
		|| (tail -20 $(HIER)/$*/synth.log; false)
	cp $(HIER)/$*/$(call ORFS_RESULTS,$*)/1_2_yosys.v $@

unit-table: $(HIER)/drm_lane/1_synth.v $(HIER)/drm_top/1_synth.v $(LANE)/1_synth.v $(TOP)/1_synth.v
	$(PYTHON) scripts/unit_table.py --lane $(HIER)/drm_lane/1_synth.v --top $(HIER)/drm_top/1_synth.v \
		--lane-flat $(LANE)/1_synth.v --top-flat $(TOP)/1_synth.v --out doc/unit_sizes.rst

# LAYOUT PICTURE
# The README's picture of the top, drawn from the final DEF of both levels without wires or straps.
PICTURE ?= $(BUILD)/drm_top.png

layout-picture: $(TOP)/final.def $(LANE)/final.def $(LANE_VIEW_DIR)/drm_lane.lef
	$(PYTHON_EXE) scripts/layout_picture.py --top-def $(TOP)/final.def --lane-def $(LANE)/final.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
		$(LANE_VIEW_DIR)/drm_lane.lef --out $(PICTURE)

# TAP CURRENTS
# Current through each supply tap of the top at the signed-off load, for the integration notes, from the
# branch currents of sign-off's IR run.
tap-currents:
	$(PYTHON) scripts/tap_currents.py $(BUILD)/signoff/drm_top/ir

# CONTINUOUS INTEGRATION
# The lane runs through global placement, and the floorplan script holds that database to the rules.
# The top's early run reads its synthesized netlist without lane views, so paths into the lanes are
# judged only in the placed runs.
ci-model:
	$(PYTHON) model/gen_cases.py --check

ci-bench-top:
	signoff run signoff/drm_top.toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/drm_top.ci

ci-bench-lane:
	signoff run signoff/drm_lane.toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/drm_lane.ci

ci-lane: $(LANE)/5_global_place.odb
	$(CHECK_FLOORPLAN) drm_lane $<
	signoff run signoff/drm_lane.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/drm_lane.early

ci-top: $(TOP)/1_synth.v
	signoff run signoff/drm_top.toml -D build=$(BUILD) -D lane=$(BUILD)/no_lane_views --early $< --out $(BUILD)/signoff/drm_top.early

ci: ci-model ci-bench-top ci-bench-lane counter-cases ci-lane ci-top

# .ci/run starts the four parts as separate make processes.

clean:
	rm -rf $(LANE) $(TOP)
