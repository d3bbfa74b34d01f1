# Trial metal-only changes on the release 1.3 base

TRIALS := emb_loss3 fec_fail_any
TRIAL_LEVEL_emb_loss3    := $(LANE)
TRIAL_LEVEL_fec_fail_any := $(TOP)

trial_build   = $(BUILD)/trials/$(1)
trial_sources = $(call trial_build,$(1))/src
trial_level   = $(TRIAL_LEVEL_$(1))
trial_rtl     = $(patsubst %,$(call trial_sources,$(1))/%,$(RTL))
trial_patches = $(sort $(wildcard eco/$(1)_*.patch))
TRIAL_FROZEN := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

# The trial's own make, whose build folder is the trial's. The levels it
# does not change are links to the base's, and the base's routed DEF is
# where the change starts.
trial_make = $(MAKE) --no-print-directory BUILD=$(call trial_build,$(1)) \
  METAL_EDITS=eco/$(1).tcl METAL_BASE=$(BUILD)/$(call trial_level,$(1))/6_final.def

.PHONY: trials $(addprefix trial-,$(TRIALS)) $(addprefix trial-sources-,$(TRIALS)) \
        trial-top-emb_loss3 $(addprefix trial-signoff-,$(TRIALS)) trial-signoff-top-emb_loss3 \
        trial-lane-abstract trial-checks-top-emb_loss3 trial-spares

trials: $(addprefix trial-,$(TRIALS)) trial-top-emb_loss3

# Patch a copy of the sources. The copy is made again whenever a source or
# a patch changes, and a patch that does not apply fails.
define trial_rules
$(call trial_build,$(1))/stamps/sources.hash: FORCE
	@scripts/stamp $$@ $(TRIAL_FROZEN) $(call trial_patches,$(1))

$(call trial_sources,$(1))/applied.txt: $(call trial_build,$(1))/stamps/sources.hash
	@rm -rf $(call trial_sources,$(1)); mkdir -p $(call trial_sources,$(1))
	@cp -r rtl model tb $(call trial_sources,$(1))/
	@for patch in $(call trial_patches,$(1)); do \
	  echo "trial: applying $$$$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(call trial_sources,$(1)) < $$$$patch || exit 1; \
	done
	@printf '%s\n' $(call trial_patches,$(1)) > $$@

trial-sources-$(1): $(call trial_sources,$(1))/applied.txt

# Synthesize the patched level, for the equivalence check, then make the
# change on the routed base and stream its GDS
trial-$(1): $(call trial_sources,$(1))/applied.txt $(BUILD)/$(call trial_level,$(1))/6_final.def
	@mkdir -p $(call trial_build,$(1))
	$(if $(filter $(TOP),$(call trial_level,$(1))),@ln -sfn $$$$(realpath -ms --relative-to=$(call trial_build,$(1)) \
	  $(BUILD)/$(LANE)) $(call trial_build,$(1))/$(LANE))
	$(call trial_make,$(1)) RTL="$(call trial_rtl,$(1))" $(call trial_build,$(1))/$(call trial_level,$(1))/1_synth.v
	$(call trial_make,$(1)) $(call trial_build,$(1))/$(call trial_level,$(1))/7_metal.gds
	$(if $(filter $(LANE),$(call trial_level,$(1))),$(call trial_make,$(1)) HANDOFF=7_metal \
	  $(call trial_build,$(1))/$(LANE)/views/$(LANE).lef)
endef

$(foreach trial,$(TRIALS),$(eval $(call trial_rules,$(trial))))

# The partition's trial views must keep the base's pins and obstructions,
# so that the top's layout stands around them
TRIAL_LANE_VIEWS := $(call trial_build,emb_loss3)/$(LANE)/views

trial-lane-abstract: trial-emb_loss3
	$(PYTHON) scripts/compare_abstract.py $(BUILD)/$(LANE)/views/$(LANE).lef $(TRIAL_LANE_VIEWS)/$(LANE).lef

# The base top, not laid out again, with the partition's trial views and
# GDS: a copy of its DEF, equal to the base's, streamed anew with the trial
# partition inside
TRIAL_TOP_LANE := $(call trial_build,top_emb_loss3)

trial-top-emb_loss3: trial-lane-abstract $(BUILD)/$(TOP)/6_final.def
	@mkdir -p $(TRIAL_TOP_LANE)/$(TOP)
	cp $(BUILD)/$(TOP)/6_final.def $(TRIAL_TOP_LANE)/$(TOP)/6_final.def
	cmp $(BUILD)/$(TOP)/6_final.def $(TRIAL_TOP_LANE)/$(TOP)/6_final.def && echo "trial: the top's DEF is the base's"
	scripts/run_stage $(TRIAL_TOP_LANE)/$(TOP)/logs/gds_6_final.log $(STREAM_RUN) scripts/stream_gds.py \
	  -rd design=$(TOP) -rd def_file=$(TRIAL_TOP_LANE)/$(TOP)/6_final.def -rd out_file=$(TRIAL_TOP_LANE)/$(TOP)/6_final.gds \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$(KIT_LEFS) $(TRIAL_LANE_VIEWS)/$(LANE).lef" \
	  -rd gds_files="$(TRIAL_LANE_VIEWS)/$(LANE).gds $(KIT_GDS)"

# Sign-off of each trial, each into its own folder
TRIAL_SIGNOFF_OUT ?= $(BUILD)/signoff/trials

trial-signoff-emb_loss3: trial-emb_loss3
	$(SIGNOFF) run signoff/jrx_lane_emb_loss3.toml --out $(TRIAL_SIGNOFF_OUT)/emb_loss3 -j $(SIGNOFF_JOBS)

# The top's trial runs beside the base partition's run of make signoff,
# which its levels check needs and whose power it counts four times. Run
# make signoff first.
trial-signoff-fec_fail_any: trial-fec_fail_any
	test -f $(SIGNOFF_OUT)/$(LANE)/report.json || { echo "trial: run make signoff first"; exit 1; }
	$(SIGNOFF) run signoff/jrx_top_fec_fail_any.toml --out $(SIGNOFF_OUT)/$(TOP)-fec_fail_any -j $(SIGNOFF_JOBS)

trial-signoff-top-emb_loss3: trial-top-emb_loss3
	$(SIGNOFF) run signoff/jrx_top_emb_loss3.toml --out $(TRIAL_SIGNOFF_OUT)/top_emb_loss3 -j $(SIGNOFF_JOBS)

# Flat timing and capture of the base top with the partition's trial
# netlist and parasitics in all four places
TRIAL_LANE_DB := $(call trial_build,emb_loss3)/$(LANE)/7_metal.odb

trial-checks-top-emb_loss3: trial-emb_loss3
	$(MAKE) --no-print-directory CHECK_LEVELS=$(TOP) CHECK_DB_$(LANE)=$(TRIAL_LANE_DB) \
	  CHECK_BUILD=$(TRIAL_TOP_LANE) FLOW_VIEWS=$(TRIAL_LANE_VIEWS) check-flat-timing check-capture

# Spares after each trial: the used spares and any register left without a
# complete cluster within D, reported for the next change and not judged.
# A check that cannot run still fails.
trial-spares: trial-emb_loss3 trial-fec_fail_any
	@status=0; \
	$(foreach trial,$(TRIALS),\
	  level=$(call trial_level,$(trial)); \
	  $(PYTHON) scripts/check_spares.py --level $$level --def $(call trial_build,$(trial))/$$level/7_metal.def \
	    --distance $(SPARE_DISTANCE_$(call trial_level,$(trial))) --lef $(KIT_LEFS) \
	    $(if $(SPARE_BLOCKS_$(call trial_level,$(trial))),--block $(SPARE_BLOCKS_$(call trial_level,$(trial)))) \
	    --report $(call trial_build,$(trial))/$$level/reports/spares.rpt && code=0 || code=$$?; \
	  if [ $$code -gt 1 ]; then status=1; fi; \
	  echo "trial-spares: $(trial) reported, exit $$code (a miss after a change is reported, not judged)";) \
	exit $$status
