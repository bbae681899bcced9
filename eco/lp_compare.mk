# Comparison of the low-power revision with the release-1.1 RTL

LP_RTL_DIR ?= $(or $(LP_SRC),$(BUILD)/lp/src)/rtl
LP_COMPARE_DIR ?= $(BUILD)/lp_compare
LP_COMPARE_THREADS ?= 4
LP_OFFSET ?= 3
LP_FAULT_COPY := $(LP_COMPARE_DIR)/fault_copy
PYTHON ?= python3

LP_COMPARE = $(PYTHON) scripts/lp_compare.py --pdk-root $(PDK_ROOT) --offset $(LP_OFFSET) --threads $(LP_COMPARE_THREADS)

.PHONY: lp-compare lp-compare-short lp-compare-fault

# long random traffic besides the bench's runs
lp-compare:
	$(LP_COMPARE) --form full --lp-rtl $(LP_RTL_DIR) --work $(LP_COMPARE_DIR)/full

lp-compare-short:
	$(LP_COMPARE) --form short --lp-rtl $(LP_RTL_DIR) --work $(LP_COMPARE_DIR)/short

# The short form on copies of the RTL with a deliberate fault: a commit that
# writes all four macros in step A's slot, a merge that takes the primary flow
# in its own result cycle, and pass control that drops a result after a long
# stall. Each passes only when the comparison finds the copy different.
LP_FAULTS := lp_commit_step_a lp_primary_flow_undelayed lp_result_after_stall

lp-compare-fault:
	for fault in $(LP_FAULTS); do \
	  rm -rf $(LP_FAULT_COPY)/$$fault && mkdir -p $(LP_FAULT_COPY)/$$fault && \
	  cp -r $(LP_RTL_DIR) $(LP_FAULT_COPY)/$$fault/rtl && \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_FAULT_COPY)/$$fault < tests/faults/$$fault.patch && \
	  $(LP_COMPARE) --form short --lp-rtl $(LP_FAULT_COPY)/$$fault/rtl --work $(LP_COMPARE_DIR)/$$fault --expect-fail || exit 1; \
	done
