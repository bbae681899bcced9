# Self-checking testbench: one simulator build, one run per test

BENCH_RUNS := workload parser match policer queues limits release registers commits ctl_reset core_reset mixed
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 8.70

# The level's bench defines (classification latency, depth) and macros from its
# design file. BENCH_OVERRIDE replaces defines of the same name, so that a bench
# can be built for another level than the RTL's.
BENCH_DESIGN ?= designs/cqm.json
BENCH_OVERRIDE ?=
BENCH_DEFINES = $(shell python3 -c 'import json, sys; defines = dict(d.partition("=")[::2] for d in json.load(open(sys.argv[1]))["bench"]["defines"] + sys.argv[2:]); print(" ".join("+define+%s=%s" % item for item in defines.items()))' $(BENCH_DESIGN) $(BENCH_OVERRIDE))
BENCH_MACROS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(BENCH_DESIGN))
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_MODELS = \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addprefix $(SRAM_MODELS)/,$(addsuffix .v,$(BENCH_MACROS))) \
  tb/sg13g2_slgcp_1.v
BENCH_RTL := rtl/cqm_pkg.sv $(filter-out rtl/cqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/cqm_tb.sv $(wildcard tb/*.svh)

# The watch on the rule macros' pins is bound inside the design, which the sign-off command's
# bench may not be, so it is a file and a define of these builds alone.
BENCH_WATCH := tb/cqm_tb_pins.sv

# files of an analysis build beside the bench, with their defines
BENCH_EXTRA ?=
BENCH_EXTRA_DEFINES ?=

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/cqm_tb_sim

$(BENCH_DIR)/cqm_tb_sim: $(BENCH_RTL) $(BENCH_TB) $(BENCH_WATCH) $(BENCH_EXTRA) tb/sg13g2_slgcp_1.v $(BENCH_DESIGN)
	@test -n "$(BENCH_DEFINES)" || { echo "no bench defines in $(BENCH_DESIGN)"; exit 1; }
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  +define+FUNCTIONAL +define+CQM_PIN_WATCH $(BENCH_DEFINES) $(BENCH_EXTRA_DEFINES) --top-module cqm_tb -Itb --Mdir $(BENCH_DIR) -o cqm_tb_sim \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_WATCH) tb/cqm_tb.sv $(BENCH_EXTRA) > $(BENCH_DIR).log 2>&1 || { tail -20 $(BENCH_DIR).log; exit 1; }

# every run must end with BENCH PASS; the simulator's own closing lines start with "- "
bench: $(BENCH_DIR)/cqm_tb_sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/cqm_tb_sim +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    printf '%-12s pass  %5.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-12s FAIL  %5.2f s  (%s)\n' $$run $$seconds $(BENCH_DIR)/$$run.log; failed=1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; \
	exit $$failed
