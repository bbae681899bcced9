# The 2,048-descriptor derivative (level cqm_2k): the release-1.1 RTL and
# model with eco/depth_2k.patch, and its own floorplan with
# eco/depth_2k_layout.patch, in a copy of the committed tree in build/2k.
# The 1024x64 queue macro takes the place of the 512x64 wherever the flow,
# the scripts and the bench name it. Its cases come from the copy's own
# model and are never committed.

D2K_DIR := $(BUILD)/2k
D2K_SRC := $(D2K_DIR)/src
D2K_PATCH := eco/depth_2k.patch
D2K_LAYOUT_PATCH := eco/depth_2k_layout.patch
D2K_THREADS ?= 4
D2K_BASE_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
D2K_QUEUE_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist

.PHONY: 2k-src

2k-src:
	$(call patched_copy,$(D2K_SRC),$(D2K_PATCH),\
	  grep -rl --null $(D2K_BASE_MACRO) flow scripts tools tb | xargs -0 sed -i 's/$(D2K_BASE_MACRO)/$(D2K_QUEUE_MACRO)/g' && \
	  { [ ! -s $(ROOT)/$(D2K_LAYOUT_PATCH) ] || patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(ROOT)/$(D2K_LAYOUT_PATCH); } && \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out tests/cases > /dev/null)

D2K_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain -- $(D2K_PATCH) $(D2K_LAYOUT_PATCH)),-dirty)
D2K_MAKE = $(MAKE) --no-print-directory -C $(D2K_SRC) BUILD=.. FLOW_THREADS=$(D2K_THREADS) BACKEND_THREADS=$(D2K_THREADS) \
  COMMIT=$(D2K_COMMIT)

# the bench on the copy's RTL and cases, at the level's depth
.PHONY: 2k-bench

2k-bench: 2k-src
	$(D2K_MAKE) bench BENCH_DIR=../bench BENCH_DESIGN=$(CURDIR)/designs/cqm_2k.json

# the flow targets of the copy, each as 2k-TARGET
D2K_FLOW := synth floorplan global-place place place-timing trial-route check-floorplan equiv \
            cts global-route route final gds views check-lef timing-reports clock-report scan-sim xcheck \
            power-sources
D2K_FLOW_TARGETS := $(addprefix 2k-,$(D2K_FLOW))

.PHONY: $(D2K_FLOW_TARGETS)

$(D2K_FLOW_TARGETS): 2k-%: 2k-src
	$(D2K_MAKE) $*

# slow-corner paths of the queue macros on the placed design, with the early
# clock branch that their reads need
D2K_RESULTS := $(D2K_DIR)/flow/orfs/results/ihp-sg13g2/cqm/base
# The read keeps what the other paths keep through the tree and the routes:
# the setup repair's 0.3 ns, the tree's skew bound of 0.25 ns, and 0.2 ns for
# the clock slew and variation on the macro's own branch.
D2K_EARLY_MARGIN ?= 0.75

.PHONY: 2k-paths

2k-paths: $(D2K_DIR)/flow/paths_place.txt

$(D2K_DIR)/flow/paths_place.txt: $(D2K_DIR)/flow/placed.def eco/depth_2k_paths.tcl
	ODB=$(D2K_RESULTS)/3_place.odb SDC=constraints/cqm_func.sdc REPORT=$@ EARLY_CLOCK_MARGIN=$(D2K_EARLY_MARGIN) \
	  $(LAYOUT) -threads $(D2K_THREADS) eco/depth_2k_paths.tcl > $(D2K_DIR)/flow/paths_place.log 2>&1 || { tail -5 $(D2K_DIR)/flow/paths_place.log; exit 1; }
	cat $@

# the layout picture of the documents
.PHONY: 2k-picture

2k-picture: 2k-src
	$(D2K_MAKE) picture PICTURE_OUT=$(ROOT)/doc/layout_2k.png

# Site densities through the stages: the floorplan check on the placed design,
# after the tree and its repairs, and after the repairs of global routing
D2K_STAGE_DEFS := $(D2K_DIR)/flow/cts.def $(D2K_DIR)/flow/global_route.def

$(D2K_DIR)/flow/cts.def: $(D2K_RESULTS)/4_cts.odb
	$(call SAVE_DEF,$<,$@)

$(D2K_DIR)/flow/global_route.def: $(D2K_RESULTS)/5_1_grt.odb
	$(call SAVE_DEF,$<,$@)

.PHONY: 2k-check-stages

2k-check-stages: 2k-src $(D2K_STAGE_DEFS)
	echo "== placed"; $(D2K_MAKE) check-floorplan CHECK_DEF=../flow/placed.def
	for stage in cts global_route; do \
	  echo "== $$stage"; AFTER_TREE=1 $(D2K_MAKE) check-floorplan CHECK_DEF=../flow/$$stage.def || exit 1; \
	done

# A rebuild of the release-1.4.1 layout must give the same DEF, whose checksum
# (sha256sum of the DEF built at commit 8ac6b76) eco/depth_2k_1_4_1.sha256 holds.
.PHONY: 2k-check-frozen

2k-check-frozen:
	cd $(D2K_DIR)/flow && sha256sum -c $(ROOT)/eco/depth_2k_1_4_1.sha256
