--- a/designs/cqm.json
+++ b/designs/cqm.json
@@ -7,6 +7,7 @@
     "rtl/cqm_pass_ctrl.sv",
     "rtl/cqm_rule_bank.sv",
     "rtl/cqm_match.sv",
+    "rtl/cqm_rule_screen.sv",
     "rtl/cqm_rule_match.sv",
     "rtl/cqm_merge.sv",
     "rtl/cqm_policer.sv",
@@ -57,7 +58,7 @@
       "tb"
     ],
     "defines": [
-      "CQM_CLASSIFY_CYCLES=71"
+      "CQM_CLASSIFY_CYCLES=74"
     ],
     "data": [
       "tests/cases"
--- a/flow/post_cts.tcl
+++ b/flow/post_cts.tcl
@@ -27,10 +27,38 @@
   error "[$net getName] has no driver"
 }
 
+# The net that clocks a leaf's clock gate, if a gate lies between the leaf
+# and the root; else the leaf itself
+proc ungated_net {leaf} {
+  set net $leaf
+  while {1} {
+    set driver ""
+    foreach iterm [$net getITerms] {
+      if {[$iterm isOutputSignal]} {
+        set driver [$iterm getInst]
+      }
+    }
+    if {$driver eq ""} {
+      return $leaf
+    }
+    set master [[$driver getMaster] getName]
+    if {[string match sg13g2_slgcp_* $master]} {
+      return [[$driver findITerm CLK] getNet]
+    }
+    set input [$driver findITerm A]
+    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
+      return $leaf
+    }
+    set net [$input getNet]
+  }
+}
+
 # SRAM clock pins. Each goes onto the leaf net, among those that clock the
 # macro's capture flops, whose buffer is nearest the clock pin and still has a
 # load to spare under the fanout limit, so the macro sees the clock when its
-# capture flops do.
+# capture flops do. Capture flops that load only after a read sit behind a
+# clock gate, and the macro must not be clocked through it, so it goes onto
+# the net that clocks the gate.
 foreach entry $::sram_clock_pins {
   lassign $entry name root
   set inst [$block findInst $name]
@@ -44,7 +72,7 @@
     }
     foreach load [[$iterm getNet] getITerms] {
       if {[[$load getMTerm] getName] eq "D"} {
-        dict set leaves [[clock_net [$load getInst]] getName] 1
+        dict set leaves [[ungated_net [clock_net [$load getInst]]] getName] 1
       }
     }
   }
--- a/model/cqm_model.py
+++ b/model/cqm_model.py
@@ -268,6 +268,96 @@
     return best[2], best[1]
 
 
+# two-step read
+
+def step_a(rule, keys):
+    """Alive mask of a valid rule over the held keys from macros 2 and 3, and the step-B read flags."""
+    alive = []
+    for key in keys:
+        passed = True
+        if rule.proto_en and not (key.ip_valid and key.proto == rule.proto):
+            passed = False
+        if rule.tos_en and not (key.ip_valid and rule.tos_lo <= (key.tos & rule.tos_mask) <= rule.tos_hi):
+            passed = False
+        if rule.etype_mode == ETYPE_ETHERTYPE:
+            passed = passed and not key.is_llc and key.etype == rule.etype
+        elif rule.etype_mode == ETYPE_DSAP:
+            passed = passed and key.is_llc and key.etype == (rule.etype & 0xFF)
+        elif rule.etype_mode == ETYPE_NONE:
+            passed = False
+        if rule.vlan_mode == VLAN_UNTAGGED:
+            passed = passed and not key.vlan_valid
+        elif rule.vlan_mode == VLAN_TAGGED:
+            passed = passed and key.vlan_valid
+        elif rule.vlan_mode == VLAN_VID:
+            passed = passed and key.vlan_valid and key.vid == rule.vid
+        if rule.pcp_en and not (key.vlan_valid and rule.pcp_lo <= key.pcp <= rule.pcp_hi):
+            passed = False
+        alive.append(bool(passed))
+    read = any(alive)
+    read0 = bool(read and (rule.sa_plen or rule.da_plen))
+    read1 = bool(read and (rule.sport_en or rule.dport_en))
+    return tuple(alive), read0, read1
+
+
+def step_b(rule, alive, read0, read1, keys):
+    """Hit mask: addresses from macro 0 and ports from macro 1, each only if that macro was read."""
+    hit = []
+    for passed, key in zip(alive, keys):
+        if read0:
+            passed = (passed and prefix_match(rule.sa_addr, rule.sa_plen, key, key.sa)
+                      and prefix_match(rule.da_addr, rule.da_plen, key, key.da))
+        if read1:
+            if rule.sport_en and not (key.l4_valid and rule.sport_lo <= key.sport <= rule.sport_hi):
+                passed = False
+            if rule.dport_en and not (key.l4_valid and rule.dport_lo <= key.dport <= rule.dport_hi):
+                passed = False
+        hit.append(bool(passed))
+    return tuple(hit)
+
+
+@dataclass
+class RowRead:
+    alive: tuple
+    read0: bool
+    read1: bool
+    hit: tuple
+
+
+def classify_pass(words, valid, primary_flow, keys):
+    """Classify a held set of keys in one pass of two-step reads.
+
+    Returns the (flow, winning rule index or None) of every key and the RowRead of every rule index.
+    """
+    rows = []
+    best = [None] * len(keys)
+    dead = RowRead((False,) * len(keys), False, False, (False,) * len(keys))
+    for index in range(RULES):
+        # an invalid rule, or one never written, is dead in step A
+        if not valid[index] or words[index] is None:
+            rows.append(dead)
+            continue
+        rule = Rule.from_word(words[index])
+        alive, read0, read1 = step_a(rule, keys)
+        hit = step_b(rule, alive, read0, read1, keys)
+        rows.append(RowRead(alive, read0, read1, hit))
+
+        # every row against the one-step test
+        assert hit == tuple(rule.matches(key) for key in keys), index
+
+        for slot, matched in enumerate(hit):
+            if matched and (best[slot] is None or rule.rule_priority > best[slot][0]):
+                best[slot] = (rule.rule_priority, index, rule.flow)
+    results = [(primary_flow, None) if entry is None else (entry[2], entry[1]) for entry in best]
+    return results, rows
+
+
+def classify_two_step(words, valid, primary_flow, key):
+    """Return (flow, winning rule index or None), as classify does."""
+    results, _ = classify_pass(words, valid, primary_flow, [key])
+    return results[0]
+
+
 # header stream
 
 def frame_beats(data, extra_beats=0):
@@ -421,7 +511,7 @@
 
     def classify(self, data):
         key = parse_header(data)
-        return classify(self.rule_words, self.rule_valid, self.primary_flow, key)
+        return classify_two_step(self.rule_words, self.rule_valid, self.primary_flow, key)
 
     def frame(self, handle, length, data):
         """Classify, police and queue one frame. Returns its Outcome."""
--- /dev/null
+++ b/model/read_rates.py
@@ -0,0 +1,178 @@
+#!/usr/bin/env python3
+"""Rule-bank read rates and bank power of the two-step read on the workload run."""
+
+import argparse
+import dataclasses
+import os
+import sys
+import tempfile
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import cqm_model as cm  # noqa: E402
+import gen_cases  # noqa: E402
+
+BANKS = 3
+ROWS = cm.RULES // BANKS
+MACROS = 4
+HELD_KEYS = 4
+READ_ENERGY_PJ = 39.05
+CLOCK_MHZ = 115.0
+
+
+class Inconsistent(Exception):
+    pass
+
+
+def check(condition, message):
+    if not condition:
+        raise Inconsistent(message)
+
+
+def frame_bytes(frame):
+    data = b""
+    for value, keep, _ in frame["beats"]:
+        data += value.to_bytes(8, "little")[:bin(keep).count("1")]
+    return data
+
+
+def workload():
+    """The workload run's table and keys in arrival order, with the flow and rule it expects per frame."""
+    with tempfile.TemporaryDirectory() as folder:
+        case = gen_cases.run_workload(folder)
+    model = case.model
+    keys = [cm.parse_header(frame_bytes(frame)) for frame in case.frames]
+    expected = [(frame["outcome"].flow, frame["outcome"].rule) for frame in case.frames]
+    return list(model.rule_words), list(model.rule_valid), model.primary_flow, keys, expected
+
+
+def open_table(words):
+    """Every rule made to survive step A for every key and to read both step-B macros.
+
+    The step-A tests of each workload rule are switched off, a rule without a prefix gets da_plen = 1 on its
+    own da_addr, and a rule without a port test gets dport_en over 0 to 65535.
+    """
+    rules = []
+    for word in words:
+        rule = cm.Rule.from_word(word)
+        rule.proto_en = 0
+        rule.tos_en = 0
+        rule.etype_mode = cm.ETYPE_ANY
+        rule.vlan_mode = cm.VLAN_ANY
+        rule.pcp_en = 0
+        if not (rule.sa_plen or rule.da_plen):
+            rule.da_plen = 1
+        if not (rule.sport_en or rule.dport_en):
+            rule.dport_en, rule.dport_lo, rule.dport_hi = 1, 0, 0xFFFF
+        rules.append(rule.word())
+    return rules
+
+
+def screen_02(rule, key):
+    """The first plan's screen: the tests of macros 0 and 2 alone."""
+    screened = dataclasses.replace(rule, sport_en=0, dport_en=0, vlan_mode=cm.VLAN_ANY, pcp_en=0)
+    return screened.matches(key)
+
+
+def count_reads(words, valid, primary_flow, keys, expected=None):
+    """Bank rows of every pass of four keys that survive step A, read macro 0, read macro 1 and pass the screen."""
+    check(len(keys) % HELD_KEYS == 0 and keys, "%d keys do not fill passes of %d" % (len(keys), HELD_KEYS))
+    totals = dict(survive=0, read0=0, read1=0, screen=0, alive=0, rows=0)
+    per_pass = []
+    rules = [cm.Rule.from_word(word) if word is not None else None for word in words]
+    for start in range(0, len(keys), HELD_KEYS):
+        held = keys[start:start + HELD_KEYS]
+        results, rows = cm.classify_pass(words, valid, primary_flow, held)
+        check(len(rows) == BANKS * ROWS, "pass at frame %d read %d rows" % (start, len(rows)))
+
+        # two steps against one step, and against the workload run
+        for slot, key in enumerate(held):
+            single = cm.classify(words, valid, primary_flow, key)
+            check(results[slot] == single, "frame %d: two steps give %s, one step %s" % (start + slot, results[slot],
+                                                                                          single))
+            if expected:
+                check(results[slot] == expected[start + slot],
+                      "frame %d: %s, the workload run expects %s" % (start + slot, results[slot], expected[start + slot]))
+
+        # rule index 3 x row + bank
+        counts = dict(survive=0, read0=0, read1=0, screen=0, alive=0)
+        for row in range(ROWS):
+            for bank in range(BANKS):
+                index = BANKS * row + bank
+                read = rows[index]
+                survive = any(read.alive)
+                check(not any(read.hit) or survive, "rule %d hits without surviving step A" % index)
+                check(survive or not (read.read0 or read.read1), "rule %d reads step B without surviving" % index)
+                check(all(a or not h for a, h in zip(read.alive, read.hit)), "rule %d hit outside alive" % index)
+                counts["survive"] += survive
+                counts["alive"] += sum(read.alive)
+                counts["read0"] += read.read0
+                counts["read1"] += read.read1
+                if valid[index] and rules[index] is not None:
+                    counts["screen"] += any(screen_02(rules[index], key) for key in held)
+        for name, value in counts.items():
+            totals[name] += value
+        totals["rows"] += BANKS * ROWS
+        per_pass.append(counts)
+    return totals, per_pass
+
+
+def bank_power_mw(macros_per_cycle):
+    return macros_per_cycle * READ_ENERGY_PJ * CLOCK_MHZ * 1e-3
+
+
+def report(title, totals, per_pass, screen_line=True):
+    rows = totals["rows"]
+    survive = totals["survive"] / rows
+    read0 = totals["read0"] / rows
+    read1 = totals["read1"] / rows
+    screen = totals["screen"] / rows
+    two_step = BANKS * (2 + read0 + read1)
+    screened = BANKS * (2 + 2 * screen)
+    per_pass_macros = [BANKS * (2 + (p["read0"] + p["read1"]) / (BANKS * ROWS)) for p in per_pass]
+    print(title)
+    print("  passes of %d keys           %d (%d bank rows)" % (HELD_KEYS, len(per_pass), rows))
+    print("  survive step A             %5.1f %%" % (100 * survive))
+    print("  macro 0 read               %5.1f %%" % (100 * read0))
+    print("  macro 1 read               %5.1f %%" % (100 * read1))
+    print("  macros read per cycle      %5.2f  (passes %.2f to %.2f)" % (two_step, min(per_pass_macros),
+                                                                        max(per_pass_macros)))
+    print("  bank power                 %5.1f mW  (%.1f mW below release 1.1)" % (bank_power_mw(two_step),
+                                                                               bank_power_mw(BANKS * MACROS)
+                                                                               - bank_power_mw(two_step)))
+    if screen_line:
+        print("  screen on macros 0 and 2   %5.1f %% pass, %.2f macros per cycle, %.1f mW" % (
+            100 * screen, screened, bank_power_mw(screened)))
+    return two_step
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.parse_args()
+    try:
+        words, valid, primary_flow, keys, expected = workload()
+        check(len(keys) == 352, "the workload run has %d frames" % len(keys))
+        check(sum(valid) == cm.RULES and None not in words, "the workload table is not full")
+
+        print("release 1.1: %d macros per cycle, %.1f mW at %.2f pJ per read and %.0f MHz" % (
+            BANKS * MACROS, bank_power_mw(BANKS * MACROS), READ_ENERGY_PJ, CLOCK_MHZ))
+        totals, per_pass = count_reads(words, valid, primary_flow, keys, expected)
+        report("workload table, %d rules" % cm.RULES, totals, per_pass)
+
+        open_words = open_table(words)
+        totals, per_pass = count_reads(open_words, valid, primary_flow, keys)
+        macros = report("every rule survives step A and reads macros 0 and 1", totals, per_pass, False)
+        check(totals["survive"] == totals["read0"] == totals["read1"] == totals["rows"],
+              "the open table leaves %d of %d bank rows unread" % (
+                  3 * totals["rows"] - totals["survive"] - totals["read0"] - totals["read1"], totals["rows"]))
+        check(totals["alive"] == HELD_KEYS * totals["rows"], "the open table kills %d keys in step A" % (
+            HELD_KEYS * totals["rows"] - totals["alive"]))
+        check(abs(macros - BANKS * MACROS) < 1e-9, "the open table reads %.2f macros per cycle" % macros)
+    except Inconsistent as error:
+        print("read_rates: FAIL: %s" % error, file=sys.stderr)
+        return 1
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- /dev/null
+++ b/model/worst_workload.py
@@ -0,0 +1,47 @@
+#!/usr/bin/env python3
+"""The workload run on a table that reads every macro of every row in every pass.
+
+Same stream, pops and registers as the workload case, but every rule is opened as
+read_rates.open_table does: its step-A tests are switched off, and it gets a
+prefix and a port test if it had none. The case goes to the folder given.
+"""
+
+import argparse
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import cqm_model as cm  # noqa: E402
+import gen_cases  # noqa: E402
+import read_rates  # noqa: E402
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", required=True, help="folder for the workload case files")
+    args = parser.parse_args()
+
+    plain_rules = gen_cases.workload_rules
+
+    def open_rules(rng, conversations):
+        rules = plain_rules(rng, conversations)
+        return [cm.Rule.from_word(word) for word in read_rates.open_table([rule.word() for rule in rules])]
+
+    gen_cases.workload_rules = open_rules
+    os.makedirs(args.out, exist_ok=True)
+    case = gen_cases.run_workload(args.out)
+
+    # every held key survives step A in every row, and both step-B macros are read
+    model = case.model
+    keys = [cm.parse_header(read_rates.frame_bytes(frame)) for frame in case.frames]
+    totals, per_pass = read_rates.count_reads(list(model.rule_words), list(model.rule_valid), model.primary_flow, keys)
+    read_rates.report("workload case on the open table", totals, per_pass)
+    if totals["read0"] != totals["rows"] or totals["read1"] != totals["rows"]:
+        print("worst_workload: FAIL: some row is not read in full")
+        return 1
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/rtl/cqm.sv
+++ b/rtl/cqm.sv
@@ -136,6 +136,7 @@
   logic [255:0] rule_cmd_word;
   logic         rule_cmd_done;
   logic [255:0] rule_read_word;
+  logic         rule_read_high;
   logic [191:0] rule_valid;
   logic [3:0]   primary_flow;
   logic         stat_valid;
@@ -165,6 +166,7 @@
     .rule_cmd_word(rule_cmd_word),
     .rule_cmd_done(rule_cmd_done),
     .rule_read_word(rule_read_word),
+    .rule_read_high(rule_read_high),
     .rule_valid(rule_valid),
     .primary_flow(primary_flow),
     .stat_valid(stat_valid),
@@ -176,11 +178,19 @@
   logic                   bank_rd_en;
   logic [5:0]             bank_row;
   logic [2:0]             bank_wr_en;
-  logic [1:0]             bank_wr_macro;
+  logic                   bank_wr_macro;
+  logic [5:0]             bank_row_b;
+  logic [2:0]             bank_wr_en_b;
+  logic                   bank_wr_macro_b;
+  logic [2:0]             bank_rd_back_a;
+  logic [2:0]             bank_rd_back;
   logic [63:0]            bank_wr_data;
   logic [2:0][255:0]      bank_word;
   logic [2:0]             row_valid;
   cqm_key_t [D-1:0]       held_key;
+  cqm_addr_key_t [D-1:0]  held_key_b;
+  logic [2:0]             match_read0;
+  logic [2:0]             match_read1;
   logic                   cmp_first;
   logic                   cmp_last;
   logic [2:0][D-1:0]      match_hit;
@@ -210,15 +220,22 @@
     .rule_cmd_word(rule_cmd_word),
     .rule_cmd_done(rule_cmd_done),
     .rule_read_word(rule_read_word),
+    .rule_read_high(rule_read_high),
     .rule_valid(rule_valid),
     .bank_rd_en(bank_rd_en),
     .bank_row(bank_row),
     .bank_wr_en(bank_wr_en),
     .bank_wr_macro(bank_wr_macro),
+    .bank_row_b(bank_row_b),
+    .bank_wr_en_b(bank_wr_en_b),
+    .bank_wr_macro_b(bank_wr_macro_b),
+    .bank_rd_back_a(bank_rd_back_a),
+    .bank_rd_back(bank_rd_back),
     .bank_wr_data(bank_wr_data),
     .bank_word(bank_word),
     .row_valid(row_valid),
     .held_key(held_key),
+    .held_key_b(held_key_b),
     .cmp_first(cmp_first),
     .cmp_last(cmp_last),
     .result_valid(result_valid),
@@ -232,42 +249,75 @@
 
   cqm_rule_bank u_bank0 (
     .clk(core_clk),
+    .rst_n(core_rst_n_sync),
     .test_mode(test_mode),
+    .test_en(scan_en),
     .rd_en(bank_rd_en),
+    .rd_back_a(bank_rd_back_a[0]),
     .wr_en(bank_wr_en[0]),
     .wr_macro(bank_wr_macro),
     .row(bank_row),
+    .read0(match_read0[0]),
+    .read1(match_read1[0]),
+    .rd_back(bank_rd_back[0]),
+    .wr_en_b(bank_wr_en_b[0]),
+    .wr_macro_b(bank_wr_macro_b),
+    .row_b(bank_row_b),
     .wr_data(bank_wr_data),
     .word(bank_word[0])
   );
 
   cqm_rule_bank u_bank1 (
     .clk(core_clk),
+    .rst_n(core_rst_n_sync),
     .test_mode(test_mode),
+    .test_en(scan_en),
     .rd_en(bank_rd_en),
+    .rd_back_a(bank_rd_back_a[1]),
     .wr_en(bank_wr_en[1]),
     .wr_macro(bank_wr_macro),
     .row(bank_row),
+    .read0(match_read0[1]),
+    .read1(match_read1[1]),
+    .rd_back(bank_rd_back[1]),
+    .wr_en_b(bank_wr_en_b[1]),
+    .wr_macro_b(bank_wr_macro_b),
+    .row_b(bank_row_b),
     .wr_data(bank_wr_data),
     .word(bank_word[1])
   );
 
   cqm_rule_bank u_bank2 (
     .clk(core_clk),
+    .rst_n(core_rst_n_sync),
     .test_mode(test_mode),
+    .test_en(scan_en),
     .rd_en(bank_rd_en),
+    .rd_back_a(bank_rd_back_a[2]),
     .wr_en(bank_wr_en[2]),
     .wr_macro(bank_wr_macro),
     .row(bank_row),
+    .read0(match_read0[2]),
+    .read1(match_read1[2]),
+    .rd_back(bank_rd_back[2]),
+    .wr_en_b(bank_wr_en_b[2]),
+    .wr_macro_b(bank_wr_macro_b),
+    .row_b(bank_row_b),
     .wr_data(bank_wr_data),
     .word(bank_word[2])
   );
 
   cqm_match #(.D(D)) u_match (
     .clk(core_clk),
+    .rst_n(core_rst_n_sync),
+    .bank_rst_n(core_rst_n_edge),
+    .test_en(scan_en),
     .bank_word(bank_word),
     .row_valid(row_valid),
     .held_key(held_key),
+    .held_key_b(held_key_b),
+    .read0(match_read0),
+    .read1(match_read1),
     .hit(match_hit),
     .rule_priority(match_priority),
     .flow(match_flow)
--- a/rtl/cqm_match.sv
+++ b/rtl/cqm_match.sv
@@ -1,29 +1,175 @@
-// Match array: every bank's captured rule word against every held key
+// Match array in two steps. Step A tests macros 2 and 3 of every bank's row against every
+// held key and registers the alive mask and the two step-B read requests, which drive the
+// enables of macros 0 and 1 directly. Three cycles later step B tests addresses and ports
+// against its own copy of the held set and ANDs them with the carried alive mask. The
+// prefix lengths and port enables reach the step-B comparators through flops that load only
+// with their macro's read, so the comparators stay still in rows that are not read.
 module cqm_match #(
   parameter int D = 4
 ) (
-  input  logic                      clk,
-  input  logic [2:0][255:0]         bank_word,
-  input  logic [2:0]                row_valid,
-  input  cqm_pkg::cqm_key_t [D-1:0] held_key,
-  output logic [2:0][D-1:0]         hit,
-  output logic [2:0][D-1:0][7:0]    rule_priority,
-  output logic [2:0][D-1:0][3:0]    flow
+  input  logic                           clk,
+  input  logic                           rst_n,
+  input  logic                           bank_rst_n,
+  input  logic                           test_en,
+  input  logic [2:0][255:0]              bank_word,
+  input  logic [2:0]                     row_valid,
+  input  cqm_pkg::cqm_key_t [D-1:0]      held_key,
+  input  cqm_pkg::cqm_addr_key_t [D-1:0] held_key_b,
+  output logic [2:0]                     read0,
+  output logic [2:0]                     read1,
+  output logic [2:0][D-1:0]              hit,
+  output logic [2:0][D-1:0][7:0]         rule_priority,
+  output logic [2:0][D-1:0][3:0]         flow
 );
 
   import cqm_pkg::*;
 
   for (genvar bank = 0; bank < 3; bank++) begin : g_bank
+    cqm_rule_t rule;
+
+    assign rule = cqm_rule_t'(bank_word[bank]);
+
+    // step A
+    logic [D-1:0] alive_now;
+
+    for (genvar slot = 0; slot < D; slot++) begin : g_screen
+      cqm_rule_screen u_screen (
+        .rule(rule),
+        .key(held_key[slot]),
+        .rule_valid(row_valid[bank]),
+        .alive(alive_now[slot])
+      );
+    end
+
+    logic need0;
+    logic need1;
+
+    assign need0 = |alive_now & ((rule.sa_plen != 6'd0) | (rule.da_plen != 6'd0));
+    assign need1 = |alive_now & (rule.sport_en | rule.dport_en);
+
+    // alive mask and read requests, one stage per cycle up to the step-B comparators
+    logic [2:0][D-1:0] alive;
+    logic [2:0]        read0_stage;
+    logic [2:0]        read1_stage;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        alive <= '0;
+      end else begin
+        alive <= {alive[1:0], alive_now};
+      end
+    end
+
+    // the read requests drive the step-B macros' enables
+    always_ff @(posedge clk or negedge bank_rst_n) begin
+      if (!bank_rst_n) begin
+        read0_stage <= '0;
+        read1_stage <= '0;
+      end else begin
+        read0_stage <= {read0_stage[1:0], need0};
+        read1_stage <= {read1_stage[1:0], need1};
+      end
+    end
+
+    assign read0[bank] = read0_stage[0];
+    assign read1[bank] = read1_stage[0];
+
+    // Carried fields of step A, loaded only for a row with some key alive, since a row with
+    // none gives no hit whatever they hold: stage 1 and 2 carry everything, stage 3 the
+    // priority and flow, and the operands of step B load with their macro's capture flops.
+    logic [3:0]  carry_enable;
+    logic [3:0]  carry_clk;
+    logic [25:0] carry1;
+    logic [25:0] carry2;
+    logic [11:0] carry3;
+    logic [11:0] result_fields;
+
+    assign carry_enable = {|alive[2], |alive[1], |alive[0], |alive_now};
+
+    for (genvar stage = 0; stage < 4; stage++) begin : g_carry_gate
+      cqm_clock_gate u_gate (
+        .clk(clk),
+        .enable(carry_enable[stage]),
+        .test_en(test_en),
+        .gclk(carry_clk[stage])
+      );
+    end
+
+    always_ff @(posedge carry_clk[0]) begin
+      carry1 <= {rule.rule_priority, rule.flow, rule.dport_en, rule.sport_en, rule.da_plen, rule.sa_plen};
+    end
+
+    always_ff @(posedge carry_clk[1]) begin
+      carry2 <= carry1;
+    end
+
+    always_ff @(posedge carry_clk[2]) begin
+      carry3 <= carry2[25:14];
+    end
+
+    always_ff @(posedge carry_clk[3]) begin
+      result_fields <= carry3;
+    end
+
+    logic        lengths_clk;
+    logic        port_enables_clk;
+    logic [11:0] lengths_b;
+    logic [1:0]  port_enables_b;
+
+    cqm_clock_gate u_lengths_gate (
+      .clk(clk),
+      .enable(read0_stage[1]),
+      .test_en(test_en),
+      .gclk(lengths_clk)
+    );
+
+    cqm_clock_gate u_port_enables_gate (
+      .clk(clk),
+      .enable(read1_stage[1]),
+      .test_en(test_en),
+      .gclk(port_enables_clk)
+    );
+
+    always_ff @(posedge lengths_clk) begin
+      lengths_b <= carry2[11:0];
+    end
+
+    always_ff @(posedge port_enables_clk) begin
+      port_enables_b <= carry2[13:12];
+    end
+
+    cqm_rule_t rule_b;
+
+    always_comb begin
+      rule_b = '0;
+      rule_b.sa_addr = rule.sa_addr;
+      rule_b.da_addr = rule.da_addr;
+      rule_b.sport_lo = rule.sport_lo;
+      rule_b.sport_hi = rule.sport_hi;
+      rule_b.dport_lo = rule.dport_lo;
+      rule_b.dport_hi = rule.dport_hi;
+      {rule_b.da_plen, rule_b.sa_plen} = lengths_b;
+      {rule_b.dport_en, rule_b.sport_en} = port_enables_b;
+    end
+
+    // step B and the result register at the match site
     for (genvar slot = 0; slot < D; slot++) begin : g_slot
+      logic address_ok;
+      logic port_ok;
+
       cqm_rule_match u_rule_match (
-        .clk(clk),
-        .rule(cqm_rule_t'(bank_word[bank])),
-        .rule_valid(row_valid[bank]),
-        .key(held_key[slot]),
-        .hit(hit[bank][slot]),
-        .rule_priority(rule_priority[bank][slot]),
-        .flow(flow[bank][slot])
+        .rule(rule_b),
+        .key(held_key_b[slot]),
+        .address_ok(address_ok),
+        .port_ok(port_ok)
       );
+
+      always_ff @(posedge clk) begin
+        hit[bank][slot] <= alive[2][slot] & (~read0_stage[2] | address_ok) & (~read1_stage[2] | port_ok);
+      end
+
+      assign rule_priority[bank][slot] = result_fields[11:4];
+      assign flow[bank][slot] = result_fields[3:0];
     end
   end
 
--- a/rtl/cqm_merge.sv
+++ b/rtl/cqm_merge.sv
@@ -19,6 +19,12 @@
   output logic [D-1:0][3:0]      result_flow
 );
 
+  logic [2:0][3:0]   primary_flow_stage;
+
+  always_ff @(posedge clk) begin
+    primary_flow_stage <= {primary_flow_stage[1:0], primary_flow};
+  end
+
   logic [D-1:0]      best_hit;
   logic [D-1:0][7:0] best_priority;
   logic [D-1:0][3:0] best_flow;
@@ -85,8 +91,9 @@
       best_flow[slot] <= winner_flow;
     end
 
-    // a miss goes to the primary flow, read in the result cycle
-    assign result_flow[slot] = best_hit[slot] ? best_flow[slot] : primary_flow;
+    // a miss goes to the primary flow as it stood three cycles before the result, when the
+    // one-step read of release 1.1 took it
+    assign result_flow[slot] = best_hit[slot] ? best_flow[slot] : primary_flow_stage[2];
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/cqm_pass_ctrl.sv
+++ b/rtl/cqm_pass_ctrl.sv
@@ -3,6 +3,8 @@
 // when keys wait and a result record is free, and the next set becomes the held set as
 // row 0 reaches the comparators. A waiting rule command takes a slot between two passes,
 // and results leave in arrival order with the handle and length kept in the side FIFO.
+// Step B of the rule read runs three cycles behind step A, so its row, its write and
+// read-back slot and its copy of the held keys are those of step A delayed by three.
 module cqm_pass_ctrl #(
   parameter int D = 4
 ) (
@@ -25,19 +27,29 @@
   input  logic [255:0]              rule_cmd_word,
   output logic                      rule_cmd_done,
   output logic [255:0]              rule_read_word,
+  output logic                      rule_read_high,
   output logic [191:0]              rule_valid,
 
-  // rule banks
+  // rule banks, step A
   output logic                      bank_rd_en,
   output logic [5:0]                bank_row,
   output logic [2:0]                bank_wr_en,
-  output logic [1:0]                bank_wr_macro,
+  output logic                      bank_wr_macro,
+
+  // rule banks, step B
+  output logic [5:0]                bank_row_b,
+  output logic [2:0]                bank_wr_en_b,
+  output logic                      bank_wr_macro_b,
+  output logic [2:0]                bank_rd_back_a,
+  output logic [2:0]                bank_rd_back,
+
   output logic [63:0]               bank_wr_data,
   input  logic [2:0][255:0]         bank_word,
 
   // match array and merge
   output logic [2:0]                row_valid,
   output cqm_pkg::cqm_key_t [D-1:0] held_key,
+  output cqm_pkg::cqm_addr_key_t [D-1:0] held_key_b,
   output logic                      cmp_first,
   output logic                      cmp_last,
   input  logic                      result_valid,
@@ -71,7 +83,7 @@
   logic                  slot_active;
   logic [1:0]            slot_step;
   logic                  cmd_taken;
-  logic                  read_pending;
+  logic [2:0]            read_pending;
   logic [COUNT_BITS-1:0] next_count;
   logic [1:0]            records_used;
   logic                  record_done;
@@ -95,7 +107,7 @@
       slot_active <= 1'b0;
       slot_bank <= 2'd0;
       cmd_taken <= 1'b0;
-      read_pending <= 1'b0;
+      read_pending <= '0;
       rule_cmd_done <= 1'b0;
     end else begin
       pass_active <= start_pass | (pass_active & ~pass_last);
@@ -108,19 +120,25 @@
       end else if (rule_cmd_done) begin
         cmd_taken <= 1'b0;
       end
-      read_pending <= slot_last & (rule_cmd_op == RULE_OP_READ);
-      rule_cmd_done <= (slot_last & (rule_cmd_op != RULE_OP_READ)) | read_pending;
+      read_pending <= {read_pending[1:0], slot_last & (rule_cmd_op == RULE_OP_READ)};
+      rule_cmd_done <= (slot_last & (rule_cmd_op != RULE_OP_READ)) | read_pending[2];
     end
   end
 
-  // Bank address, enables and write bus. These flops drive the rule macros'
-  // pins, so they are cleared by the core reset copy that asserts on a clock
-  // edge: the macros keep their rows across a core reset.
+  // step A address and enables; a commit writes macros 2 and 3 in the first two cycles of its slot
+  logic       pass_row;
+  logic [2:0] read_slot;
+
+  // These flops and step B's below drive the rule macros' pins, so they are
+  // cleared by the core reset copy that asserts on a clock edge: the macros
+  // keep their rows across a core reset.
   always_ff @(posedge clk or negedge bank_rst_n) begin
     if (!bank_rst_n) begin
       bank_rd_en <= 1'b0;
+      pass_row <= 1'b0;
       bank_row <= 6'd0;
       bank_wr_en <= 3'd0;
+      read_slot <= 3'd0;
       slot_step <= 2'd0;
     end else begin
       if (start_slot) begin
@@ -129,6 +147,7 @@
         slot_step <= slot_step + 2'd1;
       end
       bank_rd_en <= start_pass | (pass_active & ~pass_last) | (start_slot & (rule_cmd_op == RULE_OP_READ));
+      pass_row <= start_pass | (pass_active & ~pass_last);
       if (start_slot) begin
         bank_row <= cmd_row;
       end else if (start_pass) begin
@@ -139,16 +158,47 @@
       for (int bank = 0; bank < 3; bank++) begin
         if (start_slot) begin
           bank_wr_en[bank] <= (rule_cmd_op == RULE_OP_COMMIT) & (cmd_bank == 2'(bank));
-        end else if (slot_last) begin
+        end else if (~slot_active | (slot_step != 2'd0)) begin
           bank_wr_en[bank] <= 1'b0;
         end
+        read_slot[bank] <= start_slot & (rule_cmd_op == RULE_OP_READ) & (cmd_bank == 2'(bank));
       end
     end
   end
 
+  assign bank_wr_macro = slot_step[0];
+
+  // step B, three cycles behind; a commit writes macros 0 and 1 in c + 3 and c + 4
+  logic [1:0][5:0] row_delay;
+  logic [1:0][2:0] write_delay;
+  logic [1:0]      macro_delay;
+  logic [1:0][2:0] read_delay;
+
+  always_ff @(posedge clk or negedge bank_rst_n) begin
+    if (!bank_rst_n) begin
+      row_delay <= '0;
+      write_delay <= '0;
+      macro_delay <= '0;
+      read_delay <= '0;
+      bank_row_b <= 6'd0;
+      bank_wr_en_b <= 3'd0;
+      bank_wr_macro_b <= 1'b0;
+      bank_rd_back <= 3'd0;
+    end else begin
+      {bank_row_b, row_delay} <= {row_delay, bank_row};
+      {bank_wr_en_b, write_delay} <= {write_delay, bank_wr_en};
+      {bank_wr_macro_b, macro_delay} <= {macro_delay, bank_wr_macro};
+      {bank_rd_back, read_delay} <= {read_delay, read_slot};
+    end
+  end
+
+  assign bank_rd_back_a = read_slot;
+
   // the staging buffer holds the word until done, so the write bus needs no register of its own
-  assign bank_wr_macro = slot_step;
-  assign bank_wr_data = rule_cmd_word[64 * slot_step +: 64];
+  logic [1:0] write_macro;
+
+  assign write_macro = (|bank_wr_en_b) ? {1'b0, bank_wr_macro_b} : {1'b1, bank_wr_macro};
+  assign bank_wr_data = rule_cmd_word[64 * write_macro +: 64];
 
   // valid bits, rule 3 x row + bank
   logic [63:0][2:0] valid_bits;
@@ -167,7 +217,8 @@
 
   assign rule_valid = valid_bits;
 
-  // read-back word, held in the capture flops in the done cycle
+  // read-back word; the next pass may reload the step-A capture flops before step B has read
+  // macros 0 and 1, so the registers take the upper half in c + 2 and the lower half after done
   always_comb begin
     case (slot_bank)
       2'd0: rule_read_word = bank_word[0];
@@ -176,35 +227,36 @@
     endcase
   end
 
-  // row valid bits, sampled on the edge that reads the row and carried beside the word
+  assign rule_read_high = read_pending[1];
+
+  // row valid bits, sampled on the edge that reads the row and carried beside the word; rows
+  // outside a pass are given as invalid, so that step B never reads for them
   logic [2:0] row_valid_read;
 
   always_ff @(posedge clk) begin
-    row_valid_read <= valid_bits[bank_row];
+    row_valid_read <= valid_bits[bank_row] & {3{pass_row}};
     row_valid <= row_valid_read;
   end
 
-  // first and last row flags, aligned with the comparator results
-  logic first_read;
-  logic last_read;
-  logic first_capture;
-  logic last_capture;
+  // first and last row flags, aligned with the step-B results
+  logic       first_read;
+  logic       last_read;
+  logic [3:0] first_delay;
+  logic [3:0] last_delay;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       first_read <= 1'b0;
       last_read <= 1'b0;
-      first_capture <= 1'b0;
-      last_capture <= 1'b0;
+      first_delay <= '0;
+      last_delay <= '0;
       cmp_first <= 1'b0;
       cmp_last <= 1'b0;
     end else begin
       first_read <= pass_active & (bank_row == 6'd0);
       last_read <= pass_last;
-      first_capture <= first_read;
-      last_capture <= last_read;
-      cmp_first <= first_capture;
-      cmp_last <= last_capture;
+      {cmp_first, first_delay} <= {first_delay, first_read};
+      {cmp_last, last_delay} <= {last_delay, last_read};
     end
   end
 
@@ -263,6 +315,27 @@
     held_key <= next_key;
   end
 
+  // step B's copy, loaded as row 0 reaches the step-B capture flops
+  logic held_b_clk;
+
+  cqm_clock_gate u_held_b_gate (
+    .clk(clk),
+    .enable(first_delay[2]),
+    .test_en(test_en),
+    .gclk(held_b_clk)
+  );
+
+  always_ff @(posedge held_b_clk) begin
+    for (int slot = 0; slot < D; slot++) begin
+      held_key_b[slot].ip_valid <= held_key[slot].ip_valid;
+      held_key_b[slot].sa <= held_key[slot].sa;
+      held_key_b[slot].da <= held_key[slot].da;
+      held_key_b[slot].l4_valid <= held_key[slot].l4_valid;
+      held_key_b[slot].sport <= held_key[slot].sport;
+      held_key_b[slot].dport <= held_key[slot].dport;
+    end
+  end
+
   // side FIFO for handle and length, deep enough for the next set and two result records
   logic [FIFO_DEPTH-1:0][42:0] side_entry;
   logic [POINTER_BITS-1:0]     side_write;
--- a/rtl/cqm_pkg.sv
+++ b/rtl/cqm_pkg.sv
@@ -30,6 +30,16 @@
     logic [15:0] dport;
   } cqm_key_t;
 
+  // the fields of a match key that step B tests, kept three cycles longer than the held set
+  typedef struct packed {
+    logic        ip_valid;
+    logic [31:0] sa;
+    logic [31:0] da;
+    logic        l4_valid;
+    logic [15:0] sport;
+    logic [15:0] dport;
+  } cqm_addr_key_t;
+
   // rule word, 256 bits over four 64-bit macros (macro m holds bits 64m+63 to 64m)
   typedef struct packed {
     logic [28:0] reserved;
--- a/rtl/cqm_regs.sv
+++ b/rtl/cqm_regs.sv
@@ -32,6 +32,7 @@
   output logic [255:0] rule_cmd_word,
   input  logic         rule_cmd_done,
   input  logic [255:0] rule_read_word,
+  input  logic         rule_read_high,
   input  logic [191:0] rule_valid,
 
   output logic [3:0]   primary_flow,
@@ -116,7 +117,16 @@
   assign new_index = rb_wdata[7:0];
   assign new_error = (new_op != RULE_OP_NONE) & ((new_index >= 8'(RULES)) | ((new_op == RULE_OP_COMMIT) & ~(&stage_loaded)));
   assign command_start = command_write & (new_op != RULE_OP_NONE) & ~new_error;
-  assign read_back = rule_cmd_done & (command_op == RULE_OP_READ);
+  // A read-back's upper half is taken two cycles after its slot, before the next pass reloads
+  // its capture flops, and the lower half one cycle after done, when it has reached its own.
+  // The host cannot reach the staging words before the acknowledge has crossed to it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_back <= 1'b0;
+    end else begin
+      read_back <= rule_cmd_done & (command_op == RULE_OP_READ);
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -146,14 +156,16 @@
 
   for (genvar w = 0; w < 8; w++) begin : g_stage
     logic        word_write;
+    logic        word_read;
     logic        word_clk;
     logic [31:0] word;
 
     assign word_write = own_write & stage_select & (stage_word == 3'(w));
+    assign word_read = (w < 4) ? read_back : rule_read_high;
 
     cqm_clock_gate u_gate (
       .clk(clk),
-      .enable(word_write | read_back),
+      .enable(word_write | word_read),
       .test_en(test_en),
       .gclk(word_clk)
     );
@@ -163,7 +175,7 @@
       if (!stage_rst_n) begin
         word <= 32'd0;
       end else begin
-        word <= read_back ? rule_read_word[32 * w +: 32] : rb_wdata;
+        word <= word_read ? rule_read_word[32 * w +: 32] : rb_wdata;
       end
     end
 
@@ -172,7 +184,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         stage_loaded[w] <= 1'b0;
-      end else if (word_write || read_back) begin
+      end else if (word_write || word_read) begin
         stage_loaded[w] <= 1'b1;
       end
     end
--- a/rtl/cqm_rule_bank.sv
+++ b/rtl/cqm_rule_bank.sv
@@ -1,25 +1,45 @@
-// Rule bank: four 64x64 macros forming a 256-bit rule word, with capture flops at the pins
+// Rule bank: four 64x64 macros forming a 256-bit rule word, with capture flops at the pins.
+// Macros 2 and 3 are read in step A on the pass row, macros 0 and 1 three cycles later in
+// step B on the delayed row, and only when the match site asks for them. Capture flops load
+// only in the cycle after their macro was read, so a macro that is not read costs no clock
+// power at its pins and its word stays still at the step-B comparators.
 module cqm_rule_bank (
   input  logic         clk,
+  input  logic         rst_n,
   input  logic         test_mode,
+  input  logic         test_en,
+
+  // step A: macros 2 and 3
   input  logic         rd_en,
+  input  logic         rd_back_a,
   input  logic         wr_en,
-  input  logic [1:0]   wr_macro,
+  input  logic         wr_macro,
   input  logic [5:0]   row,
+
+  // step B: macros 0 and 1
+  input  logic         read0,
+  input  logic         read1,
+  input  logic         rd_back,
+  input  logic         wr_en_b,
+  input  logic         wr_macro_b,
+  input  logic [5:0]   row_b,
+
   input  logic [63:0]  wr_data,
   output logic [255:0] word
 );
 
-  // one macro written per cycle, all four read together
-  logic [3:0] macro_we;
+  // enables
   logic [3:0] macro_en;
+  logic [3:0] macro_we;
 
-  always_comb begin
-    for (int m = 0; m < 4; m++) begin
-      macro_we[m] = wr_en & (wr_macro == 2'(m));
-      macro_en[m] = rd_en | macro_we[m];
-    end
-  end
+  assign macro_we[0] = wr_en_b & ~wr_macro_b;
+  assign macro_we[1] = wr_en_b & wr_macro_b;
+  assign macro_we[2] = wr_en & ~wr_macro;
+  assign macro_we[3] = wr_en & wr_macro;
+  assign macro_en[0] = read0 | rd_back | macro_we[0];
+  assign macro_en[1] = read1 | rd_back | macro_we[1];
+  assign macro_en[2] = rd_en | macro_we[2];
+  assign macro_en[3] = rd_en | macro_we[3];
 
   logic [3:0][63:0] macro_rdata;
 
@@ -28,7 +48,7 @@
     .test_mode(test_mode),
     .en(macro_en[0]),
     .we(macro_we[0]),
-    .addr(row),
+    .addr(row_b),
     .wdata(wr_data),
     .wmask({64{1'b1}}),
     .rdata(macro_rdata[0])
@@ -39,7 +59,7 @@
     .test_mode(test_mode),
     .en(macro_en[1]),
     .we(macro_we[1]),
-    .addr(row),
+    .addr(row_b),
     .wdata(wr_data),
     .wmask({64{1'b1}}),
     .rdata(macro_rdata[1])
@@ -67,9 +87,82 @@
     .rdata(macro_rdata[3])
   );
 
-  // a read leaves about 2.7 ns of the cycle, so nothing may sit between the pins and these flops
-  always_ff @(posedge clk) begin
-    word <= macro_rdata;
+  // which macros were read in the last cycle
+  logic read_a_q;
+  logic read_back_q;
+  logic read0_q;
+  logic read1_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_a_q <= 1'b0;
+      read_back_q <= 1'b0;
+      read0_q <= 1'b0;
+      read1_q <= 1'b0;
+    end else begin
+      read_a_q <= rd_en;
+      read_back_q <= rd_back_a;
+      read0_q <= read0 | rd_back;
+      read1_q <= read1 | rd_back;
+    end
   end
 
+  // capture flops; a read leaves about 2.7 ns of the cycle, so nothing may sit between the pins and these flops
+  logic capture_a_clk;
+  logic capture_spare_clk;
+  logic capture0_clk;
+  logic capture1_clk;
+
+  cqm_clock_gate u_gate_a (
+    .clk(clk),
+    .enable(read_a_q),
+    .test_en(test_en),
+    .gclk(capture_a_clk)
+  );
+
+  // the reserved bits of macro 3 are tested by no step and only read back
+  cqm_clock_gate u_gate_spare (
+    .clk(clk),
+    .enable(read_back_q),
+    .test_en(test_en),
+    .gclk(capture_spare_clk)
+  );
+
+  cqm_clock_gate u_gate0 (
+    .clk(clk),
+    .enable(read0_q),
+    .test_en(test_en),
+    .gclk(capture0_clk)
+  );
+
+  cqm_clock_gate u_gate1 (
+    .clk(clk),
+    .enable(read1_q),
+    .test_en(test_en),
+    .gclk(capture1_clk)
+  );
+
+  logic [63:0]  capture0;
+  logic [63:0]  capture1;
+  logic [98:0]  capture_a;
+  logic [28:0]  capture_spare;
+
+  always_ff @(posedge capture0_clk) begin
+    capture0 <= macro_rdata[0];
+  end
+
+  always_ff @(posedge capture1_clk) begin
+    capture1 <= macro_rdata[1];
+  end
+
+  always_ff @(posedge capture_a_clk) begin
+    capture_a <= {macro_rdata[3][34:0], macro_rdata[2]};
+  end
+
+  always_ff @(posedge capture_spare_clk) begin
+    capture_spare <= macro_rdata[3][63:35];
+  end
+
+  assign word = {capture_spare, capture_a, capture1, capture0};
+
 endmodule
--- a/rtl/cqm_rule_match.sv
+++ b/rtl/cqm_rule_match.sv
@@ -1,15 +1,12 @@
-// One rule word against one held key, result registered at the match site
+// Step B of a rule: address prefixes and port ranges of one rule word against one held key
 module cqm_rule_match (
-  input  logic                clk,
-  // the reserved bits of the rule word are ignored
+  // only the fields of macros 0 and 1, the prefix lengths and the port enables are tested here
   /* verilator lint_off UNUSEDSIGNAL */
-  input  cqm_pkg::cqm_rule_t  rule,
+  input  cqm_pkg::cqm_rule_t     rule,
   /* verilator lint_on UNUSEDSIGNAL */
-  input  logic                rule_valid,
-  input  cqm_pkg::cqm_key_t   key,
-  output logic                hit,
-  output logic [7:0]          rule_priority,
-  output logic [3:0]          flow
+  input  cqm_pkg::cqm_addr_key_t key,
+  output logic                   address_ok,
+  output logic                   port_ok
 );
 
   import cqm_pkg::*;
@@ -29,6 +26,7 @@
 
   assign sa_ok = (rule.sa_plen == 6'd0) | (key.ip_valid & ~|((key.sa ^ rule.sa_addr) & sa_mask));
   assign da_ok = (rule.da_plen == 6'd0) | (key.ip_valid & ~|((key.da ^ rule.da_addr) & da_mask));
+  assign address_ok = sa_ok & da_ok;
 
   // port ranges
   logic sport_ok;
@@ -36,52 +34,6 @@
 
   assign sport_ok = ~rule.sport_en | (key.l4_valid & (key.sport >= rule.sport_lo) & (key.sport <= rule.sport_hi));
   assign dport_ok = ~rule.dport_en | (key.l4_valid & (key.dport >= rule.dport_lo) & (key.dport <= rule.dport_hi));
-
-  // protocol and ToS
-  logic [7:0] tos_masked;
-  logic       proto_ok;
-  logic       tos_ok;
-
-  assign tos_masked = key.tos & rule.tos_mask;
-  assign proto_ok = ~rule.proto_en | (key.ip_valid & (key.proto == rule.proto));
-  assign tos_ok = ~rule.tos_en | (key.ip_valid & (tos_masked >= rule.tos_lo) & (tos_masked <= rule.tos_hi));
-
-  // EtherType or DSAP
-  logic etype_ok;
-
-  always_comb begin
-    case (rule.etype_mode)
-      ETYPE_ANY: etype_ok = 1'b1;
-      ETYPE_ETHERTYPE: etype_ok = ~key.is_llc & (key.etype == rule.etype);
-      ETYPE_DSAP: etype_ok = key.is_llc & (key.etype[7:0] == rule.etype[7:0]);
-      default: etype_ok = 1'b0;
-    endcase
-  end
-
-  // VLAN tag and priority
-  logic vlan_ok;
-  logic pcp_ok;
-
-  always_comb begin
-    case (rule.vlan_mode)
-      VLAN_ANY: vlan_ok = 1'b1;
-      VLAN_UNTAGGED: vlan_ok = ~key.vlan_valid;
-      VLAN_TAGGED: vlan_ok = key.vlan_valid;
-      default: vlan_ok = key.vlan_valid & (key.vid == rule.vid);
-    endcase
-  end
-
-  assign pcp_ok = ~rule.pcp_en | (key.vlan_valid & (key.pcp >= rule.pcp_lo) & (key.pcp <= rule.pcp_hi));
-
-  // result register
-  logic match;
-
-  assign match = rule_valid & sa_ok & da_ok & sport_ok & dport_ok & proto_ok & tos_ok & etype_ok & vlan_ok & pcp_ok;
-
-  always_ff @(posedge clk) begin
-    hit <= match;
-    rule_priority <= rule.rule_priority;
-    flow <= rule.flow;
-  end
+  assign port_ok = sport_ok & dport_ok;
 
 endmodule
--- /dev/null
+++ b/rtl/cqm_rule_screen.sv
@@ -0,0 +1,52 @@
+// Step A of a rule: the tests on macros 2 and 3 of one rule word against one held key
+module cqm_rule_screen (
+  // macros 0 and 1, the enables of step B, priority, flow and the reserved bits are not tested here
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  cqm_pkg::cqm_rule_t  rule,
+  input  cqm_pkg::cqm_key_t   key,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                rule_valid,
+  output logic                alive
+);
+
+  import cqm_pkg::*;
+
+  // protocol and ToS
+  logic [7:0] tos_masked;
+  logic       proto_ok;
+  logic       tos_ok;
+
+  assign tos_masked = key.tos & rule.tos_mask;
+  assign proto_ok = ~rule.proto_en | (key.ip_valid & (key.proto == rule.proto));
+  assign tos_ok = ~rule.tos_en | (key.ip_valid & (tos_masked >= rule.tos_lo) & (tos_masked <= rule.tos_hi));
+
+  // EtherType or DSAP
+  logic etype_ok;
+
+  always_comb begin
+    case (rule.etype_mode)
+      ETYPE_ANY: etype_ok = 1'b1;
+      ETYPE_ETHERTYPE: etype_ok = ~key.is_llc & (key.etype == rule.etype);
+      ETYPE_DSAP: etype_ok = key.is_llc & (key.etype[7:0] == rule.etype[7:0]);
+      default: etype_ok = 1'b0;
+    endcase
+  end
+
+  // VLAN tag and priority
+  logic vlan_ok;
+  logic pcp_ok;
+
+  always_comb begin
+    case (rule.vlan_mode)
+      VLAN_ANY: vlan_ok = 1'b1;
+      VLAN_UNTAGGED: vlan_ok = ~key.vlan_valid;
+      VLAN_TAGGED: vlan_ok = key.vlan_valid;
+      default: vlan_ok = key.vlan_valid & (key.vid == rule.vid);
+    endcase
+  end
+
+  assign pcp_ok = ~rule.pcp_en | (key.vlan_valid & (key.pcp >= rule.pcp_lo) & (key.pcp <= rule.pcp_hi));
+
+  assign alive = rule_valid & proto_ok & tos_ok & etype_ok & vlan_ok & pcp_ok;
+
+endmodule
