FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_THREADS = 8

FLOW_ROOT := $(abspath .)
FLOW_RTL = $(addprefix $(FLOW_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
FLOW_ORFS_WORK = $(FLOW_ROOT)/$(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS = $(FLOW_ORFS_WORK)/results/asap7/rendezvous_engine/base

# Fractional drives in every Vt, SLVT sequential cells, and the flop that has no scan twin.
FLOW_DONT_USE = *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* *x2p*_ASAP7_75t_* *x5p*_ASAP7_75t_* \
                *x6p*_ASAP7_75t_* *x9p*_ASAP7_75t_* \
                DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                DFFHQx4_ASAP7_75t_*

FLOW_OPENROAD = env FLOW_BUILD=$(FLOW_BUILD) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
                openroad -exit -no_init -threads $(FLOW_THREADS)

# Each stage reruns only when the hash of its inputs changes: the .hash file is rewritten only then.
# Only the contents are hashed, not the paths, so that another checkout of the same files reuses the build.
define flow_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: synth floorplan pdn place cts grt route trim eco final gds report check-floorplan check-floorplan-selftest trim-selftest flow-force
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
trim: $(FLOW_BUILD)/trim.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb doc/images/routed.png doc/images/routed_small.png
gds: $(FLOW_BUILD)/final.gds

# SYNTHESIS
# Synthesis reads only the clock period from the SDC, so only that line enters its hash.
FLOW_SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk
FLOW_SYNTH_PERIOD = $(shell grep '^set clk_period' constraints/func.sdc)

$(FLOW_BUILD)/synth.hash: $(FLOW_SYNTH_INPUTS) constraints/func.sdc flow-force
	$(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE) $(FLOW_SYNTH_PERIOD))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_ORFS_WORK)
	make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	    WORK_HOME=$(FLOW_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	    PROJECT_ROOT=$(FLOW_ROOT) RTL_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(FLOW_DONT_USE)" synth
	mkdir -p $(FLOW_BUILD)/reports
	cp $(FLOW_ORFS_WORK)/reports/asap7/rendezvous_engine/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
FLOW_FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.v flow/common.tcl flow/floorplan.tcl

$(FLOW_BUILD)/floorplan.hash: $(FLOW_FLOORPLAN_INPUTS) flow-force
	$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS),)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/floorplan.log flow/floorplan.tcl

# POWER GRID
FLOW_PDN_INPUTS = $(FLOW_BUILD)/floorplan.odb flow/common.tcl flow/pdn.tcl

$(FLOW_BUILD)/pdn.hash: $(FLOW_PDN_INPUTS) flow-force
	$(call flow_hash,$(FLOW_PDN_INPUTS),)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/pdn.log flow/pdn.tcl

# PLACEMENT
FLOW_PLACE_INPUTS = $(FLOW_BUILD)/pdn.odb flow/common.tcl flow/place.tcl flow/scan.tcl constraints/func.sdc

$(FLOW_BUILD)/place.hash: $(FLOW_PLACE_INPUTS) flow-force
	$(call flow_hash,$(FLOW_PLACE_INPUTS),)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/place.log flow/place.tcl

# CLOCK TREE
FLOW_CTS_INPUTS = $(FLOW_BUILD)/place.odb flow/common.tcl flow/clock_arrival.tcl flow/cts.tcl constraints/func.sdc

$(FLOW_BUILD)/cts.hash: $(FLOW_CTS_INPUTS) flow-force
	$(call flow_hash,$(FLOW_CTS_INPUTS),)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/cts.log flow/cts.tcl

# GLOBAL ROUTE AND REPAIR
FLOW_GRT_INPUTS = $(FLOW_BUILD)/cts.odb flow/common.tcl flow/clock_arrival.tcl flow/grt.tcl constraints/func.sdc

$(FLOW_BUILD)/grt.hash: $(FLOW_GRT_INPUTS) flow-force
	$(call flow_hash,$(FLOW_GRT_INPUTS),)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/grt.log flow/grt.tcl

# DETAILED ROUTE
FLOW_ROUTE_INPUTS = $(FLOW_BUILD)/grt.odb flow/common.tcl flow/route.tcl

$(FLOW_BUILD)/route.hash: $(FLOW_ROUTE_INPUTS) flow-force
	$(call flow_hash,$(FLOW_ROUTE_INPUTS),)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/route.log flow/route.tcl

# EXTRACTION OF THE ROUTED DATABASE
FLOW_SPEF_INPUTS = $(FLOW_BUILD)/route.odb flow/extract.tcl

$(FLOW_BUILD)/route_spef.hash: $(FLOW_SPEF_INPUTS) flow-force
	$(call flow_hash,$(FLOW_SPEF_INPUTS),)

$(FLOW_BUILD)/route.spef: $(FLOW_BUILD)/route_spef.hash
	env EXTRACT_DB=$(FLOW_BUILD)/route.odb EXTRACT_SPEF=$@ \
	    $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/route_spef.log flow/extract.tcl

# SRAM CLOCK TRIM ON EXTRACTED PARASITICS
FLOW_TRIM_INPUTS = $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef flow/common.tcl flow/clock_arrival.tcl flow/extract.tcl \
                   flow/repair.tcl flow/trim.tcl constraints/func.sdc

$(FLOW_BUILD)/trim.hash: $(FLOW_TRIM_INPUTS) flow-force
	$(call flow_hash,$(FLOW_TRIM_INPUTS),)

$(FLOW_BUILD)/trim.odb: $(FLOW_BUILD)/trim.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/trim.log flow/trim.tcl

FLOW_TRIM_SPEF_INPUTS = $(FLOW_BUILD)/trim.odb flow/extract.tcl

$(FLOW_BUILD)/trim_spef.hash: $(FLOW_TRIM_SPEF_INPUTS) flow-force
	$(call flow_hash,$(FLOW_TRIM_SPEF_INPUTS),)

$(FLOW_BUILD)/trim.spef: $(FLOW_BUILD)/trim_spef.hash
	env EXTRACT_DB=$(FLOW_BUILD)/trim.odb EXTRACT_SPEF=$@ \
	    $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/trim_spef.log flow/extract.tcl

# TIMING ECO ON EXTRACTED PARASITICS
FLOW_ECO_INPUTS = $(FLOW_BUILD)/trim.odb $(FLOW_BUILD)/trim.spef flow/common.tcl flow/clock_arrival.tcl \
                  flow/repair.tcl flow/eco.tcl constraints/func.sdc

$(FLOW_BUILD)/eco.hash: $(FLOW_ECO_INPUTS) flow-force
	$(call flow_hash,$(FLOW_ECO_INPUTS),)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/eco.log flow/eco.tcl

# FILL AND HAND-OFF DATABASE
FLOW_FINAL_INPUTS = $(FLOW_BUILD)/eco.odb flow/common.tcl flow/finish.tcl constraints/func.sdc

$(FLOW_BUILD)/final.hash: $(FLOW_FINAL_INPUTS) flow-force
	$(call flow_hash,$(FLOW_FINAL_INPUTS),)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/finish.log flow/finish.tcl

# Supply nets are hidden, since the mesh would cover everything else.
FLOW_IMAGE = env QT_QPA_PLATFORM=offscreen openroad -exit -no_init
FLOW_IMAGE_OPTIONS = -display_option {Nets/Power false} -display_option {Nets/Ground false}

doc/images/routed.png: $(FLOW_BUILD)/final.odb
	echo 'read_db $<; save_image -resolution 0.18 $(FLOW_IMAGE_OPTIONS) $@' > $(FLOW_BUILD)/routed_image.tcl
	$(FLOW_IMAGE) $(FLOW_BUILD)/routed_image.tcl

doc/images/routed_small.png: doc/images/routed.png flow/shrink_image.py
	klayout -zz -r flow/shrink_image.py -rd in_png=$< -rd out_png=$@

# GDS
FLOW_GDS_INPUTS = $(FLOW_BUILD)/final.def flow/gds.py

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/gds.hash: $(FLOW_GDS_INPUTS) flow-force
	$(call flow_hash,$(FLOW_GDS_INPUTS),)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash
	klayout -zz -r flow/gds.py -rd in_def=$(FLOW_BUILD)/final.def -rd out_gds=$@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	grep -E '^(black box|instances)' $(FLOW_BUILD)/logs/gds.log

# EXTRACTED TIMING OF THE FINAL DATABASE
report: $(FLOW_BUILD)/final.odb
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/report.log flow/report.tcl

# FLOORPLAN CHECK
check-floorplan: $(FLOW_BUILD)/place.odb
	env FLOW_BUILD=$(FLOW_BUILD) CHECK_DB=$(FLOW_BUILD)/place.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl

# One pin moved to the wrong edge must fail the check, and for that reason.
FLOW_SELFTEST = $(FLOW_BUILD)/selftest
check-floorplan-selftest: $(FLOW_BUILD)/place.odb
	mkdir -p $(FLOW_SELFTEST)
	env IN_DB=$(FLOW_BUILD)/place.odb OUT_DB=$(FLOW_SELFTEST)/pin_on_wrong_edge.odb \
	    openroad -exit -no_init tests/cases/floorplan_pin_on_wrong_edge.tcl
	if env FLOW_BUILD=$(FLOW_BUILD) CHECK_DB=$(FLOW_SELFTEST)/pin_on_wrong_edge.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_SELFTEST)/check.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -F 'FAIL pin rail_cpl_data[5] is on the west edge, not the east edge' $(FLOW_SELFTEST)/check.log
	@echo "check_floorplan rejects a pin on the wrong edge"

# One SRAM clocked from the root of the tree must stop the routed-database stage at its window check.
FLOW_TRIM_SELFTEST = $(FLOW_SELFTEST)/trim
trim-selftest: $(FLOW_BUILD)/trim.odb
	mkdir -p $(FLOW_TRIM_SELFTEST)/logs
	env IN_DB=$(FLOW_BUILD)/trim.odb OUT_DB=$(FLOW_TRIM_SELFTEST)/trim.odb \
	    openroad -exit -no_init tests/cases/port_clocks_macro_on_root.tcl
	env EXTRACT_DB=$(FLOW_TRIM_SELFTEST)/trim.odb EXTRACT_SPEF=$(FLOW_TRIM_SELFTEST)/trim.spef \
	    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_TRIM_SELFTEST)/logs/trim_spef.log flow/extract.tcl
	if env FLOW_BUILD=$(FLOW_TRIM_SELFTEST) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl > $(FLOW_TRIM_SELFTEST)/eco.log 2>&1; then \
	    echo "the routed-database stage passed an SRAM outside the clock window"; exit 1; fi
	grep -F 'SRAMs outside the clock window after the trim, first u_stripe_table.u_ram0.u_macro' $(FLOW_TRIM_SELFTEST)/eco.log
	@echo "the routed-database stage rejects an SRAM outside the clock window"

flow-force:
