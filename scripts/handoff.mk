# Hand-off views under a renamed level's own name

HANDOFF_SCRIPTS := scripts/rename_views.py

# A renamed level's views take its name, and in the top the partition's
# name too. Every other structure of its GDS that the kit does not supply
# takes the variant as a suffix, so that the GDS of both variants can be
# merged on one die.
HANDOFF_SUFFIX := _$(VARIANT)
handoff_names   = $(call module_of,$(1))=$(1)$(if $(filter $(TOP),$(1)), $(LANE_MODULE)=$(LANE))
handoff_inputs  = -rd level=$(1) -rd module=$(call module_of,$(1)) -rd names="$(call handoff_names,$(1))" \
  -rd suffix=$(HANDOFF_SUFFIX) -rd corners="$(VIEW_CORNERS)" -rd kit_gds="$(KIT_GDS)" \
  -rd allow_empty='$(GDS_ALLOW_EMPTY)'

handoff_rename = scripts/run_stage $(BUILD)/$(1)/logs/views_rename.log $(STREAM_RUN) scripts/rename_views.py \
  $(call handoff_inputs,$(1)) -rd layout_views=$(call layout_views,$(1)) -rd views=$(BUILD)/$(1)/views
