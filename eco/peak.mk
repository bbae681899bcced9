# Peak-rate revision: the committed tree with the peak-rate patch, in a copy
# of its own, built by the same make targets with its output in build/peak

PEAK_DIR := $(BUILD)/peak
PEAK_SRC := $(PEAK_DIR)/src
PEAK_PATCH := eco/peak_rate.patch
PEAK_THREADS ?= 4
PYTHON ?= python3

# A copy is assembled beside its final place and synced into it by content,
# so a file that did not change keeps its date and make in the copy redoes
# only the stages whose inputs changed. Each call assembles in a folder of its
# own, so that two targets started together cannot spoil each other's copy.
# $(call patched_copy,DESTINATION,PATCH,COMMAND IN THE COPY)
define patched_copy
mkdir -p $(1)
set -o pipefail && \
stage=$$(mktemp -d $(dir $(1))stage.XXXXXX) && \
trap 'rm -rf $$stage' EXIT && \
git archive HEAD | tar -x -C $$stage && \
patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$stage < $(2) && \
(cd $$stage && $(3)) && \
rsync -rlpc --delete $$stage/ $(1)/
endef

# The peak-rate copy's cases come from its own patched model and are never
# committed.
.PHONY: peak-src

peak-src:
	$(call patched_copy,$(PEAK_SRC),$(PEAK_PATCH),PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out tests/cases > /dev/null)

# Make in the copy, with its build folder one level up, at build/peak. The
# copy has no build link of its own, and no checkout: it is given the commit
# that it was archived from, marked dirty if the patch differs from it.
PEAK_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- $(PEAK_PATCH)),-dirty)
# The release-1.1 netlist placed the match site at 65.6 % behind the base
# revision's screens. A screen every 40 um there brings it to 62.8 %; with
# one every 45 um, bit 23 of bank 1's write bus missed the SRAMs' slew limit.
PEAK_SCREEN_PITCH ?= match 40 bridge 50 parser 100
PEAK_MAKE = $(MAKE) --no-print-directory -C $(PEAK_SRC) BUILD=.. FLOW_THREADS=$(PEAK_THREADS) BACKEND_THREADS=$(PEAK_THREADS) UTILIZATION_TARGET=55 \
  SCREEN_PITCH="$(PEAK_SCREEN_PITCH)" COMMIT=$(PEAK_COMMIT)

.PHONY: peak-bench

peak-bench: peak-src
	$(PEAK_MAKE) bench BENCH_DIR=../bench BENCH_DESIGN=$(CURDIR)/designs/cqm_peak.json

# the flow targets of the copy, each as peak-TARGET
PEAK_FLOW := synth floorplan global-place place place-timing trial-route check-floorplan equiv \
             cts global-route route final gds views check-lef timing-reports clock-report scan-sim xcheck
PEAK_FLOW_TARGETS := $(addprefix peak-,$(PEAK_FLOW))

.PHONY: $(PEAK_FLOW_TARGETS)

$(PEAK_FLOW_TARGETS): peak-%: peak-src
	$(PEAK_MAKE) $*

# Pins, pin order, macros, outline and supply grid of the two revisions,
# from their DEFs. Any pair of DEFs from the floorplan on can be given.
COMPARE_BASE ?= $(FINAL_DEF)
COMPARE_PEAK ?= $(PEAK_DIR)/flow/final.def
COMPARE_LEFS = $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/*.lef)

.PHONY: compare-revisions

compare-revisions:
	$(PYTHON) scripts/compare_revisions.py --lef $(COMPARE_LEFS) -- $(COMPARE_BASE) $(COMPARE_PEAK)

# A rebuild of the release-1.4.1 layout must give the same DEF, whose checksum
# (sha256sum of the DEF built at commit 8ac6b76) eco/peak_1_4_1.sha256 holds.
.PHONY: peak-check-frozen

peak-check-frozen:
	cd $(PEAK_DIR)/flow && sha256sum -c $(ROOT)/eco/peak_1_4_1.sha256
