# ECO REVISION
# A script on the base's routed database, in a flow variant of its own. The base's RTL, constraints and
# scripts are left as they are, so the flow rebuilds the base unchanged.
ECO_VARIANT = eco
ECO_BASE_ODB ?= $(FLOW_BUILD)/results/asap7/rdir/main/6_final.odb
ECO_SDC = $(RDIR_ROOT)/eco/func.sdc

# The ECO's sessions run at a thread count of their own: the detailed router's result follows the count,
# and run r27 was made at 8, so that the base's NUM_CORES leaves the ECO's layout and views as recorded
ECO_CORES = 8

# Every ORFS session of the ECO's variant reads its constraints
ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
ORFS += SDC_FILE=$(ECO_SDC) NUM_CORES=$(ECO_CORES)
endif

eco_run = ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_SDC=$(ECO_SDC) ECO_UNTIL=$(1) \
          $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_$(1)

# Threshold swaps on the routed ECO: the port budgets' register is chosen at the slow corner alone, on the
# extraction, then the swaps see both corners (eco/swap.tcl)
eco_swap = ECO_SDC=$(ECO_SDC) ECO_STEP=$(1) \
           $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/eco/swap.tcl RUN_LOG_NAME_STEM=eco_$(1)

.PHONY: eco-revision eco-final eco-trial eco-views eco-views-commit eco-check eco-check-case eco-scan-sim eco-signoff \
        eco-floorplan-check eco-floorplan-check-case

eco-revision:
	$(MAKE) eco-final FLOW_VARIANT=$(ECO_VARIANT)
	$(MAKE) eco-views FLOW_VARIANT=$(ECO_VARIANT)

eco-final:
	test "$(FLOW_VARIANT)" = "$(ECO_VARIANT)"
	test -s $(ECO_BASE_ODB)
	rm -f $(RESULTS)/6_*
	$(call eco_run,base)
	$(call eco_run,final)
	$(call eco_swap,reference)
	$(call eco_swap,swap)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds

# The ECO up to its incremental global route, for trials on a base that is only placed or routed globally
ECO_TRIAL_VARIANT = eco_trial

eco-trial:
	test -s $(ECO_BASE_ODB)
	$(MAKE) FLOW_VARIANT=$(ECO_TRIAL_VARIANT) eco-trial-run

.PHONY: eco-trial-run
eco-trial-run:
	$(call eco_run,base)
	$(call eco_run,grt)

# HAND-OFF VIEWS
# The Liberty views are written without input drivers, as the base's are
ECO_VIEWS_SDC = $(RDIR_ROOT)/build/views/$(ECO_VARIANT)/func_eco_undriven.sdc

eco-views:
	$(MAKE) views FLOW_VARIANT=$(ECO_VARIANT) VIEWS_SDC=$(ECO_VIEWS_SDC)

$(ECO_VIEWS_SDC): $(RDIR_ROOT)/constraints/func.sdc $(ECO_SDC)
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell ' $<
	sed '/^set_driving_cell /d' $< > $@
	grep -v '^source .*func\.sdc' $(ECO_SDC) >> $@

eco-views-commit: eco-views
	mkdir -p $(RDIR_ROOT)/views/$(ECO_VARIANT)
	cp $(RDIR_ROOT)/build/views/$(ECO_VARIANT)/rdir.lef \
	   $(foreach corner,$(VIEWS_CORNERS),$(RDIR_ROOT)/build/views/$(ECO_VARIANT)/rdir_$(corner).lib) \
	   $(RDIR_ROOT)/views/$(ECO_VARIANT)/

# FROZEN PARTS
# Flops added and macros moved between the base's final layout and the ECO's, which sign-off's [frozen]
# table gives no figure for
ECO_FINAL_ODB = $(FLOW_BUILD)/results/asap7/rdir/$(ECO_VARIANT)/6_final.odb

eco-check:
	openroad -no_init -exit -python $(RDIR_ROOT)/tests/check_eco.py --base $(ECO_BASE_ODB) --eco $(ECO_FINAL_ODB)

# A copy of the ECO's layout with one flop added and one macro moved must fail the check on both
eco-check-case:
	mkdir -p $(FLOW_BUILD)/cases
	rm -f $(FLOW_BUILD)/cases/eco_damaged.odb
	openroad -no_init -exit -python $(RDIR_ROOT)/tests/cases/damage_eco.py $(ECO_FINAL_ODB) $(FLOW_BUILD)/cases/eco_damaged.odb
	! openroad -no_init -exit -python $(RDIR_ROOT)/tests/check_eco.py --base $(ECO_BASE_ODB) \
	    --eco $(FLOW_BUILD)/cases/eco_damaged.odb > $(FLOW_BUILD)/cases/eco_damaged.log
	grep -q "^FAIL: .*flops added" $(FLOW_BUILD)/cases/eco_damaged.log
	grep -q "^FAIL: .*macros changed" $(FLOW_BUILD)/cases/eco_damaged.log
	echo "ECO check fails on the damaged copy, as it must"

# Floorplan and scan, with the LLC pins on the south edge's west half
ECO_FLOORPLAN_CHECK = openroad -no_init -exit -python $(RDIR_ROOT)/tests/check_floorplan.py --llc-pins south-west \
    --synth-stat $(FLOW_BUILD)/reports/asap7/rdir/main/synth_stat.txt --config $(RDIR_ROOT)/flow/config.mk

eco-floorplan-check:
	$(ECO_FLOORPLAN_CHECK) --odb $(ECO_FINAL_ODB)

# The ECO's layout with the base's planted faults (an LLC pin on the north edge among them) must fail it
eco-floorplan-check-case:
	mkdir -p $(FLOW_BUILD)/cases
	rm -f $(FLOW_BUILD)/cases/eco_floorplan_damaged.odb
	openroad -no_init -exit -python $(RDIR_ROOT)/tests/cases/damage_floorplan.py $(ECO_FINAL_ODB) \
	    $(FLOW_BUILD)/cases/eco_floorplan_damaged.odb
	! $(ECO_FLOORPLAN_CHECK) --odb $(FLOW_BUILD)/cases/eco_floorplan_damaged.odb > $(FLOW_BUILD)/cases/eco_floorplan_damaged.log
	grep -q "FAIL: .*pin faults" $(FLOW_BUILD)/cases/eco_floorplan_damaged.log
	echo "ECO floorplan check fails on the damaged copy, as it must"

# Scan shift through the ECO's netlist, with the base's chain order
eco-scan-sim:
	SCAN_ODB=$(ECO_FINAL_ODB) SCAN_ORDER=$(FLOW_BUILD)/reports/asap7/rdir/main/scan_chains.tsv bash tests/scan/run.sh
	SCAN_ODB=$(ECO_FINAL_ODB) SCAN_ORDER=$(FLOW_BUILD)/reports/asap7/rdir/main/scan_chains.tsv bash tests/scan/run.sh --case

# SIGN-OFF
# The four-state run reads the RTL, which the ECO shares with the base
eco-signoff:
	status=0; \
	signoff run signoff/rdir_eco.toml $(if $(RECORD),--record) || status=1; \
	for check in xcheck eco-check eco-check-case eco-floorplan-check eco-floorplan-check-case eco-scan-sim \
	             vt-check vt-check-case clock-check clock-check-case; do \
	  $(MAKE) $$check FLOW_VARIANT=$(ECO_VARIANT) VT_ODB=$(ECO_FINAL_ODB) CLOCK_ODB=$(ECO_FINAL_ODB) \
	    || { status=1; echo "OWN CHECK FAILED: $$check"; }; \
	done; \
	exit $$status
