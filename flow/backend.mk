# Layout flow of cqm after placement: clock tree, routing, fill, GDS and the
# hand-off views

# The stages after placement run on a thread count of their own. Results
# repeat exactly only at a fixed count.
BACKEND_THREADS ?= 8
ORFS_BACKEND = $(ORFS) NUM_CORES=$(BACKEND_THREADS)
STAMPS := $(FLOW_DIR)/stamps
VIEWS_DIR := $(BUILD)/views

# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds the checksums of the inputs and the settings under its
# headings in config.mk, and is rewritten only when these differ.
# $(call stamp,NAME,FILES,HEADINGS), the headings separated by "|"
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); awk -v wanted="$(3)" 'BEGIN { count = split(wanted, names, "|"); for (i = 1; i <= count; i++) keep["## " names[i]] = 1 } /^## / { on = ($$$$0 in keep) } on' flow/config.mk; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE cts global-route route final gds views picture clock-report power-sources

# clock tree, with the repair after it
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/route_rc.tcl flow/cts.tcl flow/spares.tcl flow/post_cts.tcl flow/port_buffers.tcl $(SDC_FILES),libraries and parasitics|clock tree))
$(STAMPS)/cts.sum: $(FLOW_DIR)/placed.def

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS_BACKEND) do-4_1_cts do-4_cts > $(FLOW_DIR)/cts.log 2>&1

# global route, with the repair and antenna repair on its routes
$(eval $(call stamp,global_route,$(RESULTS)/4_cts.odb flow/route_rc.tcl flow/route_layers.tcl,libraries and parasitics|global route))
$(STAMPS)/global_route.sum: $(RESULTS)/4_cts.odb

global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(ORFS_BACKEND) do-5_1_grt > $(FLOW_DIR)/global_route.log 2>&1

# detailed route and fill cells
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb flow/route_rc.tcl flow/decap.tcl,libraries and parasitics|detailed route))
$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_DIR)/route.log 2>&1

# Final database, its DEF (sign-off and OpenROAD can't read the layout
# tool's database), the GDS and the synthesized netlist beside them.
$(eval $(call stamp,final,$(RESULTS)/5_route.odb flow/route_rc.tcl $(wildcard flow/eco.tcl) flow/port_buffers.tcl,libraries and parasitics|finish))
$(STAMPS)/final.sum: $(RESULTS)/5_route.odb

final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(FLOW_DIR)/final.log 2>&1

$(FLOW_DIR)/final.def: $(RESULTS)/6_final.odb
	$(call SAVE_DEF,$<,$@)

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(RESULTS)/6_final.odb
	$(ORFS_BACKEND) do-gds > $(FLOW_DIR)/gds.log 2>&1
	cp $(RESULTS)/6_final.gds $@

include $(ROOT)/flow/views.mk

# Clock insertion delay and skew at every corner, on the extracted layout
CLOCK_LIMIT ?= 3.0
clock-report: $(FLOW_DIR)/clock_report.txt

$(FLOW_DIR)/clock_report.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cqm_$(corner).spef) scripts/clock_report.tcl
	rm -f $@ $@.new
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner LIMIT=$(CLOCK_LIMIT) ODB=$(FINAL_ODB) SDC=constraints/cqm_func.sdc PARASITICS=$(VIEWS_DIR)/cqm_$$corner.spef REPORT=$@.new \
	    $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$corner.log 2>&1 || { cat $@.new; exit 1; }; \
	done
	mv $@.new $@
	cat $@

# Feed points of the supplies for the drop analysis of sign-off
power-sources: $(FLOW_DIR)/power_sources.toml

$(FLOW_DIR)/power_sources.toml: $(FINAL_ODB) flow/finish_power_sources.tcl
	ODB=$< OUT=$@ $(LAYOUT) flow/finish_power_sources.tcl > $@.log 2>&1

# Floorplan picture of the routed layout for the documents: units, macros,
# notch and pins, in a palette of 32 colours to keep it small. PICTURE_DEF and
# PICTURE_OUT pick another layout, such as the peak-rate revision's.
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_OUT ?= doc/layout.png
PICTURE_DIR ?= $(BUILD)/picture
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

picture: $(PICTURE_OUT)

$(PICTURE_OUT): $(PICTURE_DEF) flow/picture.py
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) flow/picture.py --def $< --lef $(PICTURE_LEFS) --width 900 \
	  --out $(PICTURE_DIR)/$(notdir $@) > $(PICTURE_DIR)/$(notdir $@).log 2>&1 || { cat $(PICTURE_DIR)/$(notdir $@).log; exit 1; }
	convert $(PICTURE_DIR)/$(notdir $@) -strip -colors 32 PNG8:$@

.PHONY: peak-picture

peak-picture:
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(BUILD)/peak/flow/final.def PICTURE_OUT=doc/layout_peak.png
