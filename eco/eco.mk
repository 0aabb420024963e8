ECO_BUILD ?= build/eco
ECO_KIT ?= build/kit
ECO_BASE ?= $(FLOW_BUILD)
ECO_MODES_CORNERS = func_ss func_ff shift_ss shift_ff

ECO_OPENROAD = env FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: kit kit-selftest eco-before kit-eco eco-timing eco-gds eco-check eco-check-selftest

kit: $(ECO_KIT)/rcx_patterns.rules
eco-before: $(foreach case,$(ECO_MODES_CORNERS),$(ECO_BUILD)/reports/before_$(case).txt)
kit-eco: $(ECO_BUILD)/final.odb
eco-timing: $(foreach case,$(ECO_MODES_CORNERS),$(ECO_BUILD)/reports/after_$(case).txt)
eco-gds: $(ECO_BUILD)/final.gds

# UPDATED KIT
# Derived from the installed platform into the build folder. Its inputs are the kit's own files,
# which do not change, so the script alone enters the hash.
$(ECO_KIT)/kit.hash: eco/kit_update.py flow-force
	$(call flow_hash,eco/kit_update.py,$(FLOW_HOME))

$(ECO_KIT)/rcx_patterns.rules: $(ECO_KIT)/kit.hash
	python3 eco/kit_update.py $(ECO_KIT) > $(ECO_KIT)/kit_update.log
	tail -n 25 $(ECO_KIT)/kit_update.txt

# A rules file with a header it cannot place, and a cell it cannot classify, must stop it.
kit-selftest:
	mkdir -p build/selftest
	if python3 eco/kit_update.py --rules tests/cases/kit_unknown_rule_line.rules build/selftest/kit_rules \
	    > build/selftest/kit_rules.log 2>&1; then echo "kit_update took an unknown rules line"; exit 1; fi
	grep -F 'unrecognized line: Metal 2 OVER 1 BESIDE 3' build/selftest/kit_rules.log
	if python3 eco/kit_update.py --libs tests/cases/kit_unknown_cell.lib build/selftest/kit_cell \
	    > build/selftest/kit_cell.log 2>&1; then echo "kit_update took an unknown cell"; exit 1; fi
	grep -F 'cannot classify cell INV_strong_ASAP7_75t_R' build/selftest/kit_cell.log
	@echo "kit_update stops on what it cannot classify"

# BASE WITH THE UPDATED KIT
ECO_BEFORE_INPUTS = $(ECO_BASE)/final.odb $(ECO_KIT)/rcx_patterns.rules flow/extract.tcl

$(ECO_BUILD)/before_spef.hash: $(ECO_BEFORE_INPUTS) flow-force
	$(call flow_hash,$(ECO_BEFORE_INPUTS),)

$(ECO_BUILD)/before.spef: $(ECO_BUILD)/before_spef.hash
	mkdir -p $(ECO_BUILD)/logs
	env EXTRACT_DB=$(ECO_BASE)/final.odb EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules EXTRACT_SPEF=$@ \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/before_spef.log flow/extract.tcl

# Each mode and corner in a session of its own, as sign-off times them.
$(ECO_BUILD)/reports/before_%.txt: $(ECO_BUILD)/before.spef eco/timing.tcl
	mkdir -p $(ECO_BUILD)/reports
	env TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    TIMING_DB=$(ECO_BASE)/final.odb TIMING_SPEF=$< TIMING_REPORT=$@ \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/before_$*.log eco/timing.tcl
	head -n 12 $@

# REPAIR
ECO_INPUTS = $(ECO_BASE)/final.odb $(ECO_BUILD)/before.spef $(ECO_KIT)/rcx_patterns.rules \
             flow/common.tcl flow/repair.tcl eco/eco.tcl constraints/func.sdc

$(ECO_BUILD)/eco.hash: $(ECO_INPUTS) flow-force
	$(call flow_hash,$(ECO_INPUTS),)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.hash | eco-before
	env ECO_KIT=$(ECO_KIT) ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_SPEF=$(ECO_BUILD)/before.spef \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco.log eco/eco.tcl

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# EXTRACTED TIMING AFTER THE ECO
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb $(ECO_KIT)/rcx_patterns.rules
	env EXTRACT_DB=$< EXTRACT_RULES=$(ECO_KIT)/rcx_patterns.rules EXTRACT_SPEF=$@ \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/final_spef.log flow/extract.tcl

$(ECO_BUILD)/reports/after_%.txt: $(ECO_BUILD)/final.spef eco/timing.tcl
	env TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_REQUIRE_MET=1 \
	    TIMING_DB=$(ECO_BUILD)/final.odb TIMING_SPEF=$< TIMING_REPORT=$@ \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/after_$*.log eco/timing.tcl
	head -n 12 $@

# GDS
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd in_def=$< -rd out_gds=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	grep -E '^(black box|instances)' $(ECO_BUILD)/logs/gds.log

# OWN CHECKS
# No cell of the ban list, the SLVT share, and the share of standard cells that the ECO changed.
eco-check: $(ECO_BUILD)/final.odb $(ECO_KIT)/rcx_patterns.rules
	env CHECK_DB=$(ECO_BUILD)/final.odb CHECK_BAN_LIST=$(ECO_KIT)/dont_use.txt openroad -exit -no_init scripts/check_cells.tcl
	env CHECK_DB=$(ECO_BASE)/final.odb CHECK_LIST=$(ECO_BUILD)/base_cells.txt openroad -exit -no_init scripts/instances.tcl
	env CHECK_DB=$(ECO_BUILD)/final.odb CHECK_LIST=$(ECO_BUILD)/eco_cells.txt openroad -exit -no_init scripts/instances.tcl
	tclsh scripts/check_changes.tcl $(ECO_BUILD)/base_cells.txt $(ECO_BUILD)/eco_cells.txt

# A cell on the ban list, and a change to 11% of the cells, must each fail.
eco-check-selftest: eco-check
	mkdir -p build/selftest
	env IN_DB=$(ECO_BUILD)/final.odb OUT_DB=build/selftest/eco_banned_master.odb openroad -exit -no_init tests/cases/cells_banned_master.tcl
	if env CHECK_DB=build/selftest/eco_banned_master.odb CHECK_BAN_LIST=$(ECO_KIT)/dont_use.txt \
	    openroad -exit -no_init scripts/check_cells.tcl > build/selftest/eco_check_cells.log 2>&1; then \
	    echo "check_cells passed a cell of the ban list"; exit 1; fi
	grep -F "(NAND2xp33_ASAP7_75t_R) is on the kit update's ban list" build/selftest/eco_check_cells.log
	tclsh tests/cases/changes_over_limit.tcl $(ECO_BUILD)/eco_cells.txt build/selftest/eco_cells_over_limit.txt
	if tclsh scripts/check_changes.tcl $(ECO_BUILD)/base_cells.txt build/selftest/eco_cells_over_limit.txt \
	    > build/selftest/check_changes.log 2>&1; then echo "check_changes passed 11% changed"; exit 1; fi
	grep -F 'of the standard cells changed, over 10%' build/selftest/check_changes.log
	@echo "the ECO checks reject a banned cell and too many changes"
