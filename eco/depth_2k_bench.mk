# Bench checks of the derivative cqm_2k beyond make 2k-bench

D2K_BENCH_DESIGN = $(CURDIR)/designs/cqm_2k.json
D2K_BENCH_MAKE = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_DESIGN=$(D2K_BENCH_DESIGN)

.PHONY: 2k-bench-depth 2k-bench-faults 2k-bench-indices

# A bench built for the wrong depth must fail: the derivative's RTL and cases
# with the bench built for 1,024 descriptors, and the base RTL and cases with
# the bench built for 2,048. Both builds must succeed, and some run of each must
# end in BENCH FAIL rather than in a crash.
D2K_WRONG_1024 := $(D2K_DIR)/bench_1024
D2K_WRONG_2048 := $(BUILD)/bench_2048

2k-bench-depth: 2k-src
	cd $(D2K_SRC) && $(D2K_BENCH_MAKE) bench-build BENCH_DIR=../bench_1024 BENCH_OVERRIDE=CQM_DESCRIPTORS=1024
	$(MAKE) --no-print-directory -f tb/bench.mk bench-build BENCH_DIR=$(D2K_WRONG_2048) BENCH_OVERRIDE=CQM_DESCRIPTORS=2048
	@status=0; \
	echo "derivative RTL, bench built for 1,024 descriptors"; \
	if (cd $(D2K_SRC) && $(D2K_BENCH_MAKE) bench BENCH_DIR=../bench_1024 BENCH_OVERRIDE=CQM_DESCRIPTORS=1024); then status=1; fi; \
	echo "base RTL, bench built for 2,048 descriptors"; \
	if $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(D2K_WRONG_2048) BENCH_OVERRIDE=CQM_DESCRIPTORS=2048; then status=1; fi; \
	for folder in $(D2K_WRONG_1024) $(D2K_WRONG_2048); do \
	  failed=$$(grep -l '^BENCH FAIL' $$folder/*.log | wc -l); \
	  echo "$$folder: $$failed of $(words $(BENCH_RUNS)) runs end in BENCH FAIL"; \
	  grep -h -m 1 '^ERROR' $$folder/*.log | sed 's/^/  /'; \
	  [ $$failed -gt 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "DEPTH CHECK PASS: both benches built for the wrong depth fail"; \
	else echo "DEPTH CHECK FAIL: a bench built for the wrong depth passed"; fi; \
	exit $$status

# Broken copies of the derivative's RTL, each keeping one widened index, count
# or field one bit narrower (tests/faults/d2k_*.patch, less the comparison's
# own). Each copy must fail the bench; the runs that catch it and their first
# error are listed.
D2K_FAULTS := $(filter-out d2k_compare_%,$(sort $(basename $(notdir $(wildcard tests/faults/d2k_*.patch)))))
D2K_FAULT_DIR := $(D2K_DIR)/faults

2k-bench-faults: 2k-src
	@test -n "$(D2K_FAULTS)" || { echo "no tests/faults/d2k_*.patch"; exit 1; }
	@missed=""; \
	for fault in $(D2K_FAULTS); do \
	  copy=$(D2K_FAULT_DIR)/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy/tests && \
	  cp -r $(D2K_SRC)/rtl $(D2K_SRC)/tb $$copy/ && cp -r $(D2K_SRC)/tests/cases $$copy/tests/ && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$copy < tests/faults/$$fault.patch && \
	  (cd $$copy && $(D2K_BENCH_MAKE) bench-build BENCH_DIR=bench > /dev/null) || { echo "$$fault: copy not built"; exit 1; }; \
	  if (cd $$copy && $(D2K_BENCH_MAKE) bench BENCH_DIR=bench > bench.txt 2>&1); then \
	    echo "$$fault: MISSED, every run passes"; missed="$$missed $$fault"; \
	  else \
	    echo "$$fault: caught by$$(grep -o '^[a-z_]* *FAIL' $$copy/bench.txt | sed 's/ *FAIL//' | tr '\n' ' ' | sed 's/ $$//; s/ /, /g; s/^/ /')"; \
	    grep -h -m 1 '^ERROR' $$(grep -l '^BENCH FAIL' $$copy/bench/*.log | head -1) | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "FAULTS FAIL: the bench passes on$$missed"; exit 1; fi; \
	echo "FAULTS PASS: the bench fails on all $(words $(D2K_FAULTS)) broken copies"

# Descriptor indices that the limits, queues and core_reset runs reach, seen
# at the queue macros' pins by tb/cqm_tb_indices.sv in a build of its own. The
# limits run must use every index of both banks and take the upper half of
# each bank back through the free list at least once.
D2K_INDEX_RUNS := limits queues core_reset
D2K_INDEX_FULL_RUN := limits
D2K_INDEX_DIR := $(D2K_DIR)/bench_indices
D2K_BANK_WORDS := 1024

2k-bench-indices: 2k-src
	cd $(D2K_SRC) && $(D2K_BENCH_MAKE) bench-build BENCH_DIR=../bench_indices BENCH_EXTRA=tb/cqm_tb_indices.sv \
	  BENCH_EXTRA_DEFINES=+define+CQM_INDEX_WRAPPER=cqm_sram_1024x64
	@status=0; \
	for run in $(D2K_INDEX_RUNS); do \
	  (cd $(D2K_SRC) && ../bench_indices/cqm_tb_sim +test=$$run +period_ns=$(BENCH_PERIOD_NS) > ../bench_indices/$$run.log 2>&1); \
	  grep -q '^BENCH PASS' $(D2K_INDEX_DIR)/$$run.log || { echo "$$run: the run failed ($(D2K_INDEX_DIR)/$$run.log)"; status=1; }; \
	  echo "$$run:"; grep '^INDICES' $(D2K_INDEX_DIR)/$$run.log | sed 's/^INDICES /  /'; \
	done; \
	full=$$(grep '^INDICES' $(D2K_INDEX_DIR)/$(D2K_INDEX_FULL_RUN).log | grep -c "words $(D2K_BANK_WORDS), used $(D2K_BANK_WORDS),.*($$(( $(D2K_BANK_WORDS) / 2 )) of the upper half)"); \
	if [ $$status = 0 ] && [ $$full = 2 ]; then echo "INDICES PASS: the $(D2K_INDEX_FULL_RUN) run uses every index and reuses each upper half through the free list"; \
	else echo "INDICES FAIL: $$full of 2 banks fully reached in the $(D2K_INDEX_FULL_RUN) run"; exit 1; fi
