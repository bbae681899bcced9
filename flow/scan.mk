# Scan shift simulation through every chain of the placed, stitched netlist

SCAN_DIR ?= $(BUILD)/scan_shift
SCAN_ODB ?= $(FINAL_ODB)

.PHONY: scan-sim

$(SCAN_DIR)/netlist.v: $(SCAN_ODB) scripts/scan_shift_netlist.tcl
	mkdir -p $(SCAN_DIR)
	ODB=$(SCAN_ODB) NETLIST=$@ $(LAYOUT) scripts/scan_shift_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1

scan-sim: $(SCAN_DIR)/netlist.v
	python3 scripts/scan_shift.py $< --out $(SCAN_DIR) --threads $(FLOW_THREADS)
