diff --git a/flow/backend.mk b/flow/backend.mk
index f233fc5..02d0201 100644
--- a/flow/backend.mk
+++ b/flow/backend.mk
@@ -22,7 +22,7 @@ endef
 .PHONY: FORCE cts global-route route final gds views picture clock-report power-sources
 
 # clock tree, with the repair after it
-$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/route_rc.tcl flow/cts.tcl flow/spares.tcl flow/post_cts.tcl flow/port_buffers.tcl $(SDC_FILES),libraries and parasitics|clock tree))
+$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/route_rc.tcl flow/cts.tcl flow/spares.tcl flow/post_cts.tcl flow/port_buffers.tcl eco/grade_135_macro_clock.tcl $(SDC_FILES),libraries and parasitics|clock tree))
 $(STAMPS)/cts.sum: $(FLOW_DIR)/placed.def
 
 cts: $(RESULTS)/4_cts.odb
@@ -76,7 +76,7 @@ clock-report: $(FLOW_DIR)/clock_report.txt
 $(FLOW_DIR)/clock_report.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cqm_$(corner).spef) scripts/clock_report.tcl
 	rm -f $@ $@.new
 	for corner in $(VIEW_CORNERS); do \
-	  CORNER=$$corner LIMIT=$(CLOCK_LIMIT) ODB=$(FINAL_ODB) SDC=constraints/cqm_func.sdc PARASITICS=$(VIEWS_DIR)/cqm_$$corner.spef REPORT=$@.new \
+	  CORNER=$$corner LIMIT=$(CLOCK_LIMIT) ODB=$(FINAL_ODB) SDC=constraints/cqm_135_func.sdc PARASITICS=$(VIEWS_DIR)/cqm_$$corner.spef REPORT=$@.new \
 	    $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$corner.log 2>&1 || { cat $@.new; exit 1; }; \
 	done
 	mv $@.new $@
diff --git a/flow/config.mk b/flow/config.mk
index 33bca00..9d93f59 100644
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -8,7 +8,7 @@ KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
 
 # netlist and constraints
 export VERILOG_FILES = $(CQM_NETLIST)
-export SDC_FILE = $(CQM_ROOT)/constraints/cqm_layout.sdc
+export SDC_FILE = $(CQM_ROOT)/constraints/cqm_135_layout.sdc
 
 # macros and corners
 export ADDITIONAL_LEFS = $(KIT)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
@@ -96,7 +96,7 @@ export LAYER_PARASITICS_FILE = $(CQM_ROOT)/flow/route_rc.tcl
 ## clock tree
 export PRE_CTS_TCL = $(CQM_ROOT)/flow/cts.tcl
 export POST_CTS_TCL = $(CQM_ROOT)/flow/post_cts.tcl
-export CQM_SDC = $(CQM_ROOT)/constraints/cqm_layout.sdc
+export CQM_SDC = $(CQM_ROOT)/constraints/cqm_135_layout.sdc
 # The kit's fanout limit of 8 binds the tree too. Leaf clusters hold at most
 # 7 sinks, so that every leaf keeps a load to spare for an SRAM clock pin. The
 # skew bound keeps the tree builder from spending skew on data paths, which
@@ -104,6 +104,12 @@ export CQM_SDC = $(CQM_ROOT)/constraints/cqm_layout.sdc
 # be copied, or the copies are driven across the macros again.
 export CTS_ARGS = -sink_clustering_size 7 -max_skew 0.25 -no_gate_clones
 export SKIP_CTS_REPAIR_TIMING = 1
+# 135 MHz grade: the queue macros are clocked ahead of their capture flops, on
+# a branch that the hook after the tree builds from the timer's read slack,
+# with 0.25 ns in hand for the routes still to come.
+export EARLY_CLOCK_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
+export EARLY_CLOCK_MARGIN = 0.25
+export EARLY_CLOCK_SCRIPT = $(CQM_ROOT)/eco/grade_135_macro_clock.tcl
 # Spare cells go in before the tree, one group in each tile of about 200 um
 # square over the logic sites: 36 groups.
 export SPARE_TILE = 200
diff --git a/flow/flow.mk b/flow/flow.mk
index 2af20c2..5aa2823 100644
--- a/flow/flow.mk
+++ b/flow/flow.mk
@@ -8,7 +8,7 @@ FLOW_DIR := $(BUILD)/flow
 FLOW_THREADS ?= 4
 DESC_PER_PASS ?= 4
 RTL_FILES ?= rtl/cqm_pkg.sv $(filter-out rtl/cqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
-LAYOUT_SDC := constraints/cqm_layout.sdc
+LAYOUT_SDC := constraints/cqm_135_layout.sdc
 SDC_FILES := $(wildcard constraints/*.sdc)
 
 # OpenROAD-flow-scripts with our hooks; synthesis is ours, so its results are
@@ -90,7 +90,7 @@ $(FLOW_DIR)/placed.def: $(FLOW_DIR)/global_place.def
 place-timing: $(FLOW_DIR)/timing_place.txt
 
 $(FLOW_DIR)/timing_place.txt: $(FLOW_DIR)/placed.def flow/report_timing.tcl
-	ODB=$(RESULTS)/3_place.odb SDC=constraints/cqm_func.sdc REPORT=$@ $(LAYOUT) -threads $(FLOW_THREADS) flow/report_timing.tcl > $(FLOW_DIR)/timing_place.log 2>&1
+	ODB=$(RESULTS)/3_place.odb SDC=constraints/cqm_135_func.sdc REPORT=$@ $(LAYOUT) -threads $(FLOW_THREADS) flow/report_timing.tcl > $(FLOW_DIR)/timing_place.log 2>&1
 	head -3 $@
 
 # trial global route of the placed design, for congestion
diff --git a/flow/post_cts.tcl b/flow/post_cts.tcl
index 656a252..cb113bf 100644
--- a/flow/post_cts.tcl
+++ b/flow/post_cts.tcl
@@ -77,6 +77,9 @@ source $::env(CQM_SDC)
 set_propagated_clock [all_clocks]
 estimate_parasitics -placement
 
+# 135 MHz grade: the queue macros' early clock branch
+source $::env(EARLY_CLOCK_SCRIPT)
+
 # setup and hold at both corners, then legal places for the new cells
 source [file join [file dirname [info script]] port_buffers.tcl]
 hold_port_buffers
diff --git a/flow/views.mk b/flow/views.mk
index 3764b4d..ce76825 100644
--- a/flow/views.mk
+++ b/flow/views.mk
@@ -29,7 +29,7 @@ $(VIEW_SPEFS) &: $(FINAL_ODB) flow/finish_parasitics.tcl
 	ODB=$< VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) -threads $(BACKEND_THREADS) flow/finish_parasitics.tcl > $(VIEWS_DIR)/parasitics.log 2>&1
 
 $(VIEWS_DIR)/cqm_func.sdc $(VIEWS_DIR)/cqm_shift.sdc: $(VIEWS_DIR)/cqm_%.sdc: $(VIEWS_DIR)/cqm_slow.spef $(SDC_FILES) flow/views.tcl flow/corner_session.tcl
-	CORNER=slow ODB=$(FINAL_ODB) SPEF=$< SDC=constraints/cqm_$*.sdc SDC_OUT=$@ $(VIEWS) > $@.log 2>&1
+	CORNER=slow ODB=$(FINAL_ODB) SPEF=$< SDC=constraints/cqm_135_$*.sdc SDC_OUT=$@ $(VIEWS) > $@.log 2>&1
 
 # The timing models come from the function constraints without their driving
 # cells, which would otherwise count into every arc of the model.
@@ -58,7 +58,7 @@ check-lef:
 define timing_report
 $(VIEWS_DIR)/timing/cqm_$(1)_$(2).rpt: $(VIEWS_DIR)/cqm_$(2).spef $(SDC_FILES) flow/timing_reports.tcl flow/corner_session.tcl
 	mkdir -p $(VIEWS_DIR)/timing
-	MODE=$(1) CORNER=$(2) ODB=$(FINAL_ODB) SPEF=$$< SDC=constraints/cqm_$(1).sdc REPORT=$$@ \
+	MODE=$(1) CORNER=$(2) ODB=$(FINAL_ODB) SPEF=$$< SDC=constraints/cqm_135_$(1).sdc REPORT=$$@ \
 	  $(LAYOUT) -threads $(BACKEND_THREADS) flow/timing_reports.tcl > $$@.log 2>&1
 endef
 $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))
