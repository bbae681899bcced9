# Release 1.1 of the base revision: a metal-only change of the release-1.0
# layout. That layout is rebuilt in a copy of the committed tree with the
# release-1.0 RTL put back by eco/release_1_0.patch, and must equal the one
# that was handed off, whose DEF checksum eco/release_1_0.sha256 holds.

R10_DIR := $(BUILD)/r10
R10_SRC := $(R10_DIR)/src
R10_PATCH := eco/release_1_0.patch
R10_RESULTS := $(R10_DIR)/flow/orfs/results/ihp-sg13g2/cqm/base
R10_MAKE = $(MAKE) --no-print-directory -C $(R10_SRC) BUILD=.. LAYOUT_SOURCE=flow COMMIT=$(shell git rev-parse HEAD)-release-1.0

.PHONY: r10-src r10-layout r10-check

r10-src:
	$(call patched_copy,$(R10_SRC),$(R10_PATCH),true)

# the same targets and thread counts as the base layout of release 1.0
r10-layout: r10-src
	$(R10_MAKE) final
	$(MAKE) --no-print-directory r10-check

r10-check:
	cd $(R10_DIR)/flow && sha256sum -c $(ROOT)/eco/release_1_0.sha256

# The metal-only change, as stages on the rebuilt layout. Each stage runs
# again when the content of its inputs or its settings change.
ECO_DIR := $(BUILD)/eco
ECO_START_ODB := $(R10_RESULTS)/6_final.odb
ECO_START_DEF := $(R10_DIR)/flow/final.def
ECO_THREADS ?= 4
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef)

## ECO settings
# Tap of pop_rel_ready for the transfer gate: after the port's hold buffer
ECO_READY_TAP ?= net24596
# Spare group beside the REG_ID read-back select
ECO_ID_SPARE_GROUP ?= spare_12
ECO_SETTINGS = ECO_READY_TAP=$(ECO_READY_TAP) ECO_ID_SPARE_GROUP=$(ECO_ID_SPARE_GROUP)

# $(call eco_stamp,NAME,FILES)
define eco_stamp
$(ECO_DIR)/$(1).sum: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(2); echo "$(ECO_SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

.PHONY: eco-layout eco-edit eco-route eco-final eco-timing eco-timing-routed

eco-layout: r10-layout
	$(MAKE) --no-print-directory eco-timing eco-final

# connection changes
$(eval $(call eco_stamp,edit,$(ECO_START_DEF) eco/release_1_1_edit.tcl))
eco-edit: $(ECO_DIR)/edited.def

$(ECO_DIR)/edited.def: $(ECO_DIR)/edit.sum
	START_ODB=$(ECO_START_ODB) OUT_ODB=$(ECO_DIR)/edited.odb OUT_DEF=$@ NETS_OUT=$(ECO_DIR)/touched.txt \
	  READY_TAP=$(ECO_READY_TAP) ID_SPARE_GROUP=$(ECO_ID_SPARE_GROUP) \
	  $(LAYOUT) eco/release_1_1_edit.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail -5 $(ECO_DIR)/edit.log; exit 1; }

# routes of the touched nets, with all other wiring held, spliced into the
# patched DEF
$(eval $(call eco_stamp,route,$(ECO_DIR)/edited.def $(ECO_START_DEF) eco/route_changes.py eco/route_scratch.tcl))
eco-route: $(ECO_DIR)/routed.def

$(ECO_DIR)/routed.def: $(ECO_DIR)/route.sum
	$(PYTHON) eco/route_changes.py prepare --start $(ECO_START_DEF) --edited $(ECO_DIR)/edited.def \
	  --touched $(ECO_DIR)/touched.txt --lef $(ECO_LEFS) --patched $(ECO_DIR)/patched.def \
	  --scratch $(ECO_DIR)/scratch.def --report $(ECO_DIR)/nets.txt
	SCRATCH_DEF=$(ECO_DIR)/scratch.def ROUTED_DEF=$(ECO_DIR)/scratch_routed.def DRC_REPORT=$(ECO_DIR)/scratch_drc.rpt \
	  THREADS=$(ECO_THREADS) $(LAYOUT) eco/route_scratch.tcl > $(ECO_DIR)/route.log 2>&1 || { tail -5 $(ECO_DIR)/route.log; exit 1; }
	$(PYTHON) eco/route_changes.py splice --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/scratch_routed.def --out $@

# database, netlist and GDS of the patched layout; the GDS is streamed by the
# flow's own merge step, from a variant of its results folder
ECO_VARIANT_RESULTS := $(ECO_DIR)/orfs/results/ihp-sg13g2/cqm/eco
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ROOT)/$(ECO_DIR)/orfs FLOW_VARIANT=eco CQM_ROOT=$(ROOT) CQM_NETLIST=$(ROOT)/$(SYNTH_DIR)/cqm.v \
  OPENROAD_EXE=$(LAYOUT_EXE)

eco-final: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(ECO_DIR)/routed.def eco/finish.tcl
	DEF=$< ODB=$@ NETLIST=$(ECO_DIR)/final.v ANTENNA_REPORT=$(ECO_DIR)/antenna.txt \
	  $(LAYOUT) eco/finish.tcl > $(ECO_DIR)/finish.log 2>&1 || { tail -5 $(ECO_DIR)/finish.log; exit 1; }
	cp $< $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	mkdir -p $(ECO_VARIANT_RESULTS) $(ECO_DIR)/orfs/logs/ihp-sg13g2/cqm/eco
	cp $(ECO_DIR)/final.def $(ECO_VARIANT_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_VARIANT_RESULTS)/6_final.gds $@

# timing of the changed connections before routing, at both corners
ECO_START_SPEF := $(R10_RESULTS)/6_final.spef
eco-timing: $(ECO_DIR)/timing_slow.txt $(ECO_DIR)/timing_fast.txt

$(ECO_DIR)/timing_slow.txt $(ECO_DIR)/timing_fast.txt: $(ECO_DIR)/timing_%.txt: $(ECO_DIR)/edited.def eco/timing.tcl
	$(PYTHON) eco/route_changes.py spef --spef $(ECO_START_SPEF) --touched $(ECO_DIR)/touched.txt \
	  --scale $(if $(filter slow,$*),1.12,0.88) --out $(ECO_DIR)/start_$*.spef
	CORNER=$* ODB=$(ECO_DIR)/edited.odb SPEF=$(ECO_DIR)/start_$*.spef SDC=constraints/cqm_func.sdc REPORT=$@ \
	  TRANSFER_GATE=u_queue._14035_/A ID_GATE=$(ECO_ID_SPARE_GROUP)_nand_0/Y CQM_ROOT=$(ROOT) \
	  $(LAYOUT) eco/timing.tcl > $(ECO_DIR)/timing_$*.log 2>&1 || { tail -5 $(ECO_DIR)/timing_$*.log; exit 1; }
	grep -E "^worst|^==|slack \(" $@

# the same connections after routing, on the extraction of the hand-off views
eco-timing-routed: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/routed_timing_$(corner).txt)

$(ECO_DIR)/routed_timing_%.txt: $(VIEWS_DIR)/cqm_%.spef eco/timing.tcl
	CORNER=$* ODB=$(FINAL_ODB) SPEF=$< SDC=constraints/cqm_func.sdc REPORT=$@ \
	  TRANSFER_GATE=u_queue._14035_/A ID_GATE=$(ECO_ID_SPARE_GROUP)_nand_0/Y CQM_ROOT=$(ROOT) \
	  $(LAYOUT) eco/timing.tcl > $(ECO_DIR)/routed_timing_$*.log 2>&1 || { tail -5 $(ECO_DIR)/routed_timing_$*.log; exit 1; }
	grep -E "^worst|^==|slack \(" $@
