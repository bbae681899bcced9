# Comparison of the derivative cqm_2k with the release-1.1 RTL

D2K_COMPARE_RTL ?= $(D2K_SRC)/rtl
D2K_COMPARE_DIR ?= $(BUILD)/2k_compare
D2K_COMPARE_THREADS ?= 4
D2K_FAULT_COPY := $(D2K_COMPARE_DIR)/fault_copy

D2K_COMPARE = $(PYTHON) scripts/depth_compare.py --pdk-root $(PDK_ROOT) --threads $(D2K_COMPARE_THREADS)

.PHONY: 2k-compare 2k-compare-short 2k-compare-self 2k-compare-fault

# long random traffic besides the bench's runs
2k-compare:
	$(D2K_COMPARE) --form full --derivative-rtl $(D2K_COMPARE_RTL) --work $(D2K_COMPARE_DIR)/full

2k-compare-short:
	$(D2K_COMPARE) --form short --derivative-rtl $(D2K_COMPARE_RTL) --work $(D2K_COMPARE_DIR)/short

# release 1.1 against itself, which must pass
2k-compare-self:
	$(D2K_COMPARE) --form short --derivative-rtl rtl --work $(D2K_COMPARE_DIR)/self

# The short form on copies of the derivative with a deliberate fault:
# hdr_tready one cycle late after a core reset, a queue-limit release with
# cause 1 and pop responses one cycle late once a bank has used index 512,
# and REG_QCOUNT read one cycle late. Each passes only when the comparison
# finds the copy different.
D2K_COMPARE_FAULTS := d2k_compare_hdr_tready d2k_compare_release_cause d2k_compare_pop_late d2k_compare_qcount_ack

2k-compare-fault: 2k-src
	for fault in $(D2K_COMPARE_FAULTS); do \
	  rm -rf $(D2K_FAULT_COPY)/$$fault && mkdir -p $(D2K_FAULT_COPY)/$$fault && \
	  cp -r $(D2K_COMPARE_RTL) $(D2K_FAULT_COPY)/$$fault/rtl && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(D2K_FAULT_COPY)/$$fault < tests/faults/$$fault.patch && \
	  $(D2K_COMPARE) --form short --derivative-rtl $(D2K_FAULT_COPY)/$$fault/rtl --work $(D2K_COMPARE_DIR)/$$fault \
	    --expect-fail || exit 1; \
	done
