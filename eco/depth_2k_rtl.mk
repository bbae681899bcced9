# derivative cqm_2k: rtl targets

# Lint of the copy's RTL with every warning class on, against release 1.1
# linted the same way. Each side gets its own queue macro model. A warning
# counts as new unless release 1.1 gives it too, with the same class, file and
# text. Only the bit range after a signal name is left out of the comparison,
# because the unused upper bits of a register write move with the wider
# fields. Width warnings name their sizes in words and are compared in full.
# D2K_LINT_SRC can point at another copy, for example a broken one.
D2K_LINT_SRC ?= $(D2K_SRC)
D2K_LINT_DIR := $(D2K_DIR)/lint
D2K_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
D2K_LINT = verilator --lint-only -Wall -Wno-fatal +define+FUNCTIONAL --top-module cqm \
  $(D2K_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(D2K_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(D2K_SRAM_MODELS)/RM_IHPSG13_1P_$(1)_c2_bm_bist.v \
  $(ROOT)/tb/sg13g2_slgcp_1.v \
  rtl/cqm_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/cqm_pkg.sv$$')
D2K_LINT_LINES = grep -E '^%(Warning|Error)' $(1) | grep -v -E 'RM_IHPSG13|sg13g2_slgcp' \
  | sed -E -e 's/:[0-9]+:[0-9]+:/:/' -e "s/('[A-Za-z_][A-Za-z0-9_.]*')\[[0-9]+:[0-9]+\]/\1[..]/g" | sort -u > $(2)

.PHONY: 2k-lint

2k-lint: 2k-src
	mkdir -p $(D2K_LINT_DIR)
	test -f $(D2K_LINT_SRC)/rtl/cqm_sram_1024x64.sv
	$(call D2K_LINT,512x64) > $(D2K_LINT_DIR)/base.log 2>&1
	cd $(D2K_LINT_SRC) && $(call D2K_LINT,1024x64) > $(abspath $(D2K_LINT_DIR))/copy.log 2>&1
	$(call D2K_LINT_LINES,$(D2K_LINT_DIR)/base.log,$(D2K_LINT_DIR)/base.txt)
	$(call D2K_LINT_LINES,$(D2K_LINT_DIR)/copy.log,$(D2K_LINT_DIR)/copy.txt)
	@cat $(D2K_LINT_DIR)/copy.txt
	@if grep -q '^%Error' $(D2K_LINT_DIR)/base.log $(D2K_LINT_DIR)/copy.log || comm -23 $(D2K_LINT_DIR)/copy.txt $(D2K_LINT_DIR)/base.txt | grep .; then \
	  echo "LINT FAIL: an error, or the lines above are new against release 1.1"; exit 1; fi
	@echo "LINT PASS: $$(wc -l < $(D2K_LINT_DIR)/copy.txt) warnings, each also given by the release-1.1 RTL"
