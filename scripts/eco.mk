# Metal-only changes

# The change's script of edits by name, and the routed base it starts
# from. The base and the partition's views are hashed, not remade, so
# that no later source moves a released base.
METAL_EDITS ?=
METAL_BASE   = $(BUILD)/$(1)/6_final.def

.PHONY: lane-metal top-metal

lane-metal: $(BUILD)/$(LANE)/7_metal.gds
top-metal:  $(BUILD)/$(TOP)/7_metal.gds

$(BUILD)/%/stamps/metal.hash: FORCE
	@test -n "$(METAL_EDITS)" || { echo "eco: METAL_EDITS must name the change's script of edits" >&2; exit 1; }
	@scripts/stamp $@ $(call METAL_BASE,$*) $(METAL_EDITS) $(call common,$*) flow/lib/eco_route.tcl \
	  $(VIEWS_$*) -- $(PNR_VERSION) $(THREADS)

# Route the changed nets, then check the patched DEF and read it back
$(BUILD)/%/7_metal.odb: $(BUILD)/%/stamps/metal.hash
	$(call flow_env,$*) FLOW_ECO_BASE=$(call METAL_BASE,$*) FLOW_ECO_EDITS=$(METAL_EDITS) \
	  scripts/run_stage $(BUILD)/$*/logs/metal_route.log $(PNR_RUN) flow/lib/eco_route.tcl
	$(call flow_env,$*) FLOW_ECO_BASE=$(call METAL_BASE,$*) FLOW_ECO_STEP=check \
	  scripts/run_stage $(BUILD)/$*/logs/metal_check.log $(PNR_RUN) flow/lib/eco_route.tcl

$(BUILD)/%/7_metal.def $(BUILD)/%/7_metal.v $(BUILD)/%/7_metal.spef $(BUILD)/%/7_metal_nets.txt: \
  $(BUILD)/%/7_metal.odb ;

# GDS of the patched DEF, streamed as the base's
$(BUILD)/%/stamps/gds_7_metal.hash: $(BUILD)/%/7_metal.def FORCE
	@scripts/stamp $@ $< scripts/stream_gds.py $(STREAM_LEFS_$*) $(STREAM_GDS_$*) -- \
	  $(STREAM_VERSION) $(GDS_ALLOW_EMPTY)

$(BUILD)/%/7_metal.gds: $(BUILD)/%/stamps/gds_7_metal.hash
	scripts/run_stage $(BUILD)/$*/logs/gds_7_metal.log $(STREAM_RUN) scripts/stream_gds.py \
	  -rd design=$* -rd def_file=$(BUILD)/$*/7_metal.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$(STREAM_LEFS_$*)" -rd gds_files="$(STREAM_GDS_$*)"
