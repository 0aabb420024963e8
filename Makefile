SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := rendezvous_engine
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8
export TMPDIR ?= /tmp

-include flow/flow.mk
-include model/model.mk
-include tests/scan.mk

.PHONY: port-clocks four-state help lint bench mutants coverage early check check-cells check-cells-selftest test signoff

help:
	@echo "make test      checks run by CI: lock, design, bench, mutants, flow to placement, early sign-off, floorplan check"
	@echo "make signoff   every stage to GDS and the whole sign-off"
	@echo "make model     Murphi models (outside CI)"

# FUNCTION
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module $(TOP) rtl/*.v sim/*.v

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

check: place
	$(MAKE) check-floorplan check-floorplan-selftest check-cells check-cells-selftest scan-shift scan-shift-selftest

# Own check of banned masters, SLVT share and utilization, on the newest database.
CELLS_DB ?= build/flow/place.odb
check-cells: $(CELLS_DB)
	env CHECK_DB=$(CELLS_DB) openroad -exit -no_init scripts/check_cells.tcl

# One cell swapped to a fractional drive must fail the check.
check-cells-selftest: $(CELLS_DB)
	mkdir -p build/selftest
	env IN_DB=$(CELLS_DB) OUT_DB=build/selftest/banned_master.odb openroad -exit -no_init tests/cases/cells_banned_master.tcl
	if env CHECK_DB=build/selftest/banned_master.odb openroad -exit -no_init scripts/check_cells.tcl > build/selftest/check_cells.log 2>&1; then \
	    echo "check_cells passed a banned master"; exit 1; fi
	grep -F 'FAIL banned fractional-drive cell' build/selftest/check_cells.log
	@echo "check_cells rejects a banned master"

# Clock arrival at the port registers and the macros against each clock's mean, one corner a session.
CLOCKS_DB ?= build/flow/final.odb
port-clocks: $(CLOCKS_DB)
	mkdir -p build/flow/reports
	for corner in ss ff; do \
	    env CHECK_CORNER=$$corner CHECK_DB=$(CLOCKS_DB) CHECK_REPORT=build/flow/reports/port_clocks_$$corner.txt \
	        openroad -exit -no_init scripts/port_clocks.tcl > build/flow/logs/port_clocks_$$corner.log 2>&1 \
	        || { tail -5 build/flow/logs/port_clocks_$$corner.log; exit 1; }; \
	    head -3 build/flow/reports/port_clocks_$$corner.txt; \
	done

# Icarus run of the RTL in which no control output may be unknown after reset, and the
# case that leaves one undriven, which it must reject.
four-state:
	bash tests/four_state_reset.sh
	bash tests/four_state_reset.sh --cases

test: mutants early check four-state

# Every stage to GDS, the whole sign-off, our own checks on the final database and the hand-off
# views. Each step runs even when one before it failed, and the target fails if any did.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) check-cells check-cells-selftest CELLS_DB=build/flow/final.odb || status=1; \
	$(MAKE) scan-shift scan-shift-selftest SCAN_DB=build/flow/final.odb || status=1; \
	$(MAKE) check-floorplan four-state port-clocks || status=1; \
	$(MAKE) report views || status=1; \
	exit $$status
