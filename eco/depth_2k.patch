diff --git a/designs/cqm.json b/designs/cqm.json
index 4171ad0..f1e5816 100644
--- a/designs/cqm.json
+++ b/designs/cqm.json
@@ -18,7 +18,7 @@
     "rtl/cqm_regs.sv",
     "rtl/cqm_reg_bridge.sv",
     "rtl/cqm_sram_64x64.sv",
-    "rtl/cqm_sram_512x64.sv",
+    "rtl/cqm_sram_1024x64.sv",
     "rtl/cqm_clock_gate.sv",
     "rtl/cqm_sync.sv",
     "rtl/cqm_reset_sync.sv"
@@ -57,7 +57,8 @@
       "tb"
     ],
     "defines": [
-      "CQM_CLASSIFY_CYCLES=71"
+      "CQM_CLASSIFY_CYCLES=71",
+      "CQM_DESCRIPTORS=2048"
     ],
     "data": [
       "tests/cases"
@@ -83,7 +84,7 @@
   "model": "model/cqm_model.py",
   "macros": [
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
-    "RM_IHPSG13_1P_512x64_c2_bm_bist"
+    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
diff --git a/model/cqm_model.py b/model/cqm_model.py
index 0b43c32..df032f5 100644
--- a/model/cqm_model.py
+++ b/model/cqm_model.py
@@ -1,15 +1,16 @@
-"""Transaction-level reference model of CQM, base revision."""
+"""Transaction-level reference model of CQM, base revision with 2,048 descriptors."""
 
 from dataclasses import dataclass
 
 RULES = 192
 FLOWS = 16
-DESCRIPTORS = 1024
+DESCRIPTORS = 2048
+COUNT_BITS = DESCRIPTORS.bit_length()
 BACKLOG_MAX = (1 << 20) - 1
-BACKLOG_MASK = (1 << 21) - 1
-QLIMIT_RESET = 1024
+BACKLOG_MASK = (1 << (DESCRIPTORS * 2047).bit_length()) - 1
+QLIMIT_RESET = DESCRIPTORS
 
-CQM_ID = 0x43514D11
+CQM_ID = 0x43514D13
 
 # register map, word addresses
 REG_ID = 0x000
@@ -390,7 +391,7 @@ class Cqm:
             self.burst[flow] = data & 0xFFFF
             self.tokens[flow] = self.burst[flow] << 8
         elif REG_QLIMIT <= address < REG_QLIMIT + FLOWS:
-            self.qlimit[address - REG_QLIMIT] = data & 0x7FF
+            self.qlimit[address - REG_QLIMIT] = data & ((1 << COUNT_BITS) - 1)
 
     def rule_command(self, index, op):
         self.last_command = (op << 8) | index
diff --git a/rtl/cqm_pkg.sv b/rtl/cqm_pkg.sv
index e42d5ae..4175719 100644
--- a/rtl/cqm_pkg.sv
+++ b/rtl/cqm_pkg.sv
@@ -3,15 +3,24 @@ package cqm_pkg;
 
   // REG_ID: block code "CQM" in [31:8], metal revision in [7:4] (0 for
   // release 1.0, 1 for release 1.1 with the held release offer) and layout
-  // revision in [3:0] (1 base, 2 peak rate)
-  localparam logic [31:0] CQM_ID = 32'h4351_4D11;
+  // revision in [3:0] (1 base, 2 peak rate, 3 with 2,048 descriptors)
+  localparam logic [31:0] CQM_ID = 32'h4351_4D13;
 
   // sizes
   localparam int RULES = 192;
   localparam int BANKS = 3;
   localparam int ROWS = 64;
   localparam int FLOWS = 16;
-  localparam int DESCRIPTORS = 1024;
+  localparam int DESCRIPTORS = 2048;
+
+  // descriptor indices and counts; the top bit of an index selects the bank
+  localparam int DESC_INDEX_BITS = $clog2(DESCRIPTORS);
+  localparam int BANK_INDEX_BITS = DESC_INDEX_BITS - 1;
+  localparam int DESC_COUNT_BITS = $clog2(DESCRIPTORS + 1);
+  localparam int BANK_COUNT_BITS = $clog2(DESCRIPTORS / 2 + 1);
+
+  // bytes queued on one flow, up to every descriptor with a 2,047-byte frame
+  localparam int BACKLOG_BITS = $clog2(DESCRIPTORS * 2047 + 1);
 
   // match key, extracted by the header parser (147 bits)
   typedef struct packed {
@@ -74,13 +83,18 @@ package cqm_pkg;
 
   // queue descriptor, one 64-bit macro word
   typedef struct packed {
-    logic [6:0]  spare;
-    logic [3:0]  flow;
-    logic [9:0]  next;
-    logic [10:0] length;
-    logic [31:0] handle;
+    logic [16-DESC_INDEX_BITS:0] spare;
+    logic [3:0]                  flow;
+    logic [DESC_INDEX_BITS-1:0]  next;
+    logic [10:0]                 length;
+    logic [31:0]                 handle;
   } cqm_desc_t;
 
+  // next field, and the word up to the flow as the write buffers hold it
+  localparam int DESC_NEXT_LOW = 43;
+  localparam int DESC_NEXT_HIGH = DESC_NEXT_LOW + DESC_INDEX_BITS - 1;
+  localparam int DESC_WORD_BITS = DESC_NEXT_HIGH + 5;
+
   // release causes
   localparam logic [1:0] CAUSE_NONCONFORMING = 2'd0;
   localparam logic [1:0] CAUSE_NO_DESCRIPTOR = 2'd1;
diff --git a/rtl/cqm_queue_cache.sv b/rtl/cqm_queue_cache.sv
index 7d7fce5..7b9cedc 100644
--- a/rtl/cqm_queue_cache.sv
+++ b/rtl/cqm_queue_cache.sv
@@ -1,19 +1,21 @@
 // Free descriptor cache of one macro, last in first out
-module cqm_queue_cache #(
+module cqm_queue_cache
+  import cqm_pkg::*;
+#(
   parameter int DEPTH = 8
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
   input  logic                        push,
-  input  logic [8:0]                  push_index,
+  input  logic [BANK_INDEX_BITS-1:0]  push_index,
   input  logic                        pull,
-  output logic [8:0]                  top,
+  output logic [BANK_INDEX_BITS-1:0]  top,
   output logic [$clog2(DEPTH+1)-1:0]  count
 );
 
   localparam int INDEX_BITS = $clog2(DEPTH);
 
-  logic [DEPTH-1:0][8:0] entry;
+  logic [DEPTH-1:0][BANK_INDEX_BITS-1:0] entry;
   logic [INDEX_BITS-1:0] last;
   logic [INDEX_BITS-1:0] next_free;
 
diff --git a/rtl/cqm_queue_mgr.sv b/rtl/cqm_queue_mgr.sv
index e0db975..dc5a1db 100644
--- a/rtl/cqm_queue_mgr.sv
+++ b/rtl/cqm_queue_mgr.sv
@@ -1,4 +1,4 @@
-// Queue manager: 16 linked-list descriptor queues in two 512x64 macros
+// Queue manager: 16 linked-list descriptor queues in two 1024x64 macros
 //
 // Each frame from the policer is released or appended to its flow's list;
 // pops take the head. A pop is decoded from the head/count tables, reads
@@ -61,6 +61,13 @@ module cqm_queue_mgr (
   localparam int FRAME_DEPTH = 2;
   localparam int REL_DEPTH = 4;
 
+  // index of a word within its bank, and the bank select above it
+  localparam int BANK_BIT = BANK_INDEX_BITS;
+  localparam int WORD_HIGH = BANK_INDEX_BITS - 1;
+
+  // a link or spill writes the next field alone
+  localparam logic [63:0] NEXT_MASK = 64'((1 << DESC_INDEX_BITS) - 1) << DESC_NEXT_LOW;
+
   // pop request pins
 
   logic       req_valid_q;
@@ -120,50 +127,50 @@ module cqm_queue_mgr (
 
   // flow tables
 
-  logic [15:0][9:0]  head;
-  logic [15:0][9:0]  tail;
-  logic [15:0][10:0] count;
-  logic [15:0][20:0] backlog;
-  logic [15:0][10:0] qlimit;
-  logic [10:0]       free_count;
+  logic [15:0][DESC_INDEX_BITS-1:0] head;
+  logic [15:0][DESC_INDEX_BITS-1:0] tail;
+  logic [15:0][DESC_COUNT_BITS-1:0] count;
+  logic [15:0][BACKLOG_BITS-1:0]    backlog;
+  logic [15:0][DESC_COUNT_BITS-1:0] qlimit;
+  logic [DESC_COUNT_BITS-1:0]       free_count;
 
   // pop pipeline: RD reads the macro, WAIT selects forwarded fields,
   // DATA holds the descriptor in the capture flops
 
-  logic        rd_valid;
-  logic [3:0]  rd_flow;
-  logic        rd_empty;
-  logic        rd_more;
-  logic        rd_chain;
-  logic [9:0]  rd_addr;
-  logic        wt_valid;
-  logic [3:0]  wt_flow;
-  logic        wt_empty;
-  logic        wt_more;
-  logic [9:0]  wt_addr;
-  logic        dt_valid;
-  logic [3:0]  dt_flow;
-  logic        dt_empty;
-  logic        dt_more;
-  logic [9:0]  dt_addr;
-  logic        dt_next_hit;
-  logic [9:0]  dt_next;
-  logic        dt_data_hit;
-  logic [42:0] dt_data;
-
-  logic [1:0][63:0] capture;
-  logic [52:0]      dt_word;
-  logic [9:0]       data_next;
-  logic [31:0]      data_handle;
-  logic [10:0]      data_length;
-  logic             rd_active;
-  logic [9:0]       rd_read_addr;
-  logic             dt_return;
-  logic             head_write;
+  logic                       rd_valid;
+  logic [3:0]                 rd_flow;
+  logic                       rd_empty;
+  logic                       rd_more;
+  logic                       rd_chain;
+  logic [DESC_INDEX_BITS-1:0] rd_addr;
+  logic                       wt_valid;
+  logic [3:0]                 wt_flow;
+  logic                       wt_empty;
+  logic                       wt_more;
+  logic [DESC_INDEX_BITS-1:0] wt_addr;
+  logic                       dt_valid;
+  logic [3:0]                 dt_flow;
+  logic                       dt_empty;
+  logic                       dt_more;
+  logic [DESC_INDEX_BITS-1:0] dt_addr;
+  logic                       dt_next_hit;
+  logic [DESC_INDEX_BITS-1:0] dt_next;
+  logic                       dt_data_hit;
+  logic [42:0]                dt_data;
+
+  logic [1:0][63:0]           capture;
+  logic [DESC_NEXT_HIGH:0]    dt_word;
+  logic [DESC_INDEX_BITS-1:0] data_next;
+  logic [31:0]                data_handle;
+  logic [10:0]                data_length;
+  logic                       rd_active;
+  logic [DESC_INDEX_BITS-1:0] rd_read_addr;
+  logic                       dt_return;
+  logic                       head_write;
 
   // the pointer loop: capture flop to the address multiplexer of both macros
-  assign dt_word = capture[dt_addr[9]][52:0];
-  assign data_next = dt_next_hit ? dt_next : dt_word[52:43];
+  assign dt_word = capture[dt_addr[BANK_BIT]][DESC_NEXT_HIGH:0];
+  assign data_next = dt_next_hit ? dt_next : dt_word[DESC_NEXT_HIGH:DESC_NEXT_LOW];
   assign data_handle = dt_data_hit ? dt_data[31:0] : dt_word[31:0];
   assign data_length = dt_data_hit ? dt_data[42:32] : dt_word[42:32];
 
@@ -176,49 +183,49 @@ module cqm_queue_mgr (
 
   // free descriptors
 
-  logic [1:0][9:0]  high_water;
-  logic [1:0][8:0]  list_head;
-  logic [1:0][9:0]  list_count;
-  logic [1:0][1:0]  refill_stage;
-  logic [1:0][3:0]  cache_count;
-  logic [1:0][8:0]  cache_top;
-  logic [1:0]       cache_push;
-  logic [1:0][8:0]  cache_push_index;
-  logic [1:0]       cache_pull;
-  logic [1:0][2:0]  reserved;
-  logic [1:0]       room;
-  logic [1:0]       spill;
-  logic             toggle;
+  logic [1:0][BANK_INDEX_BITS:0]   high_water;
+  logic [1:0][WORD_HIGH:0]         list_head;
+  logic [1:0][BANK_COUNT_BITS-1:0] list_count;
+  logic [1:0][1:0]                 refill_stage;
+  logic [1:0][3:0]                 cache_count;
+  logic [1:0][WORD_HIGH:0]         cache_top;
+  logic [1:0]                      cache_push;
+  logic [1:0][WORD_HIGH:0]         cache_push_index;
+  logic [1:0]                      cache_pull;
+  logic [1:0][2:0]                 reserved;
+  logic [1:0]                      room;
+  logic [1:0]                      spill;
+  logic                            toggle;
 
   // write buffers and macros
 
-  logic [1:0][2:0]       wb_count;
-  logic [1:0][8:0]       wb_head_addr;
-  logic [1:0]            wb_head_full;
-  logic [1:0][56:0]      wb_head_word;
-  logic [1:0][1:0]       ins_valid;
-  logic [1:0][1:0][8:0]  ins_addr;
-  logic [1:0][1:0]       ins_full;
-  logic [1:0][1:0][56:0] ins_word;
-  logic [1:0]            fwd_next_hit;
-  logic [1:0][9:0]       fwd_next;
-  logic [1:0]            fwd_data_hit;
-  logic [1:0][42:0]      fwd_data;
-  logic [1:0]            do_read;
-  logic [1:0]            do_write;
-  logic [1:0]            do_refill;
-  logic [1:0]            mem_en;
-  logic [1:0][8:0]       mem_addr;
-  logic [1:0][63:0]      mem_wdata;
-  logic [1:0][63:0]      mem_wmask;
-  logic [1:0][63:0]      mem_rdata;
+  logic [1:0][2:0]                      wb_count;
+  logic [1:0][WORD_HIGH:0]              wb_head_addr;
+  logic [1:0]                           wb_head_full;
+  logic [1:0][DESC_WORD_BITS-1:0]       wb_head_word;
+  logic [1:0][1:0]                      ins_valid;
+  logic [1:0][1:0][WORD_HIGH:0]         ins_addr;
+  logic [1:0][1:0]                      ins_full;
+  logic [1:0][1:0][DESC_WORD_BITS-1:0]  ins_word;
+  logic [1:0]                           fwd_next_hit;
+  logic [1:0][DESC_INDEX_BITS-1:0]      fwd_next;
+  logic [1:0]                           fwd_data_hit;
+  logic [1:0][42:0]                     fwd_data;
+  logic [1:0]                           do_read;
+  logic [1:0]                           do_write;
+  logic [1:0]                           do_refill;
+  logic [1:0]                           mem_en;
+  logic [1:0][WORD_HIGH:0]              mem_addr;
+  logic [1:0][63:0]                     mem_wdata;
+  logic [1:0][63:0]                     mem_wmask;
+  logic [1:0][63:0]                     mem_rdata;
 
   // pops and refills that will still push into each cache
   always_comb begin
     for (int m = 0; m < 2; m++) begin
-      reserved[m] = 3'(rd_active && (rd_chain || rd_addr[9] == 1'(m)))
-                  + 3'(wt_valid && !wt_empty && wt_addr[9] == 1'(m))
-                  + 3'(dt_return && dt_addr[9] == 1'(m))
+      reserved[m] = 3'(rd_active && (rd_chain || rd_addr[BANK_BIT] == 1'(m)))
+                  + 3'(wt_valid && !wt_empty && wt_addr[BANK_BIT] == 1'(m))
+                  + 3'(dt_return && dt_addr[BANK_BIT] == 1'(m))
                   + 3'(refill_stage[m] != 2'd0);
       room[m] = wb_count[m] < 3'(WB_STALL)
               && 5'(cache_count[m]) + 5'(reserved[m]) < 5'(CACHE_DEPTH);
@@ -227,19 +234,19 @@ module cqm_queue_mgr (
 
   // pop decode
 
-  logic       hold;
-  logic       empty;
-  logic       chain;
-  logic       bypass;
-  logic [9:0] decode_addr;
-  logic       decode_ok;
+  logic                       hold;
+  logic                       empty;
+  logic                       chain;
+  logic                       bypass;
+  logic [DESC_INDEX_BITS-1:0] decode_addr;
+  logic                       decode_ok;
 
   assign hold = rd_valid && rd_flow == cand_flow;
-  assign empty = count[cand_flow] == 11'd0;
+  assign empty = count[cand_flow] == '0;
   assign chain = wt_valid && !wt_empty && wt_flow == cand_flow && wt_more;
   assign bypass = dt_return && dt_flow == cand_flow && dt_more;
   assign decode_addr = bypass ? data_next : head[cand_flow];
-  assign decode_ok = chain ? (room[0] & room[1]) : room[decode_addr[9]];
+  assign decode_ok = chain ? (room[0] & room[1]) : room[decode_addr[BANK_BIT]];
   assign issue = cand_valid && !hold && (empty || decode_ok);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -257,7 +264,7 @@ module cqm_queue_mgr (
   always_ff @(posedge clk) begin
     rd_flow <= cand_flow;
     rd_empty <= empty;
-    rd_more <= count[cand_flow] > 11'd1;
+    rd_more <= count[cand_flow] > DESC_COUNT_BITS'(1);
     rd_chain <= chain && !empty;
     rd_addr <= decode_addr;
     wt_flow <= rd_flow;
@@ -268,10 +275,10 @@ module cqm_queue_mgr (
     dt_empty <= wt_empty;
     dt_more <= wt_more;
     dt_addr <= wt_addr;
-    dt_next_hit <= fwd_next_hit[wt_addr[9]];
-    dt_next <= fwd_next[wt_addr[9]];
-    dt_data_hit <= fwd_data_hit[wt_addr[9]];
-    dt_data <= fwd_data[wt_addr[9]];
+    dt_next_hit <= fwd_next_hit[wt_addr[BANK_BIT]];
+    dt_next <= fwd_next[wt_addr[BANK_BIT]];
+    dt_data_hit <= fwd_data_hit[wt_addr[BANK_BIT]];
+    dt_data <= fwd_data[wt_addr[BANK_BIT]];
   end
 
   // pop response, all fields zero between responses
@@ -316,28 +323,28 @@ module cqm_queue_mgr (
 
   // decision, after a pop of the same cycle
 
-  logic        pop_same;
-  logic [10:0] count_post;
-  logic        limit_hit;
-  logic        discard;
-  logic [1:0]  cause;
-  logic        link;
-  logic [9:0]  link_addr;
-  logic        alloc_valid;
-  logic        alloc_macro;
-  logic [8:0]  alloc_index;
-  logic        alloc_cache;
-  logic [9:0]  alloc_addr;
-  logic [1:0][1:0] need;
-  logic        write_room;
-  logic        commit;
-  logic        release_room;
-  logic        release_push;
+  logic                       pop_same;
+  logic [DESC_COUNT_BITS-1:0] count_post;
+  logic                       limit_hit;
+  logic                       discard;
+  logic [1:0]                 cause;
+  logic                       link;
+  logic [DESC_INDEX_BITS-1:0] link_addr;
+  logic                       alloc_valid;
+  logic                       alloc_macro;
+  logic [WORD_HIGH:0]         alloc_index;
+  logic                       alloc_cache;
+  logic [DESC_INDEX_BITS-1:0] alloc_addr;
+  logic [1:0][1:0]            need;
+  logic                       write_room;
+  logic                       commit;
+  logic                       release_room;
+  logic                       release_push;
 
   assign pop_same = issue && !empty && cand_flow == fr_flow;
-  assign count_post = count[fr_flow] - 11'(pop_same);
+  assign count_post = count[fr_flow] - DESC_COUNT_BITS'(pop_same);
   assign limit_hit = count_post >= qlimit[fr_flow];
-  assign discard = !fr_conform || limit_hit || free_count == 11'd0;
+  assign discard = !fr_conform || limit_hit || free_count == '0;
 
   always_comb begin
     if (!fr_conform) begin
@@ -357,28 +364,28 @@ module cqm_queue_mgr (
     alloc_index = cache_top[toggle];
     if (cache_count[toggle] != 4'd0) begin
       alloc_macro = toggle;
-    end else if (!high_water[toggle][9]) begin
+    end else if (!high_water[toggle][BANK_BIT]) begin
       alloc_cache = 1'b0;
-      alloc_index = high_water[toggle][8:0];
+      alloc_index = high_water[toggle][WORD_HIGH:0];
     end else if (cache_count[!toggle] != 4'd0) begin
       alloc_macro = !toggle;
       alloc_index = cache_top[!toggle];
-    end else if (!high_water[!toggle][9]) begin
+    end else if (!high_water[!toggle][BANK_BIT]) begin
       alloc_macro = !toggle;
       alloc_cache = 1'b0;
-      alloc_index = high_water[!toggle][8:0];
+      alloc_index = high_water[!toggle][WORD_HIGH:0];
     end else begin
       alloc_valid = 1'b0;
     end
   end
 
   assign alloc_addr = {alloc_macro, alloc_index};
-  assign link = count_post != 11'd0;
+  assign link = count_post != '0;
   assign link_addr = tail[fr_flow];
 
   always_comb begin
     for (int m = 0; m < 2; m++) begin
-      need[m] = 2'(alloc_macro == 1'(m)) + 2'(link && link_addr[9] == 1'(m));
+      need[m] = 2'(alloc_macro == 1'(m)) + 2'(link && link_addr[BANK_BIT] == 1'(m));
     end
   end
 
@@ -431,15 +438,15 @@ module cqm_queue_mgr (
         ins_valid[m][0] = 1'b1;
         ins_addr[m][0] = alloc_index;
         ins_full[m][0] = 1'b1;
-        ins_word[m][0] = {fr_flow, 10'd0, fr_length, fr_handle};
-        if (link && link_addr[9] == 1'(m)) begin
+        ins_word[m][0] = {fr_flow, DESC_INDEX_BITS'(0), fr_length, fr_handle};
+        if (link && link_addr[BANK_BIT] == 1'(m)) begin
           ins_valid[m][1] = 1'b1;
-          ins_addr[m][1] = link_addr[8:0];
+          ins_addr[m][1] = link_addr[WORD_HIGH:0];
           ins_word[m][1] = {4'd0, alloc_addr, 43'd0};
         end
-      end else if (commit && link && link_addr[9] == 1'(m)) begin
+      end else if (commit && link && link_addr[BANK_BIT] == 1'(m)) begin
         ins_valid[m][0] = 1'b1;
-        ins_addr[m][0] = link_addr[8:0];
+        ins_addr[m][0] = link_addr[WORD_HIGH:0];
         ins_word[m][0] = {4'd0, alloc_addr, 43'd0};
       end else if (spill[m]) begin
         ins_valid[m][0] = 1'b1;
@@ -455,22 +462,22 @@ module cqm_queue_mgr (
 
   always_comb begin
     for (int m = 0; m < 2; m++) begin
-      do_read[m] = rd_active && rd_read_addr[9] == 1'(m);
+      do_read[m] = rd_active && rd_read_addr[BANK_BIT] == 1'(m);
       do_write[m] = !do_read[m] && wb_count[m] != 3'd0;
       do_refill[m] = !do_read[m] && wb_count[m] == 3'd0 && refill_stage[m] == 2'd0
-                  && cache_count[m] == 4'd0 && list_count[m] != 10'd0
-                  && high_water[m][9]
+                  && cache_count[m] == 4'd0 && list_count[m] != '0
+                  && high_water[m][BANK_BIT]
                   && 5'(reserved[m]) < 5'(CACHE_DEPTH);
       mem_en[m] = do_read[m] | do_write[m] | do_refill[m];
       if (do_read[m]) begin
-        mem_addr[m] = rd_read_addr[8:0];
+        mem_addr[m] = rd_read_addr[WORD_HIGH:0];
       end else if (do_write[m]) begin
         mem_addr[m] = wb_head_addr[m];
       end else begin
         mem_addr[m] = list_head[m];
       end
-      mem_wdata[m] = {7'd0, wb_head_word[m]};
-      mem_wmask[m] = wb_head_full[m] ? {64{1'b1}} : {11'd0, 10'h3ff, 43'd0};
+      mem_wdata[m] = 64'(wb_head_word[m]);
+      mem_wmask[m] = wb_head_full[m] ? {64{1'b1}} : NEXT_MASK;
     end
   end
 
@@ -491,14 +498,14 @@ module cqm_queue_mgr (
       .head_full(wb_head_full[m]),
       .head_word(wb_head_word[m]),
       .lookup_valid(do_read[m]),
-      .lookup_addr(rd_read_addr[8:0]),
+      .lookup_addr(rd_read_addr[WORD_HIGH:0]),
       .fwd_next_hit(fwd_next_hit[m]),
       .fwd_next(fwd_next[m]),
       .fwd_data_hit(fwd_data_hit[m]),
       .fwd_data(fwd_data[m])
     );
 
-    cqm_sram_512x64 u_sram (
+    cqm_sram_1024x64 u_sram (
       .clk(clk),
       .test_mode(test_mode),
       .en(mem_en[m]),
@@ -519,8 +526,8 @@ module cqm_queue_mgr (
     assign capture[m] = capture_q;
 
     // freed and refilled indices in, allocated and spilled indices out
-    assign cache_push[m] = (dt_return && dt_addr[9] == 1'(m)) || refill_stage[m] == 2'd2;
-    assign cache_push_index[m] = refill_stage[m] == 2'd2 ? list_head[m] : dt_addr[8:0];
+    assign cache_push[m] = (dt_return && dt_addr[BANK_BIT] == 1'(m)) || refill_stage[m] == 2'd2;
+    assign cache_push_index[m] = refill_stage[m] == 2'd2 ? list_head[m] : dt_addr[WORD_HIGH:0];
     assign cache_pull[m] = (commit && alloc_cache && alloc_macro == 1'(m)) || spill[m];
 
     cqm_queue_cache #(
@@ -536,10 +543,10 @@ module cqm_queue_mgr (
     );
 
     // free list and never-used indices
-    logic [9:0] high_water_q;
-    logic [8:0] list_head_q;
-    logic [9:0] list_count_q;
-    logic [1:0] refill_q;
+    logic [BANK_INDEX_BITS:0]   high_water_q;
+    logic [WORD_HIGH:0]         list_head_q;
+    logic [BANK_COUNT_BITS-1:0] list_count_q;
+    logic [1:0]                 refill_q;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -549,14 +556,14 @@ module cqm_queue_mgr (
         refill_q <= '0;
       end else begin
         if (commit && !alloc_cache && alloc_macro == 1'(m)) begin
-          high_water_q <= high_water_q + 10'd1;
+          high_water_q <= high_water_q + 1'b1;
         end
         if (spill[m]) begin
           list_head_q <= cache_top[m];
-          list_count_q <= list_count_q + 10'd1;
+          list_count_q <= list_count_q + 1'b1;
         end else if (refill_q == 2'd2) begin
-          list_head_q <= capture_q[51:43];
-          list_count_q <= list_count_q - 10'd1;
+          list_head_q <= capture_q[DESC_NEXT_LOW+WORD_HIGH:DESC_NEXT_LOW];
+          list_count_q <= list_count_q - 1'b1;
         end
         if (do_refill[m]) begin
           refill_q <= 2'd1;
@@ -575,44 +582,44 @@ module cqm_queue_mgr (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      free_count <= 11'(DESCRIPTORS);
+      free_count <= DESC_COUNT_BITS'(DESCRIPTORS);
     end else begin
-      free_count <= free_count - 11'(commit) + 11'(dt_return);
+      free_count <= free_count - DESC_COUNT_BITS'(commit) + DESC_COUNT_BITS'(dt_return);
     end
   end
 
   // per-flow tables, clocked only when the flow is touched; at most the
   // enqueued flow and one popped or returned flow change in a cycle
 
-  logic [10:0] enq_count;
-  logic [10:0] pop_count;
-  logic [20:0] enq_backlog;
-  logic [20:0] ret_backlog;
-  logic [19:0] enq_bklg;
-  logic [19:0] ret_bklg;
-  logic        same_return;
+  logic [DESC_COUNT_BITS-1:0] enq_count;
+  logic [DESC_COUNT_BITS-1:0] pop_count;
+  logic [BACKLOG_BITS-1:0]    enq_backlog;
+  logic [BACKLOG_BITS-1:0]    ret_backlog;
+  logic [19:0]                enq_bklg;
+  logic [19:0]                ret_bklg;
+  logic                       same_return;
 
   assign same_return = dt_return && dt_flow == fr_flow;
-  assign enq_count = count_post + 11'd1;
-  assign pop_count = count[cand_flow] - 11'd1;
-  assign enq_backlog = backlog[fr_flow] + 21'(fr_length) - (same_return ? 21'(data_length) : 21'd0);
-  assign ret_backlog = backlog[dt_flow] - 21'(data_length);
-  assign enq_bklg = enq_backlog[20] ? 20'hfffff : enq_backlog[19:0];
-  assign ret_bklg = ret_backlog[20] ? 20'hfffff : ret_backlog[19:0];
+  assign enq_count = count_post + 1'b1;
+  assign pop_count = count[cand_flow] - 1'b1;
+  assign enq_backlog = backlog[fr_flow] + BACKLOG_BITS'(fr_length) - (same_return ? BACKLOG_BITS'(data_length) : '0);
+  assign ret_backlog = backlog[dt_flow] - BACKLOG_BITS'(data_length);
+  assign enq_bklg = enq_backlog[BACKLOG_BITS-1:20] != '0 ? 20'hfffff : enq_backlog[19:0];
+  assign ret_bklg = ret_backlog[BACKLOG_BITS-1:20] != '0 ? 20'hfffff : ret_backlog[19:0];
 
   logic [15:0] flow_touch;
   logic [15:0] flow_clk;
 
   for (genvar f = 0; f < 16; f++) begin : g_flow
 
-    logic        popped;
-    logic        enqueued;
-    logic        returned;
-    logic [9:0]  head_q;
-    logic [9:0]  tail_q;
-    logic [10:0] count_q;
-    logic [20:0] backlog_q;
-    logic [19:0] bklg_q;
+    logic                       popped;
+    logic                       enqueued;
+    logic                       returned;
+    logic [DESC_INDEX_BITS-1:0] head_q;
+    logic [DESC_INDEX_BITS-1:0] tail_q;
+    logic [DESC_COUNT_BITS-1:0] count_q;
+    logic [BACKLOG_BITS-1:0]    backlog_q;
+    logic [19:0]                bklg_q;
 
     assign popped = issue && !empty && cand_flow == 4'(f);
     assign enqueued = commit && fr_flow == 4'(f);
@@ -668,9 +675,9 @@ module cqm_queue_mgr (
 
   for (genvar f = 0; f < 16; f++) begin : g_limit
 
-    logic        limit_write;
-    logic        limit_clk;
-    logic [10:0] limit_q;
+    logic                       limit_write;
+    logic                       limit_clk;
+    logic [DESC_COUNT_BITS-1:0] limit_q;
 
     assign limit_write = rb_req && rb_we && rb_addr[11:4] == REG_QLIMIT[11:4] && rb_addr[3:0] == 4'(f);
 
@@ -683,9 +690,9 @@ module cqm_queue_mgr (
 
     always_ff @(posedge limit_clk or negedge rst_n) begin
       if (!rst_n) begin
-        limit_q <= 11'(DESCRIPTORS);
+        limit_q <= DESC_COUNT_BITS'(DESCRIPTORS);
       end else begin
-        limit_q <= rb_wdata[10:0];
+        limit_q <= rb_wdata[DESC_COUNT_BITS-1:0];
       end
     end
 
diff --git a/rtl/cqm_queue_wbuf.sv b/rtl/cqm_queue_wbuf.sv
index 238dddd..10a3985 100644
--- a/rtl/cqm_queue_wbuf.sv
+++ b/rtl/cqm_queue_wbuf.sv
@@ -5,39 +5,41 @@
 // own cycle and registers the hits; in the next cycle each field is taken
 // from the newest hit that writes it. The entries cannot move in between,
 // because the macro does the read, not a write, in the cycle of the compare.
-module cqm_queue_wbuf #(
+module cqm_queue_wbuf
+  import cqm_pkg::*;
+#(
   parameter int DEPTH = 4
 ) (
-  input  logic                        clk,
-  input  logic                        rst_n,
+  input  logic                                  clk,
+  input  logic                                  rst_n,
   // up to two new writes, slot 0 older, slot 1 only with slot 0
-  input  logic [1:0]                  ins_valid,
-  input  logic [1:0][8:0]             ins_addr,
-  input  logic [1:0]                  ins_full,
-  input  logic [1:0][56:0]            ins_word,
+  input  logic [1:0]                            ins_valid,
+  input  logic [1:0][BANK_INDEX_BITS-1:0]       ins_addr,
+  input  logic [1:0]                            ins_full,
+  input  logic [1:0][DESC_WORD_BITS-1:0]        ins_word,
   // the macro writes the head entry in this cycle
-  input  logic                        remove,
-  output logic [$clog2(DEPTH+1)-1:0]  count,
-  output logic [8:0]                  head_addr,
-  output logic                        head_full,
-  output logic [56:0]                 head_word,
+  input  logic                                  remove,
+  output logic [$clog2(DEPTH+1)-1:0]            count,
+  output logic [BANK_INDEX_BITS-1:0]            head_addr,
+  output logic                                  head_full,
+  output logic [DESC_WORD_BITS-1:0]             head_word,
   // read address in the read cycle, fields in the next
-  input  logic                        lookup_valid,
-  input  logic [8:0]                  lookup_addr,
-  output logic                        fwd_next_hit,
-  output logic [9:0]                  fwd_next,
-  output logic                        fwd_data_hit,
-  output logic [42:0]                 fwd_data
+  input  logic                                  lookup_valid,
+  input  logic [BANK_INDEX_BITS-1:0]            lookup_addr,
+  output logic                                  fwd_next_hit,
+  output logic [DESC_INDEX_BITS-1:0]            fwd_next,
+  output logic                                  fwd_data_hit,
+  output logic [42:0]                           fwd_data
 );
 
   localparam int COUNT_BITS = $clog2(DEPTH + 1);
 
-  logic [DEPTH-1:0][8:0]  entry_addr;
-  logic [DEPTH-1:0]       entry_full;
-  logic [DEPTH-1:0][56:0] entry_word;
-  logic [DEPTH-1:0]       match;
-  logic [COUNT_BITS-1:0]  base;
-  logic [COUNT_BITS-1:0]  count_next;
+  logic [DEPTH-1:0][BANK_INDEX_BITS-1:0]  entry_addr;
+  logic [DEPTH-1:0]                       entry_full;
+  logic [DEPTH-1:0][DESC_WORD_BITS-1:0]   entry_word;
+  logic [DEPTH-1:0]                       match;
+  logic [COUNT_BITS-1:0]                  base;
+  logic [COUNT_BITS-1:0]                  count_next;
 
   assign head_addr = entry_addr[0];
   assign head_full = entry_full[0];
@@ -86,7 +88,7 @@ module cqm_queue_wbuf #(
     for (int i = 0; i < DEPTH; i++) begin
       if (match[i]) begin
         fwd_next_hit = 1'b1;
-        fwd_next = entry_word[i][52:43];
+        fwd_next = entry_word[i][DESC_NEXT_HIGH:DESC_NEXT_LOW];
         if (entry_full[i]) begin
           fwd_data_hit = 1'b1;
           fwd_data = entry_word[i][42:0];
diff --git a/rtl/cqm_sram_1024x64.sv b/rtl/cqm_sram_1024x64.sv
new file mode 100644
index 0000000..2b16963
--- /dev/null
+++ b/rtl/cqm_sram_1024x64.sv
@@ -0,0 +1,37 @@
+// Descriptor macro wrapper: one 1024x64 single-port SRAM, BIST off
+module cqm_sram_1024x64 (
+  input  logic        clk,
+  input  logic        test_mode,
+  input  logic        en,
+  input  logic        we,
+  input  logic [9:0]  addr,
+  input  logic [63:0] wdata,
+  input  logic [63:0] wmask,
+  output logic [63:0] rdata
+);
+
+  // enables are held off in test mode so that scan shift never disturbs the array
+  logic mem_en;
+  assign mem_en = en & ~test_mode;
+
+  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(mem_en),
+    .A_WEN(we),
+    .A_REN(~we),
+    .A_ADDR(addr),
+    .A_DIN(wdata),
+    .A_DLY(1'b1),
+    .A_DOUT(rdata),
+    .A_BM(wmask),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(10'd0),
+    .A_BIST_DIN(64'd0),
+    .A_BIST_BM(64'd0)
+  );
+
+endmodule
diff --git a/rtl/cqm_sram_512x64.sv b/rtl/cqm_sram_512x64.sv
deleted file mode 100644
index 2ecda66..0000000
--- a/rtl/cqm_sram_512x64.sv
+++ /dev/null
@@ -1,37 +0,0 @@
-// Descriptor macro wrapper: one 512x64 single-port SRAM, BIST off
-module cqm_sram_512x64 (
-  input  logic        clk,
-  input  logic        test_mode,
-  input  logic        en,
-  input  logic        we,
-  input  logic [8:0]  addr,
-  input  logic [63:0] wdata,
-  input  logic [63:0] wmask,
-  output logic [63:0] rdata
-);
-
-  // enables are held off in test mode so that scan shift never disturbs the array
-  logic mem_en;
-  assign mem_en = en & ~test_mode;
-
-  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
-    .A_CLK(clk),
-    .A_MEN(mem_en),
-    .A_WEN(we),
-    .A_REN(~we),
-    .A_ADDR(addr),
-    .A_DIN(wdata),
-    .A_DLY(1'b1),
-    .A_DOUT(rdata),
-    .A_BM(wmask),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(9'd0),
-    .A_BIST_DIN(64'd0),
-    .A_BIST_BM(64'd0)
-  );
-
-endmodule
