# 135 MHz speed grade (level cqm_135): the release-1.1 RTL of the base
# revision laid out again at a core period of 7.40 ns, in a copy of the
# committed tree with eco/grade_135.patch applied, built by the same make
# targets with its output in build/g135. The patch points the copy's flow at
# the grade's constraints and adds its own settings; the scripts of cqm and
# cqm_peak stay as they are.

G135_DIR := $(BUILD)/g135
G135_SRC := $(G135_DIR)/src
G135_PATCH := eco/grade_135.patch
G135_THREADS ?= 4

.PHONY: g135-src

g135-src:
	$(call patched_copy,$(G135_SRC),$(G135_PATCH),true)

G135_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- $(G135_PATCH) eco/grade_135_macro_clock.tcl constraints),-dirty)
G135_MAKE = $(MAKE) --no-print-directory -C $(G135_SRC) BUILD=.. FLOW_THREADS=$(G135_THREADS) BACKEND_THREADS=$(G135_THREADS) \
  LAYOUT_SOURCE=flow COMMIT=$(G135_COMMIT)

# the flow targets of the copy, each as g135-TARGET
G135_FLOW := synth floorplan global-place place place-timing trial-route check-floorplan equiv \
             cts global-route route final gds views check-lef timing-reports clock-report scan-sim xcheck \
             power-sources
G135_FLOW_TARGETS := $(addprefix g135-,$(G135_FLOW))

.PHONY: $(G135_FLOW_TARGETS) g135-compare

$(G135_FLOW_TARGETS): g135-%: g135-src
	$(G135_MAKE) $*

# pins, pin order, macros, outline and supply grid against the base layout
g135-compare:
	$(MAKE) --no-print-directory compare-revisions COMPARE_PEAK=$(G135_DIR)/flow/final.def

# Site densities through the stages: the floorplan check on the placed design,
# after the tree and its repairs, and after the repairs of global routing
G135_RESULTS := $(G135_DIR)/flow/orfs/results/ihp-sg13g2/cqm/base
G135_STAGE_DEFS := $(G135_DIR)/flow/cts.def $(G135_DIR)/flow/global_route.def

$(G135_DIR)/flow/cts.def: $(G135_RESULTS)/4_cts.odb
	$(call SAVE_DEF,$<,$@)

$(G135_DIR)/flow/global_route.def: $(G135_RESULTS)/5_1_grt.odb
	$(call SAVE_DEF,$<,$@)

.PHONY: g135-check-stages

g135-check-stages: g135-src $(G135_STAGE_DEFS)
	echo "== placed"; $(G135_MAKE) check-floorplan CHECK_DEF=../flow/placed.def
	for stage in cts global_route; do \
	  echo "== $$stage"; AFTER_TREE=1 $(G135_MAKE) check-floorplan CHECK_DEF=../flow/$$stage.def || exit 1; \
	done

# The bench at the grade's clock, judged by the acknowledge window of that
# clock (scripts/ack_window.py): the bench's own window of 8 to 10 control
# edges was worked out for 115 MHz, and the bench is locked for this release.
G135_BENCH_DIR ?= $(G135_DIR)/bench
G135_PERIOD_NS := 7.40

.PHONY: g135-bench

g135-bench: scripts/ack_window.py
	mkdir -p $(G135_BENCH_DIR)
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(G135_BENCH_DIR)
	for run in $(BENCH_RUNS); do \
	  $(G135_BENCH_DIR)/cqm_tb_sim +test=$$run +period_ns=$(G135_PERIOD_NS) +error_limit=1000000 > $(G135_BENCH_DIR)/$$run.log 2>&1; \
	done
	grep -h '^FIGURE' $(addprefix $(G135_BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))) | sort -u
	$(PYTHON) scripts/ack_window.py --logs $(G135_BENCH_DIR) $(BENCH_RUNS)

# Power and static drop of the grade on the workload, from our own scripts:
# sign-off's power check runs the bench at the SDC's period, where the bench
# stops on the acknowledge window. The same steps on the base layout
# (power-estimate) are held against sign-off's own figures for it.
POWER_SIM_DIR := $(BUILD)/power_sim
POWER_CELLS := $(POWER_SIM_DIR)/cells.v
POWER_TYP_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SOURCES := signoff/cqm_power.toml
G135_NETLIST := $(G135_RESULTS)/6_final.v

# cell models from the Liberty, since the routed netlist runs in the simulator only with those
$(POWER_CELLS): $(POWER_TYP_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $@.log 2>&1

# With tracing on, the simulator's compiler stops on this bench with an
# internal error, so a copy of the netlist counts its own toggles.
$(POWER_SIM_DIR)/g135/netlist.v: $(G135_NETLIST)
$(POWER_SIM_DIR)/base/netlist.v: $(FINAL_NETLIST)

$(POWER_SIM_DIR)/%/netlist.v: scripts/power_toggles.py
	mkdir -p $(@D)
	$(PYTHON) scripts/power_toggles.py instrument $(filter %.v,$^) --out $@ --names $(@D)/nets.txt

# The counting code is compiled file by file without optimization: grouped
# and optimized, the C++ took over ten minutes, and the run takes two.
$(POWER_SIM_DIR)/%/obj/cqm_power_sim: $(POWER_SIM_DIR)/%/netlist.v $(POWER_CELLS) $(BENCH_TB) tb/sg13g2_slgcp_1.v
	verilator --binary --timing -j 4 --output-groups 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  +define+FUNCTIONAL --top-module cqm_tb -Itb --Mdir $(@D) -o cqm_power_sim \
	  $(POWER_CELLS) $(BENCH_MODELS) $< rtl/cqm_pkg.sv tb/cqm_tb.sv \
	  > $(POWER_SIM_DIR)/$*/build.log 2>&1 || { tail -20 $(POWER_SIM_DIR)/$*/build.log; exit 1; }

# $(call power_estimate,SIM,PERIOD,DEF,SDC,SPEF,OUT): the workload once to
# find its stream window, again to count toggles over that window, then
# power and drop in OpenROAD. With the same activities and parasitics of the
# base layout, the layout tool's power report gave the scan flops 12.05 mW of
# internal power and OpenROAD's 20.96 mW, which put the whole estimate 10%
# under sign-off's figure; OpenROAD reads the DEF, not the layout tool's
# database.
define power_estimate
mkdir -p $(6)
sim=$(POWER_SIM_DIR)/$(1)/obj/cqm_power_sim; \
$$sim +test=workload +period_ns=$(2) +error_limit=1000000 > $(POWER_SIM_DIR)/$(1)/workload.log 2>&1 || exit 1; \
$(PYTHON) scripts/ack_window.py --logs $(POWER_SIM_DIR)/$(1) workload || exit 1; \
start=$$(awk '$$2 == "stream_start_ns" {print $$3}' $(POWER_SIM_DIR)/$(1)/workload.log); \
end=$$(awk '$$2 == "stream_end_ns" {print $$3}' $(POWER_SIM_DIR)/$(1)/workload.log); \
if [ -z "$$start" ] || [ -z "$$end" ]; then echo "no stream window in $(POWER_SIM_DIR)/$(1)/workload.log"; exit 1; fi; \
rm -f $(6)/toggles.txt $(6)/activity.txt; \
$$sim +test=workload +period_ns=$(2) +error_limit=1000000 +toggles=$(6)/toggles.txt \
  +window_start_ns=$$start +window_end_ns=$$end > $(6)/toggles.log 2>&1 || exit 1; \
grep '^POWER' $(6)/toggles.log
$(PYTHON) scripts/power_toggles.py activity $(6)/toggles.txt --names $(POWER_SIM_DIR)/$(1)/nets.txt --out $(6)/activity.txt
DEF=$(3) SDC=$(4) SPEF=$(5) ACTIVITY=$(6)/activity.txt SOURCES=$(POWER_SOURCES) OUT=$(6) \
  openroad -exit -no_init -threads 4 scripts/power_estimate.tcl > $(6)/power_estimate.log 2>&1 || { tail -5 $(6)/power_estimate.log; exit 1; }
cat $(6)/figures.txt
endef

.PHONY: g135-power-estimate power-estimate

g135-power-estimate: $(POWER_SIM_DIR)/g135/obj/cqm_power_sim
	$(call power_estimate,g135,$(G135_PERIOD_NS),$(G135_DIR)/flow/final.def,constraints/cqm_135_func.sdc,$(G135_DIR)/views/cqm_typ.spef,$(G135_DIR)/power_estimate)

power-estimate: $(POWER_SIM_DIR)/base/obj/cqm_power_sim
	$(call power_estimate,base,$(BENCH_PERIOD_NS),$(FINAL_DEF),constraints/cqm_func.sdc,$(VIEWS_DIR)/cqm_typ.spef,$(BUILD)/power_estimate)
