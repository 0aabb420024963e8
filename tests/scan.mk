SCAN_DB ?= build/flow/place.odb
SCAN_BUILD = build/scan

.PHONY: scan-shift scan-shift-selftest

# Own flush of every scan chain in shift mode, on the newest database.
scan-shift: $(SCAN_DB)
	env SCAN_DB=$(SCAN_DB) SCAN_WORK=$(SCAN_BUILD)/shift tests/scan_shift.sh

# Chain 3 with one SI pin tied low must fail the flush.
scan-shift-selftest: $(SCAN_DB)
	mkdir -p $(SCAN_BUILD)/selftest
	env IN_DB=$(SCAN_DB) OUT_DB=$(SCAN_BUILD)/selftest/broken_chain.odb \
	    openroad -exit -no_init -threads 4 tests/cases/scan_broken_chain.tcl
	if env SCAN_DB=$(SCAN_BUILD)/selftest/broken_chain.odb SCAN_WORK=$(SCAN_BUILD)/selftest/shift \
	    tests/scan_shift.sh > $(SCAN_BUILD)/selftest/scan_shift.log 2>&1; then \
	    echo "scan_shift passed a cut chain"; exit 1; fi
	grep -F 'SCAN SHIFT FAILED: chain 3 is cut after' $(SCAN_BUILD)/selftest/scan_shift.log
	@echo "scan_shift rejects a cut chain"
