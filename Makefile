SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := rendezvous_engine
SIGNOFF_CONFIG := signoff/$(TOP).toml
THREADS ?= 8
export TMPDIR ?= /tmp

-include flow/flow.mk
-include model/model.mk

.PHONY: help lint bench mutants coverage early check test signoff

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early

check: place
	$(MAKE) check-floorplan check-floorplan-selftest

test: mutants early check

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full
