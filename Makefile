# Indialite-JRX implementation

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BUILD    ?= build
THREADS  ?= 4
RTL      ?= $(sort $(wildcard rtl/*.sv))

LANE := jrx_lane
TOP  := jrx_top

# Lane parameter overrides, for trials in the build folder only
LANE_PARAMETERS ?=

# Folder for the inner stages of synthesis, for the equivalence check
SYNTH_STAGES ?=

.PHONY: all synth floorplan place pictures check-floorplan \
        lane-synth lane-floorplan lane-place lane-views \
        top-synth top-floorplan top-place clean FORCE

all: place pictures check-floorplan

synth:     lane-synth top-synth
floorplan: lane-floorplan top-floorplan
place:     lane-place top-place

lane-synth:     $(BUILD)/$(LANE)/1_synth.v
lane-floorplan: $(BUILD)/$(LANE)/2_floorplan.odb
lane-place:     $(BUILD)/$(LANE)/reports/3_place_timing.rpt lane-views
lane-views:     $(BUILD)/$(LANE)/views/$(LANE).lef
top-synth:      $(BUILD)/$(TOP)/1_synth.v
top-floorplan:  $(BUILD)/$(TOP)/2_floorplan.odb
top-place:      $(BUILD)/$(TOP)/reports/3_place_timing.rpt

# Constraints: the flow SDC, with scan_en and test_mode free, else the
# functional one, else a scratch one until the committed files exist
sdc = $(firstword $(wildcard constraints/$(1)_flow.sdc constraints/$(1)_func.sdc) $(BUILD)/$(1)/scratch.sdc)
SDC_INCLUDES := /opt/signoff

$(BUILD)/%/scratch.sdc: scripts/scratch_sdc
	@mkdir -p $(@D)
	scripts/scratch_sdc $* > $@

# Libraries at the slow corner for synthesis
SLOW_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
               SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
               OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
               $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
SYNTH_LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LIB := $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Per level: the top holds the partition as a black box
SYNTH_BLACKBOXES_$(LANE) :=
SYNTH_BLACKBOXES_$(TOP)  := $(LANE)
SYNTH_MACRO_LIBS_$(LANE) :=
SYNTH_MACRO_LIBS_$(TOP)  := $(SRAM_LIB)
SYNTH_PARAMETERS_$(LANE) := $(LANE_PARAMETERS)
SYNTH_PARAMETERS_$(TOP)  :=

# The top is placed around the partition's own placed views
LANE_VIEWS := $(addprefix $(BUILD)/$(LANE)/views/$(LANE),.lef _slow.lib _fast.lib _typical.lib)
VIEWS_$(LANE) :=
VIEWS_$(TOP)  := $(LANE_VIEWS)

flow_env = FLOW_DESIGN=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PLATFORM=$(PLATFORM) \
           FLOW_SDC=$(call sdc,$(1)) FLOW_THREADS=$(THREADS) FLOW_VIEWS=$(BUILD)/$(LANE)/views
common   = flow/lib/common.tcl flow/$(1)/setup.tcl

.SECONDEXPANSION:
.SECONDARY:

# Synthesis
$(BUILD)/%/stamps/synth.hash: $$(call sdc,$$*) FORCE
	@scripts/stamp $@ $(RTL) $(call sdc,$*) tools/synth.tcl -- \
	  $(SYNTH_VERSION) $(SLOW_LIBS) $(DONT_USE) $(SYNTH_PARAMETERS_$*) $(SYNTH_BLACKBOXES_$*) $(SYNTH_STAGES)

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.hash
	SYNTH_TOP=$* SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/$*/reports \
	SYNTH_SDC=$(call sdc,$*) SYNTH_SDC_DIR=$(SDC_INCLUDES) SYNTH_RTL="$(RTL)" SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$*)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$*)" SYNTH_STAGES="$(SYNTH_STAGES)" \
	scripts/run_stage $(BUILD)/$*/logs/1_synth.log $(SYNTH_RUN)

# Layout stages: each one reads the database of the one before
define stage
$(BUILD)/%/stamps/$(1).hash: $(BUILD)/%/$(2) $$$$(call sdc,$$$$*) $$$$(VIEWS_$$$$*) FORCE
	@scripts/stamp $$@ $$< $$(call common,$$*) $(3) $$(call sdc,$$*) $$(VIEWS_$$*) -- $$(PNR_VERSION) $$(THREADS)

$(BUILD)/%/$(4): $(BUILD)/%/stamps/$(1).hash
	$$(call flow_env,$$*) scripts/run_stage $(BUILD)/$$*/logs/$(1).log $$(PNR_RUN) flow/lib/$(1).tcl
endef

$(eval $(call stage,floorplan,1_synth.v,flow/lib/floorplan.tcl flow/$$*/floorplan.tcl,2_1_floorplan.odb))
$(eval $(call stage,scan_swap,2_1_floorplan.odb,flow/lib/scan_swap.tcl,2_2_scan.odb))
$(eval $(call stage,pdn,2_2_scan.odb,flow/lib/pdn.tcl flow/$$*/pdn.tcl,2_floorplan.odb))
$(eval $(call stage,global_place,2_floorplan.odb,flow/lib/global_place.tcl flow/lib/scan_stitch.tcl,3_1_global.odb))
$(eval $(call stage,repair,3_1_global.odb,flow/lib/repair.tcl flow/$$*/eco.tcl,3_place.odb))
$(eval $(call stage,report,3_place.odb,flow/lib/report.tcl,reports/3_place_timing.rpt))

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb ;

# Partition views: abstract, then timing one corner a session
$(BUILD)/$(LANE)/stamps/views.hash: $(BUILD)/$(LANE)/3_place.odb $(call sdc,$(LANE)) FORCE
	@scripts/stamp $@ $< $(call common,$(LANE)) flow/lib/views.tcl $(call sdc,$(LANE)) -- \
	  $(PNR_VERSION) $(THREADS) $(notdir $(LANE_VIEWS))

$(BUILD)/$(LANE)/views/$(LANE).lef: $(BUILD)/$(LANE)/stamps/views.hash
	for view in slow fast typical abstract; do \
	  $(call flow_env,$(LANE)) FLOW_VIEW=$$view \
	    scripts/run_stage $(BUILD)/$(LANE)/logs/views_$$view.log $(PNR_RUN) flow/lib/views.tcl; \
	done

$(filter %.lib,$(LANE_VIEWS)): $(BUILD)/$(LANE)/views/$(LANE).lef ;

# Pictures of the placed levels
pictures: doc/pictures/$(LANE).png doc/pictures/$(TOP).png

doc/pictures/%.png: $(BUILD)/%/3_place.def scripts/picture.tcl
	$(call flow_env,$*) PICTURE=$@ scripts/run_stage $(BUILD)/$*/logs/picture.log $(PICTURE_RUN) scripts/picture.tcl

# Floorplan and scan targets, held against the placed levels
check-floorplan: $(BUILD)/$(LANE)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	$(MAKE) --no-print-directory check-$(LANE) check-$(TOP)

check-%: $(BUILD)/%/3_place.odb
	$(call flow_env,$*) $(PNR_RUN) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP)

FORCE:

include tools/ci.mk
include scripts/checks.mk
