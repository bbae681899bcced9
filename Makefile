# CQM build: models, bench, flow to GDS, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(abspath .)
BUILD := build


include model/cases.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/scan.mk
include tb/xcheck.mk
include eco/peak.mk
include eco/grade_135.mk
include eco/low_power.mk
include eco/depth_2k.mk
include eco/depth_2k_rtl.mk
include eco/depth_2k_bench.mk
include eco/depth_2k_compare.mk

SIGNOFF_THREADS ?= 7
SIGNOFF_PARALLEL ?= 2
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_OPTIONS ?=

.PHONY: help ci ci-function ci-peak ci-g135 ci-lp ci-2k model-tools signoff layouts

# the model checker comes from the distribution's packages
model-tools:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }

model: model-tools

help:
	@echo "make model      Murphi models of the queue manager (outside CI)"
	@echo "make cases      regenerate tests/cases and compare with the committed ones"
	@echo "make bench      run the testbench in the simulator"
	@echo "make ack-faults the acknowledge window against broken copies of the crossing (outside CI)"
	@echo "make ci         what CI runs"
	@echo "make signoff    rebuild every level from a clean checkout and sign off"
	@echo "make lp-compare cqm_lp against the release-1.1 RTL (outside CI)"
	@echo "make 2k-compare cqm_2k against the release-1.1 RTL (outside CI)"
	@echo "make release    the release bars on the layouts that make signoff built"

# The bench at both core periods on the RTL and on copies whose register
# crossing is one control edge longer or shorter; each copy must fail
.PHONY: ack-faults

ack-faults:
	$(PYTHON) scripts/ack_faults.py --pdk-root $(PDK_ROOT) --work $(BUILD)/ack_faults

# function checks of the sign-off command on the sources alone
ci-function:
	signoff run signoff/cqm.toml -j $(SIGNOFF_THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-function

# The peak-rate revision: its patched copy, with the cases from its own
# model, its configuration and its bench. Each other level's copy is built by
# its own part below, so a patch that no longer applies fails CI.
ci-peak: peak-src
	signoff validate signoff/cqm_peak.toml
	$(MAKE) --no-print-directory peak-bench

# the 135 MHz grade: its configuration; its flow through placement, with the
# floorplan and scan check and the equivalence of its placed netlist; the
# sign-off command's early checks (lock, constraints, taps) on its placed
# design; and its bench at 7.40 ns
ci-g135: g135-src
	signoff validate signoff/cqm_135.toml
	$(G135_MAKE) place
	$(G135_MAKE) check-floorplan CHECK_DEF=../flow/placed.def CHECK_NETLIST=../flow/synth/cqm.v
	$(G135_MAKE) equiv
	signoff run signoff/cqm_135.toml --early $(G135_DIR)/flow/placed.def
	$(MAKE) --no-print-directory g135-bench

# the level with the two-step rule read: its copy's lint and cases, its
# flow through placement with the floorplan and scan check and the
# equivalence of its placed netlist, the sign-off command's early checks on
# its placed design, its bench, and the short comparison with release 1.1
ci-lp: lp-src
	signoff validate signoff/cqm_lp.toml
	$(MAKE) --no-print-directory lp-lint lp-cases
	$(LP_MAKE) place
	$(LP_MAKE) check-floorplan CHECK_DEF=../flow/placed.def CHECK_NETLIST=../flow/synth/cqm.v
	$(LP_MAKE) equiv
	signoff run signoff/cqm_lp.toml --early $(LP_DIR)/flow/placed.def
	$(MAKE) --no-print-directory lp-bench lp-compare-short

# the 2,048-descriptor derivative: its copy's lint, its flow through
# placement with the floorplan and scan check, the queue macros' paths and
# the equivalence of its placed netlist, the sign-off command's early checks
# on its placed design, its bench and the bench built for the wrong depth,
# and the short comparison with release 1.1
ci-2k: 2k-src
	signoff validate signoff/cqm_2k.toml
	$(MAKE) --no-print-directory 2k-lint
	$(D2K_MAKE) place
	$(D2K_MAKE) check-floorplan CHECK_DEF=../flow/placed.def CHECK_NETLIST=../flow/synth/cqm.v
	$(MAKE) --no-print-directory 2k-paths
	$(D2K_MAKE) equiv
	signoff run signoff/cqm_2k.toml --early $(D2K_DIR)/flow/placed.def
	$(MAKE) --no-print-directory 2k-bench 2k-bench-depth 2k-compare-short

# The function checks, the peak-rate copy and the four flows are independent,
# so they run side by side, three at a time, each in a make of its own with
# its own log. A shared job server would let the layout flow start a stage
# before the one it reads.
CI_PARTS := cases-check ci-function ci-peak flow-ci ci-g135 ci-lp ci-2k
CI_LOGS := $(BUILD)/ci

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	printf '%s\n' $(CI_PARTS) | xargs -P 3 -I PART \
	  sh -c '$(MAKE) --no-print-directory PART > $(CI_LOGS)/PART.log 2>&1; echo $$? > $(CI_LOGS)/PART.status'
	@failed=""; \
	for part in $(CI_PARTS); do \
	  echo "=== $$part"; cat $(CI_LOGS)/$$part.log; \
	  [ "$$(cat $(CI_LOGS)/$$part.status 2> /dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; \
	echo "CI PASSED: $(CI_PARTS)"

# Every level from a clean checkout to GDS and views, the sign-off command on
# each, and the project's own checks. The five layouts are built side by
# side. The sign-off runs go two at a time, seven threads each: two took
# 36.7 GB together at their peak in run 11, and one alone 19.5 GB.
# The DEF checksums of the five release-1.4 layouts are checked after all
# layouts are built. SIGNOFF_OPTIONS=--record renews runs/signoff.csv from
# the run. A failing step does not stop the others, and
# the last line names those that failed.
OWN_CHECKS := check-floorplan check-lef clock-report scan-sim xcheck check-frozen \
              peak-check-floorplan peak-check-lef peak-clock-report peak-scan-sim peak-xcheck \
              compare-revisions peak-check-frozen g135-check-frozen lp-check-frozen 2k-check-frozen \
              g135-bench g135-check-stages g135-check-lef g135-clock-report g135-scan-sim g135-xcheck g135-compare \
              lp-lint lp-cases lp-read-rates lp-check-stages lp-check-lef lp-clock-report lp-scan-sim lp-xcheck \
              lp-compare-revisions lp-compare lp-compare-fault \
              2k-lint 2k-paths 2k-check-stages 2k-check-lef 2k-clock-report 2k-scan-sim 2k-xcheck \
              2k-bench-depth 2k-bench-faults 2k-bench-indices 2k-compare 2k-compare-self 2k-compare-fault
SIGNOFF_LOGS := $(BUILD)/signoff/logs
LEVELS := cqm cqm_peak cqm_135 cqm_lp cqm_2k

.PHONY: base-layout peak-layout g135-layout lp-layout 2k-layout release

base-layout:
	$(MAKE) -j1 final views power-sources

peak-layout:
	$(MAKE) -j1 peak-final peak-gds peak-views

g135-layout:
	$(MAKE) -j1 g135-final g135-views

lp-layout:
	$(MAKE) -j1 lp-final lp-views lp-power-sources

2k-layout:
	$(MAKE) -j1 2k-final 2k-views 2k-power-sources

layouts:
	$(MAKE) -j5 base-layout peak-layout g135-layout lp-layout 2k-layout

# $(call signoff_levels,OPTIONS,LOG PREFIX): the levels, SIGNOFF_PARALLEL at a
# time, then each level's verdict. LEVEL in OPTIONS stands for the level's
# name. Exits 0 when every level says SIGNOFF PASS, 2 when the others only
# have pending items (SIGNOFF OPEN), and 1 otherwise.
define signoff_levels
mkdir -p $(SIGNOFF_LOGS); \
printf '%s\n' $(LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I LEVEL \
  sh -c 'signoff run signoff/LEVEL.toml -j $(SIGNOFF_THREADS) $(1) > $(SIGNOFF_LOGS)/$(2)LEVEL.log 2>&1'; \
status=0; \
for level in $(LEVELS); do \
  verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$(2)$$level.log 2> /dev/null); echo "$$verdict"; \
  case "$$verdict" in \
    "SIGNOFF PASS $$level:"* | "SIGNOFF PASS $$level "*) ;; \
    "SIGNOFF OPEN $$level:"* | "SIGNOFF OPEN $$level "*) [ $$status = 1 ] || status=2 ;; \
    *) echo "$$level: no verdict of SIGNOFF PASS or OPEN"; status=1 ;; \
  esac; \
done; \
exit $$status
endef

signoff: layouts
	@failed=""; open=""; \
	( $(call signoff_levels,$(SIGNOFF_OPTIONS),) ); case $$? in 0) ;; 2) open=" signoff" ;; *) failed=" signoff" ;; esac; \
	for step in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAILED:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "MAKE SIGNOFF OPEN: pending items in a level, every own check passed"; exit 2; fi; \
	echo "MAKE SIGNOFF PASSED"

# The release bars on the layouts that make signoff built
release:
	@( $(call signoff_levels,--release --out $(BUILD)/signoff/release-LEVEL,release-) ) && echo "RELEASE PASSED" || { echo "RELEASE FAILED"; exit 1; }
