SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := rendezvous_engine
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8
export TMPDIR ?= /tmp

-include flow/flow.mk
-include eco/eco.mk
-include model/model.mk
-include tests/scan.mk

.PHONY: release views views-base views-eco port-clocks port-clocks-selftest hold-buffers four-state help lint bench mutants coverage early check check-cells check-cells-selftest test signoff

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
CLOCKS_REPORTS ?= build/flow/reports
CLOCKS_RULES ?=
port-clocks: $(CLOCKS_DB)
	mkdir -p $(CLOCKS_REPORTS)
	status=0; \
	for corner in ss ff; do \
	    env CHECK_CORNER=$$corner CHECK_DB=$(CLOCKS_DB) CHECK_REPORT=$(CLOCKS_REPORTS)/port_clocks_$$corner.txt \
	        $(if $(CLOCKS_RULES),CHECK_RULES=$(CLOCKS_RULES)) \
	        openroad -exit -no_init scripts/port_clocks.tcl > $(CLOCKS_REPORTS)/port_clocks_$$corner.log 2>&1 \
	        || { tail -3 $(CLOCKS_REPORTS)/port_clocks_$$corner.log; status=1; }; \
	    head -4 $(CLOCKS_REPORTS)/port_clocks_$$corner.txt; \
	done; \
	exit $$status

# One SRAM clocked from the root of the tree must fail the macro window.
port-clocks-selftest: $(CLOCKS_DB)
	mkdir -p build/selftest
	env IN_DB=$(CLOCKS_DB) OUT_DB=build/selftest/macro_on_root.odb openroad -exit -no_init tests/cases/port_clocks_macro_on_root.tcl
	if env CHECK_CORNER=ff CHECK_DB=build/selftest/macro_on_root.odb CHECK_REPORT=build/selftest/port_clocks_ff.txt \
	    openroad -exit -no_init scripts/port_clocks.tcl > build/selftest/port_clocks.log 2>&1; then \
	    echo "port_clocks passed an SRAM clocked from the root"; exit 1; fi
	grep -F 'FAIL u_stripe_table.u_ram0.u_macro/clk at' build/selftest/port_clocks_ff.txt
	@echo "port_clocks rejects an SRAM clocked from the root"

# Hold buffers by what they protect, with the clock arrivals behind them, at FF.
HOLD_DB ?= build/flow/final.odb
HOLD_REPORTS ?= build/flow/reports
hold-buffers: $(HOLD_DB)
	mkdir -p $(HOLD_REPORTS)
	env HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(HOLD_REPORTS)/hold_buffers.txt \
	    openroad -exit -no_init -threads 4 scripts/hold_buffers.tcl > $(HOLD_REPORTS)/hold_buffers.log 2>&1 \
	    || { tail -3 $(HOLD_REPORTS)/hold_buffers.log; exit 1; }
	head -5 $(HOLD_REPORTS)/hold_buffers.txt

# HAND-OFF VIEWS
# For the base and the ECO: GDS, LEF, netlist, Liberty and SPEF at each corner, one corner a session,
# and the SDC of each mode.
define view_rules
$(1)/rendezvous_engine_%.lib: $(2) flow/views.tcl constraints/func.sdc $(3)
	mkdir -p $(1)
	env VIEW_CORNER=$$* VIEW_DB=$(2) VIEW_DIR=$(1) $(4) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(1)/views_$$*.log flow/views.tcl

$(1)/rendezvous_engine_shift.sdc: $(2) flow/views.tcl constraints/shift.sdc
	mkdir -p $(1)
	env VIEW_CORNER=ss VIEW_MODE=shift VIEW_DB=$(2) VIEW_DIR=$(1) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(1)/views_shift.log flow/views.tcl

$(1)/rendezvous_engine.gds: $(5)
	cp $$< $$@
endef

VIEW_FILES = rendezvous_engine_ss.lib rendezvous_engine_tt.lib rendezvous_engine_ff.lib \
             rendezvous_engine_shift.sdc rendezvous_engine.gds
$(eval $(call view_rules,build/views/base,$(FLOW_BUILD)/final.odb,,,$(FLOW_BUILD)/final.gds))
$(eval $(call view_rules,build/views/eco,$(ECO_BUILD)/final.odb,$(ECO_KIT)/rcx_patterns.rules,VIEW_RULES=$(ECO_KIT)/rcx_patterns.rules,$(ECO_BUILD)/final.gds))

views: views-base views-eco
views-base: $(addprefix build/views/base/,$(VIEW_FILES))
views-eco: $(addprefix build/views/eco/,$(VIEW_FILES))

# Icarus run of the RTL in which no control output may be unknown after reset, and the
# case that leaves one undriven, which it must reject.
four-state:
	bash tests/four_state_reset.sh
	bash tests/four_state_reset.sh --cases

test: mutants early check four-state

# Every stage to GDS, the whole sign-off, our own checks on the final database, then the kit-update
# ECO on that database with its own sign-off and checks, and the hand-off views of both. Each step
# runs even when one before it failed, and the target fails if any did.
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, after a change that moves them.
# The release bars are a run of their own (make release): signoff compares a release's figures with
# that record, so it refuses --release and --record in one run.
ECO_SIGNOFF = -D variant=eco -D suffix=-eco
SIGNOFF_RECORD ?=
signoff: final gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/full || status=1; \
	$(MAKE) check-cells check-cells-selftest CELLS_DB=build/flow/final.odb || status=1; \
	$(MAKE) scan-shift scan-shift-selftest SCAN_DB=build/flow/final.odb || status=1; \
	for check in check-floorplan four-state port-clocks port-clocks-selftest trim-selftest report kit-selftest; do \
	    $(MAKE) $$check || status=1; \
	done; \
	$(MAKE) kit eco-gds || status=1; \
	$(MAKE) eco-timing || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/eco || status=1; \
	$(MAKE) eco-check eco-check-selftest || status=1; \
	$(MAKE) scan-shift SCAN_DB=build/eco/final.odb SCAN_BUILD=build/eco/scan || status=1; \
	$(MAKE) port-clocks CLOCKS_DB=build/eco/final.odb CLOCKS_REPORTS=build/eco/reports \
	    CLOCKS_RULES=build/kit/rcx_patterns.rules || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# The release bars on both databases that make signoff built, in sign-off runs of their own, with
# the figures compared against runs/signoff.csv; nothing may be open.
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out build/signoff/release || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(ECO_SIGNOFF) -j $(THREADS) --release --out build/signoff/release-eco || status=1; \
	exit $$status
