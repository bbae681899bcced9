# Hand-off views: GDS, netlist, LEF abstract, and Liberty and SPEF for each
# corner, each Liberty file from a session of its own, and the constraints of
# both modes written out against the final tree.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS = $(LAYOUT) -threads $(BACKEND_THREADS) flow/views.tcl
PYTHON ?= python3

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cqm_$(corner).spef)
VIEW_FILES := $(VIEWS_DIR)/cqm.gds $(VIEWS_DIR)/cqm.v $(VIEWS_DIR)/cqm.lef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/cqm_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cqm_$(corner).lib) $(VIEW_SPEFS)
TIMING_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing/cqm_$(mode)_$(corner).rpt))

.PHONY: check-lef timing-reports

views: $(VIEW_FILES) $(TIMING_REPORTS) $(VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/cqm.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/cqm.v: $(FINAL_ODB)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_NETLIST) $@

$(VIEW_SPEFS) &: $(FINAL_ODB) flow/finish_parasitics.tcl
	mkdir -p $(VIEWS_DIR)
	ODB=$< VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) -threads $(BACKEND_THREADS) flow/finish_parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1

$(VIEWS_DIR)/cqm_func.sdc $(VIEWS_DIR)/cqm_shift.sdc: $(VIEWS_DIR)/cqm_%.sdc: $(VIEWS_DIR)/cqm_slow.spef $(SDC_FILES) flow/views.tcl flow/corner_session.tcl
	CORNER=slow ODB=$(FINAL_ODB) SPEF=$< SDC=constraints/cqm_$*.sdc SDC_OUT=$@ $(VIEWS) > $@.log 2>&1

# The timing models come from the function constraints without their driving
# cells, which would otherwise count into every arc of the model.
$(VIEWS_DIR)/model.sdc: $(VIEWS_DIR)/cqm_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/cqm_%.lib: $(VIEWS_DIR)/cqm_%.spef $(VIEWS_DIR)/model.sdc flow/views.tcl flow/corner_session.tcl
	CORNER=$* ODB=$(FINAL_ODB) SPEF=$< SDC=$(VIEWS_DIR)/model.sdc LIB_OUT=$@ $(VIEWS) > $@.log 2>&1

# LEF abstract, checked against the outline of the final DEF before it
# replaces the last one. TopMetal2 belongs to the chip.
LEF_TOP_LAYER := TopMetal1
CHECK_LEF = $(PYTHON) scripts/check_lef.py --def $(FINAL_DEF) \
  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --top-layer $(LEF_TOP_LAYER)

$(VIEWS_DIR)/cqm.lef: $(VIEWS_DIR)/cqm_typ.spef $(VIEWS_DIR)/model.sdc $(FINAL_DEF) flow/views.tcl flow/corner_session.tcl flow/geometry.tcl \
  scripts/check_lef.py
	CORNER=typ ODB=$(FINAL_ODB) SPEF=$< SDC=$(VIEWS_DIR)/model.sdc LEF_OUT=$@.new $(VIEWS) > $@.log 2>&1
	$(CHECK_LEF) $@.new
	mv $@.new $@

check-lef:
	$(CHECK_LEF) $(VIEWS_DIR)/cqm.lef

# Timing reports of each mode at each corner, on the extracted layout
define timing_report
$(VIEWS_DIR)/timing/cqm_$(1)_$(2).rpt: $(VIEWS_DIR)/cqm_$(2).spef $(SDC_FILES) flow/timing_reports.tcl flow/corner_session.tcl
	mkdir -p $(VIEWS_DIR)/timing
	MODE=$(1) CORNER=$(2) ODB=$(FINAL_ODB) SPEF=$$< SDC=constraints/cqm_$(1).sdc REPORT=$$@ \
	  $(LAYOUT) -threads $(BACKEND_THREADS) flow/timing_reports.tcl > $$@.log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

timing-reports: $(TIMING_REPORTS)

# Checksums of the views, with the commit and the run that made them. A copy
# without a checkout is given its commit by the make that calls it.
COMMIT ?= $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)
VIEWS_DATE := $(shell date -u '+%Y-%m-%d %H:%M:%S UTC')

$(VIEWS_DIR)/MANIFEST: $(VIEW_FILES) $(TIMING_REPORTS) scripts/manifest.py
	$(PYTHON) scripts/manifest.py --views $(VIEWS_DIR) --commit "$(COMMIT)" --date "$(VIEWS_DATE)" \
	  --database $(FINAL_ODB) --def $(FINAL_DEF) --output $@
