# Release 1.1 of the base revision: a metal-only change of the release-1.0
# layout. That layout is rebuilt in a copy of the committed tree with the
# release-1.0 RTL put back by eco/release_1_0.patch, and must equal the one
# that was handed off, whose DEF checksum eco/release_1_0.sha256 holds.

R10_DIR := $(BUILD)/r10
R10_SRC := $(R10_DIR)/src
R10_PATCH := eco/release_1_0.patch
R10_RESULTS := $(R10_DIR)/flow/orfs/results/ihp-sg13g2/cqm/base
R10_MAKE = $(MAKE) --no-print-directory -C $(R10_SRC) BUILD=.. COMMIT=$(shell git rev-parse HEAD)-release-1.0

.PHONY: r10-src r10-layout r10-check

r10-src:
	$(call patched_copy,$(R10_SRC),$(R10_PATCH),true)

# the same targets and thread counts as the base layout of release 1.0
r10-layout: r10-src
	$(R10_MAKE) final
	$(MAKE) --no-print-directory r10-check

r10-check:
	cd $(R10_DIR)/flow && sha256sum -c $(ROOT)/eco/release_1_0.sha256
