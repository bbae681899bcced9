diff --git a/flow/backend.mk b/flow/backend.mk
index fde1e09..bb76fca 100644
--- a/flow/backend.mk
+++ b/flow/backend.mk
@@ -22,7 +22,7 @@ endef
 .PHONY: FORCE cts global-route route final gds views picture clock-report power-sources
 
 # clock tree, with the repair after it
-$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/route_rc.tcl flow/cts.tcl flow/spares.tcl flow/post_cts.tcl flow/port_buffers.tcl $(SDC_FILES),libraries and parasitics|clock tree))
+$(eval $(call stamp,cts,$(RESULTS)/3_place.odb flow/route_rc.tcl flow/cts.tcl flow/spares.tcl flow/post_cts.tcl flow/port_buffers.tcl eco/grade_135_macro_clock.tcl $(SDC_FILES),libraries and parasitics|clock tree))
 $(STAMPS)/cts.sum: $(FLOW_DIR)/placed.def
 
 cts: $(RESULTS)/4_cts.odb
diff --git a/flow/config.mk b/flow/config.mk
index 5ae2393..5b42c8e 100644
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -23,18 +23,20 @@ export FAST_LIB_FILES = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
 export LOAD_ADDITIONAL_FILES = 0
 
 # Outline. Utilization counts standard cells over the L-shaped core less the
-# macro footprints. The scan netlist of the frozen RTL (the synthesized netlist
-# with its flops swapped for their scan twins) measured 0.892 mm2 of standard
-# cells, and the 14 macros take 12 x 784.48 x 64.36 + 2 x 784.48 x 191.34 um2 =
-# 0.906 mm2, so 51 % needs an L-shaped core of 0.892 / 0.51 + 0.906 = 2.655
-# mm2. Three quarters of a 1.6:1 box holds that, with the margins, in about
-# 2,400 x 1,500 um. The box is rounded up so that the notch corner and the core
-# edges fall on the site grid (0.48 um) and the row grid (3.78 um): 2,401.92 x
-# 1,512.00 um with a notch of 1,200.96 x 756.00 um, which gives 50.7 %. The core
-# keeps a margin of 7.68 um at the sides and 7.56 um at top and bottom for pin
-# access.
-export DIE_AREA = 0 0 2401.92 0 2401.92 756.0 1200.96 756.0 1200.96 1512.0 0 1512.0
-export CORE_AREA = 7.68 7.56 2394.24 7.56 2394.24 748.44 1193.28 748.44 1193.28 1504.44 7.68 1504.44
+# macro footprints. The scan netlist of the derivative (the synthesized
+# netlist with its flops swapped for their scan twins) measured 0.908 mm2 of
+# standard cells, 1.7 % more than the base's, and the 14 macros take 12 x
+# 784.48 x 64.36 + 2 x 784.48 x 336.46 um2 = 1.134 mm2, so 51 % needs an
+# L-shaped core of 0.908 / 0.51 + 1.134 = 2.914 mm2. The box is 1.5 to 1,
+# the least that the outline may be, because the east column stacks bank 2
+# and queue macro 1 (741 um) under the notch, and the band left above the
+# macro for its capture flops and nets is 56 um tall at 1.5 to 1 and 30 um at
+# 1.6 to 1. Rounded so that the notch corner and the core edges fall on the
+# site grid (0.48 um) and the row grid (3.78 um), the box is 2,441.28 x 1,625.40 um with a notch of 1,220.64 x 812.70 um, which
+# gives 51.0 %. The core keeps the base's margins of 7.68 um at the sides and
+# 7.56 um at top and bottom.
+export DIE_AREA = 0 0 2441.28 0 2441.28 812.7 1220.64 812.7 1220.64 1625.4 0 1625.4
+export CORE_AREA = 7.68 7.56 2433.6 7.56 2433.6 805.14 1212.96 805.14 1212.96 1617.84 7.68 1617.84
 
 # floorplan
 export MAKE_TRACKS = $(CQM_ROOT)/flow/tracks.tcl
@@ -104,6 +106,13 @@ export CQM_SDC = $(CQM_ROOT)/constraints/cqm_layout.sdc
 # be copied, or the copies are driven across the macros again.
 export CTS_ARGS = -sink_clustering_size 7 -max_skew 0.25 -no_gate_clones
 export SKIP_CTS_REPAIR_TIMING = 1
+# A 1024x64 read takes 7.3 ns of the 8.70 ns period at the slow corner, so
+# the queue macros are clocked ahead of their capture flops, on a branch that
+# the 135 MHz grade's hook builds after the tree from the timer's read slack.
+# The margin keeps the setup repair's 0.3 ns and 0.25 ns for the routes.
+export EARLY_CLOCK_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist
+export EARLY_CLOCK_MARGIN = 0.55
+export EARLY_CLOCK_SCRIPT = $(CQM_ROOT)/eco/grade_135_macro_clock.tcl
 # Spare cells go in before the tree, one group in each tile of about 200 um
 # square over the logic sites: 36 groups.
 export SPARE_TILE = 200
diff --git a/flow/keepouts.tcl b/flow/keepouts.tcl
index 02a1c77..997f4ed 100644
--- a/flow/keepouts.tcl
+++ b/flow/keepouts.tcl
@@ -122,3 +122,12 @@ foreach {site pitch} $::env(SCREEN_PITCH) {
   }
 }
 utl::info FLW 904 "Placed $screens screens across the crowded sites."
+
+# The band between queue macro 1 and the notch south edge is 56 um tall and
+# opens only at its west end, where the trial route overflowed with the
+# queue logic that the placer had put in it. Above the capture flops' rows
+# it holds no cells, so that it carries only the macro's own nets.
+set band_bottom [expr {round(($east_band_bottom + $::env(MACRO_HALO)) * $dbu) + 4 * $row_height}]
+odb::dbBlockage_create $block [expr {round($east_column_left * $dbu)}] $band_bottom \
+  [expr {round($core_right * $dbu)}] [expr {round($core_notch_y * $dbu)}]
+utl::info FLW 905 [format "Closed the band over queue macro 1 from %.2f um up." [expr {$band_bottom / double($dbu)}]]
diff --git a/flow/macros.tcl b/flow/macros.tcl
index 6e330c4..b352c4d 100644
--- a/flow/macros.tcl
+++ b/flow/macros.tcl
@@ -18,7 +18,7 @@ proc bank {index} {
 }
 
 # queue macros by master, in name order: the first serves descriptor indices
-# 0 to 511 and sits under bank 0, the second sits on bank 2
+# 0 to 1,023 and sits under bank 0, the second sits on bank 2
 set queue_master RM_IHPSG13_1P_1024x64_c2_bm_bist
 set queue_macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
   expr {[[$inst getMaster] getName] eq $queue_master ? [$inst getName] : [continue]}
diff --git a/flow/picture.py b/flow/picture.py
index 9133480..b5fed1b 100644
--- a/flow/picture.py
+++ b/flow/picture.py
@@ -30,7 +30,7 @@ INTERFACES = [
 
 MACRO_PREFIX = "RM_IHPSG13_1P_"
 BANK_MACRO = re.compile(r"u_bank(\d+)\.u_sram(\d+)\.")
-QUEUE_DEPTH = 512
+QUEUE_DEPTH = 1024
 
 
 def read_sizes(lef_files):
diff --git a/flow/pins.tcl b/flow/pins.tcl
index 75d9b11..4ad00f8 100644
--- a/flow/pins.tcl
+++ b/flow/pins.tcl
@@ -46,8 +46,9 @@ place_on_edge [ports {hdr_tvalid hdr_tready hdr_tlast hdr_tkeep* hdr_tuser* hdr_
 place_on_edge [ports {core_clk core_rst_n pop_req* pop_rsp* pop_rel*}] \
   Metal3 $notch_x [expr {$notch_y + 10}] [expr {$notch_y + 170}] west
 
-# Backlog bus along the notch south edge, above the east queue macro.
-place_on_edge [ports {bklg_bytes*}] Metal4 $notch_y [expr {$notch_x + 10}] [expr {$die_width - 10}] south
+# Backlog bus along the notch south edge, west of the east queue macro,
+# whose band under the notch has room only for its own nets.
+place_on_edge [ports {bklg_bytes*}] Metal4 $notch_y [expr {$notch_x + 10}] [expr {$east_column_left - 10}] south
 
 # Register port and the remaining clock, reset and test pins on the south
 # edge between banks 1 and 2, where the register bridge sits.
diff --git a/flow/post_cts.tcl b/flow/post_cts.tcl
index 656a252..b1ce9d9 100644
--- a/flow/post_cts.tcl
+++ b/flow/post_cts.tcl
@@ -77,6 +77,9 @@ source $::env(CQM_SDC)
 set_propagated_clock [all_clocks]
 estimate_parasitics -placement
 
+# the queue macros' early clock branch
+source $::env(EARLY_CLOCK_SCRIPT)
+
 # setup and hold at both corners, then legal places for the new cells
 source [file join [file dirname [info script]] port_buffers.tcl]
 hold_port_buffers
diff --git a/scripts/scan_shift.py b/scripts/scan_shift.py
index 80b5c6b..0480f89 100755
--- a/scripts/scan_shift.py
+++ b/scripts/scan_shift.py
@@ -18,7 +18,7 @@ HARNESS = os.path.join(ROOT, "scripts", "scan_shift_tb.sv")
 CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "sg13g2_slgcp_1.v")
 LIBERTY = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
 OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
-MACROS = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 6, "RM_IHPSG13_1P_1024x64_c2_bm_bist": 9}
+MACROS = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 6, "RM_IHPSG13_1P_1024x64_c2_bm_bist": 10}
 
 
 # netlist
