Peak-rate revision: a second token bucket per flow in the policer, REG_ID 0x43514D12, and the reference model and cases that expect them
--- a/doc/units/policer.rst
+++ b/doc/units/policer.rst
@@ -1,8 +1,9 @@
 Policer
 -------
 
-The policer (``cqm_policer``) holds one token bucket per service flow in
-flops and marks each classified frame as conforming or not. It checks and
+The policer (``cqm_policer``) holds two token buckets per service flow in
+flops, a committed bucket and a peak bucket, and marks each classified frame
+as conforming or not. It checks and
 debits one frame per cycle, in one cycle, so a flow's next frame always sees
 the previous frame's debit. The frame itself goes on unchanged to the queue
 manager, which releases it if it does not conform.
@@ -39,6 +40,28 @@
 go below zero. A nonconforming frame is not debited, and a conforming frame
 that the queue manager releases later stays debited.
 
+Peak bucket
+~~~~~~~~~~~
+
+The peak-rate revision (``REG_ID`` reads 0x43514D12) adds a second bucket to
+every flow, in the same 24-bit format, with its own rate ``REG_PEAK_RATE`` and
+a fixed burst of 1,522 bytes (389,632). The refill counter refills both
+buckets of its flow in the same cycle:
+
+    peak = min(peak + PEAK_RATE, 1,522 x 256).
+
+A frame of a policed flow conforms only when both buckets, as they stand,
+hold at least L whole bytes, and a conforming frame is debited by L x 256 in
+both buckets in the same cycle, each from its refilled value when the flow
+is refilled in that cycle. Note that a frame longer than 1,522 bytes of a
+policed flow never conforms and is always released with cause 0, whatever
+the committed bucket holds. Frames of flows that are not policed are not
+affected. The peak bucket starts full after reset, so with ``REG_PEAK_RATE``
+at 0 a flow can pass at most 1,522 bytes through it.
+
+The two buckets are checked side by side, so the loop through the check and
+debit gains width, not depth.
+
 Example
 ~~~~~~~
 
@@ -109,6 +132,14 @@
      - RO
      - 0
      - The bucket, 24 bits.
+   * - ``REG_PEAK_RATE`` + f (0x140)
+     - RW
+     - 0
+     - Peak refill per 16 cycles, in 1/256 byte, 16 bits.
+   * - ``REG_PEAK_TOKENS`` + f (0x150)
+     - RO
+     - 389,632
+     - The peak bucket, 24 bits; full (1,522 bytes) after reset.
 
 With every register at its reset value no flow is policed and every frame
 conforms.
@@ -116,8 +147,9 @@
 Reset and collisions
 ~~~~~~~~~~~~~~~~~~~~
 
-The core reset empties every bucket, clears the configuration, the refill
-counter and the input FIFO, and drops the frame in the output register.
+The core reset empties every committed bucket, fills every peak bucket,
+clears the configuration, the refill counter and the input FIFO, and drops
+the frame in the output register.
 ``cls_ready`` is low during the reset and rises at the first rising edge
 after its release, so a frame is first taken at the second edge.
 
@@ -130,7 +162,10 @@
    * - Two frames of one flow in consecutive cycles
      - The second is checked against the bucket after the first's debit.
    * - Refill and frame of one flow in one cycle
-     - Checked before the refill, debited from the refilled value.
+     - Checked before the refill, debited from the refilled value, in both
+       buckets.
+   * - Policed frame longer than 1,522 bytes
+     - Never conforms; released with cause 0 and debited nowhere.
    * - ``REG_BURST`` write and a frame or refill of that flow in one cycle
      - The frame is checked against the old bucket and passes on with that
        result, but the bucket takes the new burst; the debit and the refill
--- a/rtl/cqm_pkg.sv
+++ b/rtl/cqm_pkg.sv
@@ -4,7 +4,7 @@
   // REG_ID: block code "CQM" in [31:8], metal revision in [7:4] (0 for
   // release 1.0, 1 for release 1.1 with the held release offer) and layout
   // revision in [3:0] (1 base, 2 peak rate)
-  localparam logic [31:0] CQM_ID = 32'h4351_4D11;
+  localparam logic [31:0] CQM_ID = 32'h4351_4D12;
 
   // sizes
   localparam int RULES = 192;
--- a/rtl/cqm_policer.sv
+++ b/rtl/cqm_policer.sv
@@ -1,10 +1,12 @@
-// Policer: one token bucket per flow, checked and debited in one cycle
+// Policer: two token buckets per flow, checked and debited in one cycle
 //
 // A frame leaves the input queue into the output register in the cycle in
-// which its flow's bucket is checked and debited, so the next frame of the
-// same flow sees the new value. A round-robin counter refills one bucket
-// per cycle; when it refills the frame's own flow, the debit is taken from
-// the refilled value.
+// which its flow's buckets are checked and debited, so the next frame of the
+// same flow sees the new values. A policed frame conforms only if both the
+// committed bucket and the peak bucket, whose burst is fixed at 1,522 bytes,
+// cover it. A round-robin counter refills one flow's buckets per cycle; when
+// it refills the frame's own flow, the debits are taken from the refilled
+// values.
 module cqm_policer (
   input  logic        clk,
   input  logic        rst_n,
@@ -35,6 +37,8 @@
 
   import cqm_pkg::*;
 
+  localparam logic [23:0] PEAK_BURST = 24'(1522 * 256);
+
   // input queue
 
   logic        in_valid;
@@ -65,6 +69,8 @@
   logic [15:0][15:0] rate;
   logic [15:0][15:0] burst;
   logic [15:0][23:0] tokens;
+  logic [15:0][15:0] peak_rate;
+  logic [15:0][23:0] peak;
   logic [3:0]        refill_flow;
 
   logic write_page;
@@ -107,16 +113,27 @@
   assign refill_cap = {burst[refill_flow], 8'd0};
   assign refill_value = refill_sum > 25'(refill_cap) ? refill_cap : refill_sum[23:0];
 
-  // check against the bucket as it stands, debit from the refilled value
+  logic [24:0] peak_sum;
+  logic [23:0] peak_refill;
+
+  assign peak_sum = 25'(peak[refill_flow]) + 25'(peak_rate[refill_flow]);
+  assign peak_refill = peak_sum > 25'(PEAK_BURST) ? PEAK_BURST : peak_sum[23:0];
+
+  // check against both buckets as they stand, debit from the refilled values
   logic        conform;
   logic        debit;
   logic [23:0] debit_base;
   logic [23:0] debit_value;
+  logic [23:0] peak_base;
+  logic [23:0] peak_value;
 
-  assign conform = !police_en[in_flow] || tokens[in_flow][23:8] >= 16'(in_length);
+  assign conform = !police_en[in_flow]
+                || (tokens[in_flow][23:8] >= 16'(in_length) && peak[in_flow][23:8] >= 16'(in_length));
   assign debit = load && police_en[in_flow] && conform;
   assign debit_base = refill_flow == in_flow ? refill_value : tokens[in_flow];
   assign debit_value = debit_base - {5'd0, in_length, 8'd0};
+  assign peak_base = refill_flow == in_flow ? peak_refill : peak[in_flow];
+  assign peak_value = peak_base - {5'd0, in_length, 8'd0};
 
   for (genvar f = 0; f < 16; f++) begin : g_flow
 
@@ -129,10 +146,18 @@
     logic [15:0] rate_q;
     logic [15:0] burst_q;
     logic [23:0] tokens_q;
+    logic        peak_rate_write;
+    logic        peak_rate_clk;
+    logic        peak_clk;
+    logic        peak_touch;
+    logic [15:0] peak_rate_q;
+    logic [23:0] peak_q;
 
     assign rate_write = write_page && rb_addr[7:4] == REG_RATE[7:4] && rb_addr[3:0] == 4'(f);
     assign burst_write = write_page && rb_addr[7:4] == REG_BURST[7:4] && rb_addr[3:0] == 4'(f);
     assign tokens_touch = burst_write || refill_flow == 4'(f) || (debit && in_flow == 4'(f));
+    assign peak_rate_write = write_page && rb_addr[7:4] == REG_PEAK_RATE[7:4] && rb_addr[3:0] == 4'(f);
+    assign peak_touch = refill_flow == 4'(f) || (debit && in_flow == 4'(f));
 
     cqm_clock_gate u_rate_gate (
       .clk(clk),
@@ -184,9 +209,44 @@
       end
     end
 
+    cqm_clock_gate u_peak_rate_gate (
+      .clk(clk),
+      .enable(peak_rate_write),
+      .test_en(test_en),
+      .gclk(peak_rate_clk)
+    );
+
+    cqm_clock_gate u_peak_gate (
+      .clk(clk),
+      .enable(peak_touch),
+      .test_en(test_en),
+      .gclk(peak_clk)
+    );
+
+    always_ff @(posedge peak_rate_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        peak_rate_q <= '0;
+      end else begin
+        peak_rate_q <= rb_wdata[15:0];
+      end
+    end
+
+    // the peak bucket starts full
+    always_ff @(posedge peak_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        peak_q <= PEAK_BURST;
+      end else if (debit && in_flow == 4'(f)) begin
+        peak_q <= peak_value;
+      end else begin
+        peak_q <= peak_refill;
+      end
+    end
+
     assign rate[f] = rate_q;
     assign burst[f] = burst_q;
     assign tokens[f] = tokens_q;
+    assign peak_rate[f] = peak_rate_q;
+    assign peak[f] = peak_q;
 
   end
 
@@ -220,6 +280,8 @@
       REG_RATE[7:4]: read_value = 32'(rate[rb_addr[3:0]]);
       REG_BURST[7:4]: read_value = 32'(burst[rb_addr[3:0]]);
       REG_TOKENS[7:4]: read_value = 32'(tokens[rb_addr[3:0]]);
+      REG_PEAK_RATE[7:4]: read_value = 32'(peak_rate[rb_addr[3:0]]);
+      REG_PEAK_TOKENS[7:4]: read_value = 32'(peak[rb_addr[3:0]]);
       default: read_value = '0;
     endcase
   end
--- a/model/cqm_model.py
+++ b/model/cqm_model.py
@@ -1,4 +1,4 @@
-"""Transaction-level reference model of CQM, base revision."""
+"""Transaction-level reference model of CQM, peak-rate revision."""
 
 from dataclasses import dataclass
 
@@ -9,7 +9,10 @@
 BACKLOG_MASK = (1 << 21) - 1
 QLIMIT_RESET = 1024
 
-CQM_ID = 0x43514D11
+CQM_ID = 0x43514D12
+
+# peak bucket: fixed burst of 1,522 bytes, in 1/256 byte
+PEAK_FULL = 1522 << 8
 
 # register map, word addresses
 REG_ID = 0x000
@@ -317,6 +320,8 @@
         self.rate = [0] * FLOWS
         self.burst = [0] * FLOWS
         self.tokens = [0] * FLOWS
+        self.peak_rate = [0] * FLOWS
+        self.peak = [PEAK_FULL] * FLOWS
         self.qlimit = [QLIMIT_RESET] * FLOWS
         self.accepted = [0] * FLOWS
         self.discarded = [0] * FLOWS
@@ -359,9 +364,13 @@
             if self.rate[flow] and self.tokens[flow] < self.burst[flow] << 8:
                 return None
             return self.tokens[flow]
-        if REG_PEAK_RATE <= address < REG_PEAK_TOKENS + FLOWS:
-            # peak-rate revision only
-            return None
+        if REG_PEAK_RATE <= address < REG_PEAK_RATE + FLOWS:
+            return self.peak_rate[address - REG_PEAK_RATE]
+        if REG_PEAK_TOKENS <= address < REG_PEAK_TOKENS + FLOWS:
+            flow = address - REG_PEAK_TOKENS
+            if self.peak_rate[flow] and self.peak[flow] < PEAK_FULL:
+                return None
+            return self.peak[flow]
         if address == REG_FREE_COUNT:
             return self.free_count
         if REG_QLIMIT <= address < REG_QLIMIT + FLOWS:
@@ -389,6 +398,8 @@
             flow = address - REG_BURST
             self.burst[flow] = data & 0xFFFF
             self.tokens[flow] = self.burst[flow] << 8
+        elif REG_PEAK_RATE <= address < REG_PEAK_RATE + FLOWS:
+            self.peak_rate[address - REG_PEAK_RATE] = data & 0xFFFF
         elif REG_QLIMIT <= address < REG_QLIMIT + FLOWS:
             self.qlimit[address - REG_QLIMIT] = data & 0x7FF
 
@@ -429,11 +440,13 @@
         return self.police_and_queue(flow, handle, length, rule)
 
     def police_and_queue(self, flow, handle, length, rule=None):
+        # both buckets must cover a policed frame, and both are debited
         if self.police_en >> flow & 1:
-            if (self.tokens[flow] >> 8) < length:
+            if (self.tokens[flow] >> 8) < length or (self.peak[flow] >> 8) < length:
                 self.discarded[flow] = (self.discarded[flow] + 1) & 0xFFFFFFFF
                 return Outcome(flow, False, (CAUSE_NONCONFORMING,), rule)
             self.tokens[flow] -= length << 8
+            self.peak[flow] -= length << 8
         # the queue limit is checked before the free descriptors
         if len(self.queues[flow]) >= self.qlimit[flow]:
             self.discarded[flow] = (self.discarded[flow] + 1) & 0xFFFFFFFF
@@ -446,6 +459,12 @@
         self.accepted[flow] = (self.accepted[flow] + 1) & 0xFFFFFFFF
         return Outcome(flow, True, (), rule)
 
+    def refill(self, flow, turns=1):
+        """Turns of the round-robin refill of one flow, both buckets capped at their bursts."""
+        for _ in range(turns):
+            self.tokens[flow] = min(self.tokens[flow] + self.rate[flow], self.burst[flow] << 8)
+            self.peak[flow] = min(self.peak[flow] + self.peak_rate[flow], PEAK_FULL)
+
     def pop(self, flow):
         """Return (empty, handle, length)."""
         if not self.queues[flow]:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -92,6 +92,9 @@
 COMMIT_SLOT_CYCLES = 4
 SHORT_SLOT_CYCLES = 1
 
+# the peak bucket's fixed burst, in bytes
+PEAK_BURST = cm.PEAK_FULL >> 8
+
 # nonconforming frames sent while the release channel is held off
 RELEASE_HOLD_FRAMES = 64
 
@@ -1150,8 +1153,8 @@
 
 
 def run_policer(folder):
-    """Conformance and debit, back-to-back frames of one flow, unpoliced flows, refill and its ceiling."""
-    case = Case("policer", 404, 75000)
+    """Both buckets: conformance and debit, back-to-back frames of one flow, unpoliced flows, refill and its ceiling."""
+    case = Case("policer", 404, 124000)
     rng = case.rng
     install_flow_rules(case)
     policed = (1 << 1) | (1 << 2) | (1 << 3) | (1 << 5) | (1 << 6) | (1 << 7) | (1 << 8) | (1 << 9)
@@ -1160,6 +1163,7 @@
         case.write(cm.REG_BURST + flow, burst)
     for flow in range(cm.FLOWS):
         case.read(cm.REG_TOKENS + flow)
+        case.read(cm.REG_PEAK_TOKENS + flow)
     case.note()
 
     # one stream: frames of a flow in one pass reach the policer in consecutive cycles
@@ -1174,6 +1178,7 @@
     case.settle()
     for flow in range(cm.FLOWS):
         case.read(cm.REG_TOKENS + flow)
+        case.read(cm.REG_PEAK_TOKENS + flow)
     case.read_counters()
     case.drain()
     case.note()
@@ -1268,24 +1273,98 @@
 
     # Refill under a stream of one flow, with gaps so that passes start at every phase of the refill
     # counter: frames reach the policer in the flow's refill turn, and each refill must still count.
-    # The bucket stays far below its burst.
+    # The bucket stays far below its burst. At the top peak rate the peak bucket gains 256 bytes in
+    # every 16 cycles, more than these frames take, so it covers each of them and the model holds it
+    # full. The frames that lower the bucket come 200 cycles apart for the same reason.
     case.write(cm.REG_BURST + 11, 0xFFFF)
+    case.write(cm.REG_PEAK_RATE + 11, 0xFFFF)
     case.write(cm.REG_POLICE_EN, policed | (1 << 11))
-    for _ in range(10):
-        flow_frame(case, 11, 2047)
+    for n in range(20):
+        case.model.peak[11] = cm.PEAK_FULL
+        flow_frame(case, 11, 1000, gap=200 if n else 0)
     case.send()
     case.settle()
     case.read(cm.REG_TOKENS + 11)
     base = case.model.tokens[11]
     case.write(cm.REG_RATE + 11, 256)
     for _ in range(320):
+        case.model.peak[11] = cm.PEAK_FULL
         flow_frame(case, 11, rng.randrange(64, 200), gap=rng.choice([0, 0, 0, 5, 17, 40, 71]))
+    assert all(f["fate"] == FATE_QUEUED for f in case.frames[-340:])
     case.send()
     case.settle()
     base -= sum(f["length"] for f in case.frames[-320:]) << 8
     case.op(OP_READ_REFILL, cm.REG_TOKENS + 11, base, 256 | (0xFFFF << 16))
     case.write(cm.REG_RATE + 11, 0)
     case.write(cm.REG_BURST + 11, 0)
+
+    # the settle held far more than the six turns that fill the peak bucket at the top rate
+    case.model.refill(11, 6)
+    case.read(cm.REG_PEAK_TOKENS + 11)
+    case.write(cm.REG_PEAK_RATE + 11, 0)
+    case.drain()
+    case.note()
+
+    # Flow 12 has committed tokens to spare, so its peak bucket alone decides: 1,523 and 2,047 bytes
+    # never fit, and 1,522 bytes empty it. It then refills at its own rate, in steps of that rate.
+    case.write(cm.REG_BURST + 12, 0xFFFF)
+    case.write(cm.REG_BURST + 13, 0xFFFF)
+    case.write(cm.REG_POLICE_EN, policed | (1 << 12) | (1 << 13))
+    for length in (1523, 2047, 1522, 1):
+        flow_frame(case, 12, length)
+    case.send()
+    case.settle()
+    case.read(cm.REG_TOKENS + 12)
+    case.read(cm.REG_PEAK_TOKENS + 12)
+    case.write(cm.REG_PEAK_RATE + 12, 1000)
+    case.op(OP_WAIT, 0, 800)
+    case.op(OP_READ_REFILL, cm.REG_PEAK_TOKENS + 12, case.model.peak[12], 1000 | (PEAK_BURST << 16))
+    case.model.refill(12, 40)
+    flow_frame(case, 12, 156)
+    case.send()
+    case.settle()
+
+    # the top rate fills the bucket within six turns, and the sum stops at the burst
+    case.write(cm.REG_PEAK_RATE + 12, 0xFFFF)
+    case.op(OP_WAIT, 0, 200)
+    case.model.refill(12, 6)
+    case.read(cm.REG_PEAK_TOKENS + 12)
+    case.write(cm.REG_PEAK_RATE + 12, 0)
+    case.read(cm.REG_TOKENS + 12)
+
+    # Peak refill under a stream of one flow. The peak bucket starts at 722 bytes and the frames take
+    # one or two bytes each, so every frame conforms and the bucket stays below its burst. Gaps longer
+    # than a pass let passes start at every phase of the refill counter, and every refill must count,
+    # also in the cycles in which a frame is debited.
+    flow_frame(case, 13, 800)
+    case.send()
+    case.settle()
+    case.read(cm.REG_PEAK_TOKENS + 13)
+    case.write(cm.REG_PEAK_RATE + 13, 256)
+    for _ in range(200):
+        flow_frame(case, 13, rng.randrange(1, 3), gap=rng.choice([0, 5, 17, 40, 71, 100, 130]))
+    assert all(f["fate"] == FATE_QUEUED for f in case.frames[-200:])
+    case.send()
+    case.settle()
+    case.op(OP_READ_REFILL, cm.REG_PEAK_TOKENS + 13, case.model.peak[13], 256 | (PEAK_BURST << 16))
+    case.write(cm.REG_PEAK_RATE + 13, 0xFFFF)
+    case.op(OP_WAIT, 0, 200)
+    case.model.refill(13, 6)
+    case.write(cm.REG_PEAK_RATE + 13, 0)
+    case.read(cm.REG_PEAK_TOKENS + 13)
+    case.read(cm.REG_TOKENS + 13)
+    case.drain()
+    case.note()
+
+    # not policed: a 2,047-byte frame conforms and neither bucket changes
+    case.write(cm.REG_POLICE_EN, policed)
+    flow_frame(case, 12, 2047)
+    case.send()
+    case.settle()
+    for flow in range(cm.FLOWS):
+        case.read(cm.REG_TOKENS + flow)
+        case.read(cm.REG_PEAK_TOKENS + flow)
+        case.read(cm.REG_PEAK_RATE + flow)
     case.drain()
     case.read_counters()
     case.note()
@@ -1294,12 +1373,15 @@
     # of flow 5 to the policer in consecutive cycles, and the next pass, 64 cycles later, three of
     # flow 6 one cycle further on. The third frame of each conforms only if its flow was refilled in
     # the cycle of the second, so either both conform or neither does, and over all 16 phases of the
-    # counter exactly one pair does.
+    # counter exactly one pair does. The peak buckets of both flows refill at the top rate. They are
+    # full at every phase and cover all three frames.
     probe, next_probe, lead, spare = 5, 6, 0, 15
     burst, refill_bytes = 600, 20
     for flow in (probe, next_probe):
         case.write(cm.REG_BURST + flow, burst)
         case.write(cm.REG_RATE + flow, refill_bytes << 8)
+        case.write(cm.REG_PEAK_RATE + flow, 0xFFFF)
+    case.op(OP_WAIT, 0, 200)
     either = FATE_QUEUED | (2 << cm.CAUSE_NONCONFORMING)
 
     def three_frames(flow):
@@ -1312,6 +1394,7 @@
     for phase in range(16):
         for flow in (probe, next_probe):
             case.model.tokens[flow] = burst << 8
+            case.model.peak[flow] = cm.PEAK_FULL
         flow_frame(case, lead)
         first = three_frames(probe)
         flow_frame(case, spare)
@@ -1324,9 +1407,12 @@
     for flow in (probe, next_probe):
         case.write(cm.REG_RATE + flow, 0)
         case.write(cm.REG_BURST + flow, 0)
+        case.write(cm.REG_PEAK_RATE + flow, 0)
         case.model.accepted[flow] += 1
         case.model.discarded[flow] -= 1
         case.model.tokens[flow] = 0
+        case.model.peak[flow] = cm.PEAK_FULL
+        case.read(cm.REG_PEAK_TOKENS + flow)
     case.drain()
     case.read_counters([probe, next_probe])
     case.note()
@@ -1346,6 +1432,20 @@
         case.send()
         case.settle()
         case.read(cm.REG_TOKENS + flow)
+        case.read(cm.REG_PEAK_TOKENS + flow)
+        case.write(cm.REG_BURST + flow, 0)
+
+    # The same with the committed bucket full, so that the peak bucket alone refuses both frames,
+    # which are longer than its burst. Neither may touch the committed bucket.
+    for flow in range(cm.FLOWS):
+        case.write(cm.REG_BURST + flow, 0xFFFF)
+        flow_frame(case, (flow + 8) % cm.FLOWS, 64)
+        flow_frame(case, flow, PEAK_BURST + 1)
+        flow_frame(case, flow, 2047)
+        case.send()
+        case.settle()
+        case.read(cm.REG_TOKENS + flow)
+        case.read(cm.REG_PEAK_TOKENS + flow)
         case.write(cm.REG_BURST + flow, 0)
     case.drain()
     case.read_counters()
@@ -1359,25 +1459,22 @@
     addresses += [cm.REG_STAGE + w for w in range(8)]
     addresses += [cm.REG_RULE_VALID + w for w in range(6)]
     for base in (cm.REG_ACCEPTED, cm.REG_DISCARDED, cm.REG_RATE, cm.REG_BURST, cm.REG_TOKENS,
-                 cm.REG_QLIMIT, cm.REG_QCOUNT, cm.REG_BACKLOG):
+                 cm.REG_PEAK_RATE, cm.REG_PEAK_TOKENS, cm.REG_QLIMIT, cm.REG_QCOUNT, cm.REG_BACKLOG):
         addresses += [base + flow for flow in range(cm.FLOWS)]
     return sorted(addresses)
 
 
-def peak_register(address):
-    return cm.REG_PEAK_RATE <= address < cm.REG_PEAK_TOKENS + cm.FLOWS
-
-
 READ_WRITE = [(cm.REG_CONFIG, 0xF), (cm.REG_POLICE_EN, 0xFFFF)]
 READ_WRITE += [(cm.REG_STAGE + w, MASK32) for w in range(8)]
 READ_WRITE += [(cm.REG_RATE + flow, 0xFFFF) for flow in range(cm.FLOWS)]
 READ_WRITE += [(cm.REG_BURST + flow, 0xFFFF) for flow in range(cm.FLOWS)]
+READ_WRITE += [(cm.REG_PEAK_RATE + flow, 0xFFFF) for flow in range(cm.FLOWS)]
 READ_WRITE += [(cm.REG_QLIMIT + flow, COUNT_MASK) for flow in range(cm.FLOWS)]
 
 
 def run_registers(folder):
     """Reset values, read and write behaviour, unlisted addresses and rule commands."""
-    case = Case("registers", 505, 69000)
+    case = Case("registers", 505, 87000)
     rng = case.rng
     listed = listed_registers()
     for address in listed:
@@ -1496,7 +1593,7 @@
     for address in listed + [0x003, 0x007, 0x016, 0x040, 0x0FF, 0x160, 0x1FF, 0x2FF, 0x300, 0x800, 0xFFF]:
         for bit in range(12):
             other = address ^ (1 << bit)
-            if other not in listed and not peak_register(other):
+            if other not in listed:
                 unlisted.add(other)
     unlisted = sorted(unlisted)
     rng.shuffle(unlisted)
@@ -1935,7 +2032,7 @@
 
 def run_ctl_reset(folder):
     """Control resets in mid-traffic: during a waiting commit, during a read and while idle."""
-    case = Case("ctl_reset", 808, 24000)
+    case = Case("ctl_reset", 808, 28000)
     rng = case.rng
     install_flow_rules(case, range(15))
     case.write(cm.REG_CONFIG, 15)
@@ -2012,7 +2109,7 @@
 
 def run_core_reset(folder):
     """Core resets in mid-traffic: during a waiting commit, mid-header and while idle."""
-    case = Case("core_reset", 919, 64000 + DEEPER * DEEPER_FRAME_CYCLES * (CUT_FILL_FRAMES + cm.DESCRIPTORS))
+    case = Case("core_reset", 919, 71000 + DEEPER * DEEPER_FRAME_CYCLES * (CUT_FILL_FRAMES + cm.DESCRIPTORS))
     install_flow_rules(case, range(15))
     case.write(cm.REG_CONFIG, 15)
     case.write(cm.REG_POLICE_EN, 1 << 5)
@@ -2616,6 +2713,7 @@
     case.read_counters()
     for flow in range(cm.FLOWS):
         case.read(cm.REG_TOKENS + flow)
+        case.read(cm.REG_PEAK_TOKENS + flow)
     case.end()
     case.save(folder)
     return case
