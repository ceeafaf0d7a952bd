SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/rdir.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: ci ci-flow bench model-test xcheck model layout-picture vt-check vt-check-case scan-sim scan-sim-case \
        signoff signoff-base signoff-checks signoff-own bumps

# CI
ci:
	$(MAKE) -j3 --output-sync=target bench model-test ci-flow

# the flow's checks run in order, on one placed database
ci-flow: xcheck
	$(MAKE) ci-place
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-case
	$(MAKE) vt-check
	$(MAKE) vt-check-case

bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage

model-test:
	python3 -m pytest -q tests/test_model.py tests/test_stages.py

xcheck:
	bash tests/xcheck/run.sh

# SLVT SHARE
VT_ODB ?= $(PLACED_ODB)

vt-check:
	openroad -no_init -exit -python tests/check_vt.py --odb $(VT_ODB)

# A copy with every cell swapped to SLVT must fail the check
vt-check-case:
	mkdir -p build/cases
	openroad -no_init -exit -python tests/cases/all_slvt.py $(VT_ODB) build/cases/all_slvt.odb
	! openroad -no_init -exit -python tests/check_vt.py --odb build/cases/all_slvt.odb > build/cases/all_slvt.log
	grep -q "^FAIL: SLVT share" build/cases/all_slvt.log
	echo "SLVT check fails on the SLVT copy, as it must"

# SCAN SHIFT SIMULATION
# Flushes patterns through all eight chains of a netlist written from the flow's newest database
scan-sim:
	FLOW_VARIANT=$(FLOW_VARIANT) bash tests/scan/run.sh

# A netlist with two stages of one chain swapped and a macro enabled in shift must fail it
scan-sim-case:
	FLOW_VARIANT=$(FLOW_VARIANT) bash tests/scan/run.sh --case

# README PICTURE
# Rendered from a placed or routed database of the flow and reduced to 600 pixels (needs ImageMagick).
LAYOUT_ODB ?= build/flow/results/asap7/rdir/$(FLOW_VARIANT)/3_place.odb

layout-picture:
	PICTURE_PIXELS=1200 $(if $(filter %6_final.odb,$(LAYOUT_ODB)),PICTURE_ROUTED=1) PICTURE_ODB=$(LAYOUT_ODB) PICTURE_PNG=build/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui flow/picture.tcl > build/layout_picture.log 2>&1
	convert build/layout_full.png -resize 600x -colors 16 PNG8:doc/layout.png

# SIGN-OFF
# Both revisions: the base from synthesis to GDS, then the ECO revision on the base's final layout. Each gets its
# hand-off views, every sign-off check in both modes at every corner, and its own checks. Each step runs even when
# an earlier one failed; the target fails if any did. RECORD=1 writes the runs' figures to runs/signoff.csv.
# The ECO revision reads only the base's final layout, so it runs beside the base's views, sign-off and own
# checks; the ECO's sign-off waits for both, so that the two sign-off runs never write runs/signoff.csv at once.
# Each part's log in build/signoff_parts/ starts and ends with its UTC time.
FINAL_ODB = $(RESULTS)/6_final.odb
PARTS = $(RDIR_ROOT)/build/signoff_parts

# $(call part,NAME,TARGETS): a make run whose output goes to its own log, between time stamps
part = ( mkdir -p $(PARTS); echo "START $(1) $$(date -u +%FT%TZ)" > $(PARTS)/$(1).log; \
         $(MAKE) $(2) >> $(PARTS)/$(1).log 2>&1; rc=$$?; \
         echo "END $(1) $$(date -u +%FT%TZ) exit $$rc" >> $(PARTS)/$(1).log; tail -3 $(PARTS)/$(1).log; exit $$rc )

signoff:
	$(call part,base_final,final)
	status=0; \
	$(call part,base_signoff,signoff-checks) & base=$$!; \
	$(call part,eco_revision,eco-revision) & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco && { $(call part,eco_signoff,eco-signoff) || status=1; } || status=1; \
	exit $$status

signoff-base:
	$(MAKE) final
	$(MAKE) signoff-checks

# The base's views (a session for each Liberty corner, side by side), its sign-off and its own checks
signoff-checks:
	status=0; \
	$(MAKE) -j3 views bumps || status=1; \
	$(SIGNOFF) $(if $(RECORD),--record) || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

# IR feed points: the tile's bumps over the block's M9 straps
bumps:
	mkdir -p build/bumps
	openroad -no_init -exit -python flow/bumps.py $(FINAL_ODB) --out build/bumps/rdir.bumps.toml

signoff-own:
	status=0; \
	for check in xcheck scan-sim scan-sim-case clock-check clock-check-case vt-check vt-check-case \
	             floorplan-check floorplan-check-case; do \
	  $(MAKE) $$check CLOCK_ODB=$(FINAL_ODB) VT_ODB=$(FINAL_ODB) PLACED_ODB=$(FINAL_ODB) || { status=1; echo "OWN CHECK FAILED: $$check"; }; \
	done; \
	exit $$status

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model/murphi

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
