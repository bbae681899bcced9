# Layout flow of cqm: synthesis, floorplan, placement, checks and the CI run

ROOT ?= $(abspath .)
BUILD ?= build
include $(ROOT)/tools/tools.mk

FLOW_DIR := $(BUILD)/flow
FLOW_THREADS ?= 4
DESC_PER_PASS ?= 4
RTL_FILES ?= rtl/cqm_pkg.sv $(filter-out rtl/cqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LAYOUT_SDC := constraints/cqm_layout.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# OpenROAD-flow-scripts with our hooks; synthesis is ours, so its results are
# handed in and marked old.
SYNTH_DIR := $(FLOW_DIR)/synth
RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/cqm/base

# the routed layout that the views, the checks after routing and sign-off read
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
FINAL_NETLIST := $(RESULTS)/6_final.v
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(FLOW_DIR)/orfs \
  CQM_ROOT=$(ROOT) CQM_NETLIST=$(ROOT)/$(SYNTH_DIR)/cqm.v \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  -o $(ROOT)/$(RESULTS)/1_2_yosys.v -o $(ROOT)/$(RESULTS)/1_2_yosys.sdc
FLOW_SCRIPTS := flow/config.mk $(addprefix flow/,geometry.tcl tracks.tcl pins.tcl macros.tcl keepouts.tcl rows.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl repair.tcl port_buffers.tcl write_def.tcl)
SAVE_DEF = ODB=$(1) DEF=$(2) $(LAYOUT) flow/write_def.tcl > $(2).log 2>&1

.PHONY: synth synth-sizes floorplan global-place place place-timing trial-route check-floorplan flow-ci equiv early

# synthesis
synth: $(SYNTH_DIR)/cqm.v

$(SYNTH_DIR)/cqm.v: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(DESC_PER_PASS) $(LAYOUT_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1

# cells, flops and area per unit at the size parameter's planned value and ends
synth-sizes: $(FLOW_DIR)/unit_sizes.tsv

$(FLOW_DIR)/synth_d%/units.tsv: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	mkdir -p $(dir $@)
	$(SYNTH) $(dir $@) $* $(LAYOUT_SDC) $(RTL_FILES) > $(dir $@)synth.log 2>&1

$(FLOW_DIR)/unit_sizes.tsv: $(FLOW_DIR)/synth_d2/units.tsv $(FLOW_DIR)/synth_d4/units.tsv $(FLOW_DIR)/synth_d5/units.tsv
	python3 scripts/unit_sizes.py $^ > $@
	cat $@

# floorplan: outline, pins, macros, rows, scan flops and grid
floorplan: $(FLOW_DIR)/floorplan.def

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/cqm.v
	mkdir -p $(RESULTS)
	cp $< $@
	echo "source $(ROOT)/$(LAYOUT_SDC)" > $(RESULTS)/1_2_yosys.sdc

$(FLOW_DIR)/floorplan.def: $(RESULTS)/1_2_yosys.v $(FLOW_SCRIPTS) $(SDC_FILES)
	$(ORFS) do-1_synth do-floorplan
	$(call SAVE_DEF,$(RESULTS)/2_floorplan.odb,$@)

# global placement with the scan chains stitched
global-place: $(FLOW_DIR)/global_place.def

$(FLOW_DIR)/global_place.def: $(FLOW_DIR)/floorplan.def
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call SAVE_DEF,$(RESULTS)/3_3_place_gp.odb,$@)

# repair and detailed placement
place: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/global_place.def
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call SAVE_DEF,$(RESULTS)/3_place.odb,$@)

# placed timing at the slow corner, in function mode
place-timing: $(FLOW_DIR)/timing_place.txt

$(FLOW_DIR)/timing_place.txt: $(FLOW_DIR)/placed.def flow/report_timing.tcl
	ODB=$(RESULTS)/3_place.odb SDC=constraints/cqm_func.sdc REPORT=$@ $(LAYOUT) -threads $(FLOW_THREADS) flow/report_timing.tcl > $(FLOW_DIR)/timing_place.log 2>&1
	head -3 $@

# trial global route of the placed design, for congestion
trial-route: $(FLOW_DIR)/trial_route.txt

$(FLOW_DIR)/trial_route.txt: $(FLOW_DIR)/placed.def flow/trial_route.tcl
	ODB=$(RESULTS)/3_place.odb REPORT=$@ $(LAYOUT) -threads $(FLOW_THREADS) flow/trial_route.tcl > $(FLOW_DIR)/trial_route.log 2>&1
	cat $@

# A rebuild of the base revision's release-1.4.1 layout must give the same DEF,
# whose checksum (sha256sum of the DEF built at commit 8ac6b76)
# flow/final_1_4_1.sha256 holds.
.PHONY: check-frozen

check-frozen:
	cd $(FLOW_DIR) && sha256sum -c $(ROOT)/flow/final_1_4_1.sha256

# the floorplan and scan targets on a placed DEF (default: the last one)
CHECK_DEF ?= $(FLOW_DIR)/placed.def
CHECK_NETLIST ?= $(SYNTH_DIR)/cqm.v
UTILIZATION_TARGET ?= 51
check-floorplan:
	UTILIZATION_TARGET=$(UTILIZATION_TARGET) DEF=$(CHECK_DEF) SDC=$(LAYOUT_SDC) SYNTH_NETLIST=$(CHECK_NETLIST) openroad -exit -no_init scripts/check_floorplan.tcl

# equivalence of the placed netlist with the RTL
EQUIV_NETLIST ?= $(RESULTS)/3_place.odb
equiv: $(FLOW_DIR)/placed.def
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(FLOW_DIR)/equiv $(DESC_PER_PASS) $(SYNTH_DIR)/stages $(RTL_FILES)

# sign-off's early checks on the placed DEF
early: $(FLOW_DIR)/placed.def
	signoff run signoff/cqm.toml --early $<

# CI: the flow through global placement and the legalization after it, the
# floorplan check, equivalence of the placed netlist and early sign-off. The
# keep-outs and the grid are judged on legal places only.
flow-ci: $(FLOW_DIR)/placed.def
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_DIR)/placed.def CHECK_NETLIST=$(SYNTH_DIR)/cqm.v
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
include $(ROOT)/flow/backend.mk
