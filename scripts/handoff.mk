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
  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd sdc_views="$(SDC_VIEW_NAMES)"

handoff_rename = scripts/run_stage $(BUILD)/$(1)/logs/views_rename.log $(STREAM_RUN) scripts/rename_views.py \
  $(call handoff_inputs,$(1)) -rd layout_views=$(call layout_views,$(1)) -rd views=$(BUILD)/$(1)/views

# Renamed views against the layout's own, and the GDS of every
# derivative's level against the released variants' hand-off GDS, whose
# structures it must not redefine
RELEASED_VARIANTS := base west
RELEASE_GDS ?= $(foreach variant,$(filter-out $(VARIANT),$(RELEASED_VARIANTS)),\
  $(foreach level,$(call top_level,$(variant)) $(call lane_level,$(variant)),$(BUILD)/$(level)/views/$(level).gds))

$(foreach level,$(LANE) $(TOP),\
  $(eval CHECK_RENAMED_VIEWS_$(level) ?= $(BUILD)/$(level)/views)\
  $(eval CHECK_LAYOUT_VIEWS_$(level) ?= $(call layout_views,$(level)))\
  $(eval CHECK_LAYOUT_GDS_$(level) ?= $(BUILD)/$(level)/$(HANDOFF).gds))

RENAMED_LEVELS = $(strip $(foreach level,$(CHECK_LEVELS),$(if $(call renamed,$(level)),$(level))))
NAMED_LEVELS   = $(if $(filter base,$(VARIANT)),$(RENAMED_LEVELS),$(CHECK_LEVELS))

.PHONY: views-names
views-names:
	@$(if $(NAMED_LEVELS),,echo "views: cannot run: no renamed or derivative's level among $(CHECK_LEVELS)"; exit 2;) \
	status=0; \
	$(foreach level,$(NAMED_LEVELS),\
	  scripts/run_check views $(CHECK_BUILD)/$(level)/logs/check_view_names.log \
	    $(STREAM_RUN) scripts/check_view_names.py $(call handoff_inputs,$(level)) \
	    -rd layout_views=$(CHECK_LAYOUT_VIEWS_$(level)) -rd views=$(CHECK_RENAMED_VIEWS_$(level)) \
	    -rd layout_gds=$(CHECK_LAYOUT_GDS_$(level)) -rd release_gds="$(RELEASE_GDS)" || status=1;) \
	exit $$status
