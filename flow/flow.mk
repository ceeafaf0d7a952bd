FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

RDIR_ROOT ?= $(abspath $(dir $(FLOW_MK))..)
FLOW_BUILD ?= $(RDIR_ROOT)/build/flow
FLOW_VARIANT ?= main
NUM_CORES ?= 8

# DFFHQx4 and DFFLQx4 have no scan twin with the same outputs, and every flop must become a scan flop.
# The platform assigns DONT_USE_CELLS with '=', so only make's command line can extend it.
RDIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(RDIR_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(RDIR_DONT_USE)" $(if $(RDIR_RTL),RDIR_RTL=$(RDIR_RTL))

RESULTS = $(FLOW_BUILD)/results/asap7/rdir/$(FLOW_VARIANT)
REPORTS = $(FLOW_BUILD)/reports/asap7/rdir/$(FLOW_VARIANT)
LOGS = $(FLOW_BUILD)/logs/asap7/rdir/$(FLOW_VARIANT)

# A Tcl script in an ORFS session of this design, with its libraries, corners and results
run_tcl = $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

.PHONY: synth floorplan place cts grt route final eco eco-markers ci-place ir-early eco-room triage times picture early floorplan-check floorplan-check-case \
        clock-check clock-check-case

include $(RDIR_ROOT)/flow/stages.mk

# SYNTHESIS
synth:
	$(call stages,prepare)
	$(ORFS) synth
	$(call stages,record)

# FLOORPLAN
floorplan: synth
	$(call orfs_stage,floorplan)

# PLACEMENT
place: floorplan
	$(call orfs_stage,place)
	$(MAKE) -f $(FLOW_MK) triage

# CLOCK TREE
cts: place
	$(call orfs_stage,cts)

# ROUTING
grt: cts
	$(call orfs_stage,grt)

route: grt
	$(call orfs_stage,route)

# ECO, FINAL REPORT AND GDS
# The ECO stage takes the routed database in place of the flow's density fill. Against the extracted
# parasitics it repairs slew, capacitance and hold with new buffers, routes their nets with every other wire
# held, and swaps cells for twins of another threshold voltage. ECO=0 leaves it out.
ECO ?= 1

final: route
	$(call stages,prepare)
	test -s $(RESULTS)/6_final.gds || $(if $(filter 1,$(ECO)),$(MAKE) -f $(FLOW_MK) eco,$(ORFS) finish)
	$(call stages,record)

eco:
	ECO_ROUND=1 $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_1
	ECO_ROUND=2 $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_2
	$(MAKE) -f $(FLOW_MK) eco-markers

# The ECO stage's last session, which routes again the nets that the held route left markers on, and the
# final report and GDS
eco-markers:
	$(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=eco_3
	$(ORFS) do-6_final.sdc do-6_report do-gds

# Worst paths of the placed block, grouped by the units they start and end in
triage:
	$(call run_tcl,paths)
	$(PYTHON_EXE) $(RDIR_ROOT)/flow/triage.py $(REPORTS)/paths.tsv | tee $(REPORTS)/triage.txt

# Elapsed time and memory of each step
times:
	$(PYTHON_EXE) $(FLOW_HOME)/util/genElapsedTime.py -d $(LOGS)

# Picture of the placed block
picture:
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui $(RDIR_ROOT)/flow/picture.tcl > $(LOGS)/picture.log 2>&1
	test -s $(REPORTS)/placed.png

# CI: the flow through global placement, held to its constraints, macros and supplies
ci-place: floorplan
	$(call stages,prepare)
	$(ORFS) 3_3_place_gp
	$(call run_tcl,ci_check)

# EARLY CHECKS ON THE PLACED FLOORPLAN
ir-early:
	$(call run_tcl,ir_early)

eco-room:
	$(call run_tcl,eco_room)

# SIGN-OFF'S EARLY CHECKS ON THE GLOBALLY PLACED BLOCK
early:
	cd $(RDIR_ROOT) && signoff run signoff/rdir.toml --early $(RESULTS)/3_3_place_gp.odb

# FLOORPLAN AND SCAN CHECK
# CI places only globally, so the check takes the newer of the global and the detailed placement
PLACED_ODB = $(shell ls -t $(RESULTS)/3_place.odb $(RESULTS)/3_3_place_gp.odb 2>/dev/null | head -1)

floorplan-check:
	openroad -no_init -exit -python $(RDIR_ROOT)/tests/check_floorplan.py --odb $(PLACED_ODB) \
	    --synth-stat $(REPORTS)/synth_stat.txt --config $(RDIR_ROOT)/flow/config.mk

# The damaged copy of the placed database must fail the check
# It must fail on each planted fault (macro, keep-out, pin edge, scan chain), not merely on a missing file.
floorplan-check-case:
	rm -f $(FLOW_BUILD)/cases/damaged.odb
	mkdir -p $(FLOW_BUILD)/cases
	openroad -no_init -exit -python $(RDIR_ROOT)/tests/cases/damage_floorplan.py $(PLACED_ODB) $(FLOW_BUILD)/cases/damaged.odb
	test -s $(FLOW_BUILD)/cases/damaged.odb
	! openroad -no_init -exit -python $(RDIR_ROOT)/tests/check_floorplan.py --odb $(FLOW_BUILD)/cases/damaged.odb \
	    --synth-stat $(REPORTS)/synth_stat.txt --config $(RDIR_ROOT)/flow/config.mk > $(FLOW_BUILD)/cases/damaged.log
	grep -q "FAIL: .*macro faults" $(FLOW_BUILD)/cases/damaged.log
	grep -q "FAIL: .*in the keep-out" $(FLOW_BUILD)/cases/damaged.log
	grep -q "FAIL: .*pin faults" $(FLOW_BUILD)/cases/damaged.log
	grep -q "FAIL: .*chain faults" $(FLOW_BUILD)/cases/damaged.log
	echo "floorplan check fails on the damaged copy, as it must"

# CLOCK TREE CHECK
# Insertion and skew over every register and macro clock pin, one session a corner
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_CORNERS ?= slow fast typical
clock_tcl = CLOCK_CORNER=$(1) CLOCK_ODB=$(2) $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/flow/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_$(1)

clock-check:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(REPORTS)/clock_skew_$$corner.txt; \
	  $(call clock_tcl,$$corner,$(CLOCK_ODB)) > /dev/null || status=1; \
	  cat $(REPORTS)/clock_skew_$$corner.txt || status=1; \
	done; \
	exit $$status

# A copy whose latest sink is clocked later through four delay cells must fail. The case takes its limits
# from the layout's own figures at its corner, 5 ps over the worst insertion and skew
# (tests/cases/clock_case_limits.py), so that it shows the check failing on the damage whether or not the
# layout meets the real limits: under those limits the layout must pass and the copy must fail.
CLOCK_CASE_CORNER ?= fast
CLOCK_CASE = $(FLOW_BUILD)/cases
clock-check-case:
	mkdir -p $(CLOCK_CASE)
	rm -f $(CLOCK_CASE)/clock_base.txt $(CLOCK_CASE)/late_clock_sink.odb
	CLOCK_REPORT=$(CLOCK_CASE)/clock_base.txt \
	  $(call clock_tcl,$(CLOCK_CASE_CORNER),$(CLOCK_ODB)) > $(CLOCK_CASE)/clock_base.log || true
	case=$$($(PYTHON_EXE) $(RDIR_ROOT)/tests/cases/clock_case_limits.py $(CLOCK_CASE)/clock_base.txt) && eval "$$case" && \
	echo "case limits $$limits, latest sink $$pin" && \
	CLOCK_LIMITS="$$limits" CLOCK_REPORT=$(CLOCK_CASE)/clock_relaxed.txt \
	  $(call clock_tcl,$(CLOCK_CASE_CORNER),$(CLOCK_ODB)) > $(CLOCK_CASE)/clock_relaxed.log && \
	CASE_SOURCE=$(CLOCK_ODB) CASE_TARGET=$(CLOCK_CASE)/late_clock_sink.odb CASE_PIN="$$pin" \
	  openroad -no_init -exit $(RDIR_ROOT)/tests/cases/late_clock_sink.tcl && \
	if CLOCK_LIMITS="$$limits" CLOCK_REPORT=$(CLOCK_CASE)/late_clock_sink.txt \
	  $(call clock_tcl,$(CLOCK_CASE_CORNER),$(CLOCK_CASE)/late_clock_sink.odb) > $(CLOCK_CASE)/late_clock_sink.log; then \
	  echo "clock check passed the damaged copy"; exit 1; fi && \
	grep "^CLOCK FAIL" $(CLOCK_CASE)/late_clock_sink.log
