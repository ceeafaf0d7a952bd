# STAGE STAMPS
# A stage is judged by the content of its inputs rather than their dates, because every checkout dates them anew
STAMPS = $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

stages = $(PYTHON_EXE) $(RDIR_ROOT)/flow/stages.py $(1) --results $(RESULTS) --stamps $(STAMPS) --root $(RDIR_ROOT) \
         $(if $(RDIR_RTL),--rtl $(RDIR_RTL)) \
         --setting NUM_CORES=$(NUM_CORES) --setting ECO=$(ECO) --setting DONT_USE_CELLS="$(RDIR_DONT_USE)"

orfs_stage = $(call stages,prepare) && $(ORFS) $(1) && $(call stages,record)

.PHONY: stages stages-adopt

# What the next stage target would keep and redo, without changing anything
stages:
	$(call stages,status)

# Stamps results that were made without them. The inputs are taken as they are now, so the checkout must be the one
# that the results were made from.
stages-adopt:
	$(call stages,record)
