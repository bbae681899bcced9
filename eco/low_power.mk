# Base revision with the two-step rule read (level cqm_lp): the release-1.1
# RTL and model with eco/low_power.patch applied, in a copy of the committed
# tree, laid out again in full by the base revision's scripts at 115 MHz with
# its output in build/lp.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := eco/low_power.patch
LP_THREADS ?= 4

.PHONY: lp-src

lp-src:
	$(call patched_copy,$(LP_SRC),$(LP_PATCH),true)

LP_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- $(LP_PATCH)),-dirty)
# The step-B copy of the held keys, the carried step-A fields and the delayed
# row and enables add 648 flops, and the scan netlist fills the base
# outline to 53.4% where the base revision fills 50.7%.
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_SRC) BUILD=.. FLOW_THREADS=$(LP_THREADS) BACKEND_THREADS=$(LP_THREADS) \
  UTILIZATION_TARGET=54 COMMIT=$(LP_COMMIT)

# the flow targets of the copy, each as lp-TARGET
LP_FLOW := synth floorplan global-place place place-timing trial-route check-floorplan equiv \
           cts global-route route final gds views check-lef timing-reports clock-report scan-sim xcheck \
           power-sources
LP_FLOW_TARGETS := $(addprefix lp-,$(LP_FLOW))

.PHONY: $(LP_FLOW_TARGETS) lp-picture lp-paths lp-worst-cases lp-worst-power lp-compare-revisions lp-bench lp-lint lp-cases lp-read-rates

$(LP_FLOW_TARGETS): lp-%: lp-src
	$(LP_MAKE) $*

# pins, pin order, macros, outline and supply grid against the base layout
lp-compare-revisions:
	$(MAKE) --no-print-directory compare-revisions COMPARE_PEAK=$(LP_DIR)/flow/final.def

# the bench on the copy's RTL, at the level's classification latency
lp-bench: lp-src
	$(LP_MAKE) bench BENCH_DIR=../bench BENCH_DESIGN=$(CURDIR)/designs/cqm_lp.json

# Lint of the copy's RTL with every warning class on. The release-1.1 RTL
# is linted the same way, and the copy may give no warning that it does not.
LP_LINT = verilator --lint-only -Wall -Wno-fatal +define+FUNCTIONAL --top-module cqm $(BENCH_MODELS) \
  rtl/cqm_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/cqm_pkg.sv$$')
LP_LINT_LINES = grep -E '^%(Warning|Error)' $(1) | grep -v -E 'RM_IHPSG13|sg13g2_slgcp' | sed -E 's/:[0-9]+:[0-9]+:/:/' | sort -u > $(2)

lp-lint: lp-src
	$(LP_LINT) > $(LP_DIR)/lint_base.log 2>&1
	cd $(LP_SRC) && $(LP_LINT) > ../lint.log 2>&1
	$(call LP_LINT_LINES,$(LP_DIR)/lint_base.log,$(LP_DIR)/lint_base.txt)
	$(call LP_LINT_LINES,$(LP_DIR)/lint.log,$(LP_DIR)/lint.txt)
	@cat $(LP_DIR)/lint.txt
	@if grep -q '^%Error' $(LP_DIR)/lint.log || comm -23 $(LP_DIR)/lint.txt $(LP_DIR)/lint_base.txt | grep .; then \
	  echo "LINT FAIL: the lines above are new against release 1.1"; exit 1; fi
	@echo "LINT PASS: $$(wc -l < $(LP_DIR)/lint.txt) warnings, each also given by the release-1.1 RTL"

# The locked cases must come out of the copy's model unchanged.
lp-cases: lp-src
	cd $(LP_SRC) && rm -rf ../cases && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out ../cases > /dev/null
	diff -r $(LP_DIR)/cases tests/cases && echo "the copy's model gives the committed cases"

# step-A survival and step-B read rates of the model on the workload's table
lp-read-rates: lp-src
	cd $(LP_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/read_rates.py

# Power on a table that reads every macro in every cycle: the workload case
# with every rule opened by the copy's model, run through the sign-off
# command's power check alone on a configuration that differs from the
# level's only in that workload. Not a sign-off figure.
LP_WORST_DIR := $(LP_DIR)/worst

lp-worst-cases: lp-src
	rm -rf $(LP_WORST_DIR)/cases
	mkdir -p $(LP_WORST_DIR)
	cp -r tests/cases $(LP_WORST_DIR)/cases
	cd $(LP_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/worst_workload.py --out ../worst/cases

lp-worst-power: lp-worst-cases
	sed 's|^workload = "test=workload"$$|workload = "+test=workload +cases=$(LP_WORST_DIR)/cases"|' signoff/cqm_lp.toml > $(LP_WORST_DIR)/cqm_lp_worst.toml
	grep -q '^workload = "+test=workload +cases=$(LP_WORST_DIR)/cases"$$' $(LP_WORST_DIR)/cqm_lp_worst.toml
	signoff run $(LP_WORST_DIR)/cqm_lp_worst.toml -j $(SIGNOFF_THREADS) --only power --out $(LP_WORST_DIR)/signoff > $(LP_WORST_DIR)/signoff.log 2>&1; \
	  tail -3 $(LP_WORST_DIR)/signoff.log
	$(PYTHON) scripts/power_groups.py cqm_lp=$(BUILD)/signoff/cqm_lp open_table=$(LP_WORST_DIR)/signoff

# the layout picture of the documents
lp-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(LP_DIR)/flow/final.def PICTURE_OUT=doc/layout_lp.png

# slow-corner paths of the new stages on the placed design
lp-paths: $(LP_DIR)/flow/paths_place.txt

$(LP_DIR)/flow/paths_place.txt: $(LP_DIR)/flow/placed.def eco/low_power_paths.tcl
	ODB=$(LP_RESULTS)/3_place.odb SDC=constraints/cqm_func.sdc REPORT=$@ \
	  $(LAYOUT) -threads $(LP_THREADS) eco/low_power_paths.tcl > $(LP_DIR)/flow/paths_place.log 2>&1 || { tail -5 $(LP_DIR)/flow/paths_place.log; exit 1; }
	cat $@

# Site densities through the stages: the floorplan check on the placed design,
# after the tree and its repairs, and after the repairs of global routing
LP_RESULTS := $(LP_DIR)/flow/orfs/results/ihp-sg13g2/cqm/base
LP_STAGE_DEFS := $(LP_DIR)/flow/cts.def $(LP_DIR)/flow/global_route.def

$(LP_DIR)/flow/cts.def: $(LP_RESULTS)/4_cts.odb
	$(call SAVE_DEF,$<,$@)

$(LP_DIR)/flow/global_route.def: $(LP_RESULTS)/5_1_grt.odb
	$(call SAVE_DEF,$<,$@)

.PHONY: lp-check-stages

lp-check-stages: lp-src $(LP_STAGE_DEFS)
	echo "== placed"; $(LP_MAKE) check-floorplan CHECK_DEF=../flow/placed.def
	for stage in cts global_route; do \
	  echo "== $$stage"; AFTER_TREE=1 $(LP_MAKE) check-floorplan CHECK_DEF=../flow/$$stage.def || exit 1; \
	done

include eco/lp_compare.mk

# A rebuild of the release-1.4.1 layout must give the same DEF, whose checksum
# (sha256sum of the DEF built at commit 8ac6b76) eco/low_power_1_4_1.sha256 holds.
.PHONY: lp-check-frozen

lp-check-frozen:
	cd $(LP_DIR)/flow && sha256sum -c $(ROOT)/eco/low_power_1_4_1.sha256
