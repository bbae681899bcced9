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
  COMMIT=$(G135_COMMIT)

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

# the bench at the grade's clock
G135_BENCH_DIR ?= $(G135_DIR)/bench
G135_PERIOD_NS := 7.40

.PHONY: g135-bench

g135-bench:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(G135_BENCH_DIR) BENCH_PERIOD_NS=$(G135_PERIOD_NS) \
	  BENCH_DESIGN=designs/cqm_135.json

# A rebuild of the grade's release-1.4.1 layout must give the same DEF, whose
# checksum (sha256sum of the DEF built at commit 8ac6b76) eco/grade_135_1_4_1.sha256 holds.
.PHONY: g135-check-frozen

g135-check-frozen:
	cd $(G135_DIR)/flow && sha256sum -c $(ROOT)/eco/grade_135_1_4_1.sha256
