# HAND-OFF VIEWS
# LEF and Liberty are copied to views/ by views-commit. Netlist, SPEF and SDC stay under build/.
VIEWS = $(RDIR_ROOT)/build/views/$(FLOW_VARIANT)
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_SDC ?= $(VIEWS)/func_undriven.sdc
VIEWS_CORNERS = slow fast typical

views_run = VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) \
            $(if $(VIEWS_PARASITICS),VIEWS_PARASITICS=$(VIEWS_PARASITICS)) \
            $(ORFS) run RUN_SCRIPT=$(RDIR_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(VIEWS)/logs > /dev/null \
            || { grep -v STA-1212 $(VIEWS)/logs/$(2).log | tail -20; rm -f $(3); exit 1; }

.PHONY: views views-commit

views: $(VIEWS)/rdir.lef $(VIEWS)/rdir.v $(VIEWS)/rdir.sdc \
       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/rdir_$(corner).lib $(VIEWS)/rdir_$(corner).spef)

# The Liberty views are written without input drivers, because write_timing_model counts the clock port's
# driver into every arc
$(VIEWS)/func_undriven.sdc: $(RDIR_ROOT)/constraints/func.sdc
	mkdir -p $(VIEWS)
	grep -q '^set_driving_cell ' $<
	sed '/^set_driving_cell /d' $< > $@

# One session a corner, each with its own extraction
$(VIEWS)/rdir_%.lib $(VIEWS)/rdir_%.spef: $(VIEWS_ODB) $(VIEWS_SDC) $(RDIR_ROOT)/flow/views_timing.tcl
	mkdir -p $(VIEWS)/logs
	rm -f $(VIEWS)/rdir_$*.lib $(VIEWS)/rdir_$*.spef
	VIEWS_CORNER=$* $(call views_run,views_timing,views_$*,$(VIEWS)/rdir_$*.lib $(VIEWS)/rdir_$*.spef)

# The SDC is resolved at the flow's two corners, so it waits for their parasitics
$(VIEWS)/rdir.lef $(VIEWS)/rdir.v $(VIEWS)/rdir.sdc &: $(VIEWS_ODB) $(RDIR_ROOT)/constraints/func.sdc \
    $(VIEWS)/rdir_slow.spef $(VIEWS)/rdir_fast.spef $(RDIR_ROOT)/flow/views_layout.tcl
	rm -f $(VIEWS)/rdir.lef $(VIEWS)/rdir.v $(VIEWS)/rdir.sdc
	$(call views_run,views_layout,views_layout,$(VIEWS)/rdir.lef $(VIEWS)/rdir.v $(VIEWS)/rdir.sdc)

views-commit: views
	mkdir -p $(RDIR_ROOT)/views
	cp $(VIEWS)/rdir.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/rdir_$(corner).lib) $(RDIR_ROOT)/views/
