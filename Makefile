# Indialite-JRX implementation

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BUILD    ?= build
THREADS  ?= 4
RTL      ?= $(sort $(wildcard rtl/*.sv))

# Variants of both levels: base (release 1.4's outline, lanes on the
# south edge), west (lanes on the west edge, samples on the east) and deep
# (release 1.4's data flow with a 128-word buffer a lane). The west
# variant's levels are named after it, and their layouts keep the RTL's
# module names, which only the hand-off views change (scripts/handoff.mk).
# The deep variant has RTL of its own, whose modules carry the level names.
VARIANTS := base west deep
VARIANT  ?= base
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT=$(VARIANT) is none of $(VARIANTS))
endif
LANE_MODULE_base := jrx_lane
LANE_MODULE_west := jrx_lane
LANE_MODULE_deep := jrx_lane_deep
TOP_MODULE_base  := jrx_top
TOP_MODULE_west  := jrx_top
TOP_MODULE_deep  := jrx_top_deep
SRAM_base        := fakeregfile_64x64
SRAM_west        := fakeregfile_64x64
SRAM_deep        := fakeregfile_128x64
variant_level = $(1)$(if $(filter west,$(2)),_west)
lane_level    = $(call variant_level,$(LANE_MODULE_$(1)),$(1))
top_level     = $(call variant_level,$(TOP_MODULE_$(1)),$(1))
LANE_MODULE := $(LANE_MODULE_$(VARIANT))
TOP_MODULE  := $(TOP_MODULE_$(VARIANT))
SRAM        := $(SRAM_$(VARIANT))
LANE := $(call lane_level,$(VARIANT))
TOP  := $(call top_level,$(VARIANT))
module_of = $(if $(filter $(LANE),$(1)),$(LANE_MODULE),$(TOP_MODULE))
# Release 1.4's module of the same role, whose settings, stage files and
# constraints a level takes where it has none of its own
shared_of = $(if $(filter $(LANE),$(1)),$(LANE_MODULE_base),$(TOP_MODULE_base))

# Views that a level's layout is signed off with, under its module's name.
# Where the level has another name, the hand-off views in views/ are
# renamed copies of these.
renamed      = $(filter-out $(call module_of,$(1)),$(1))
layout_views = $(BUILD)/$(1)/$(if $(call renamed,$(1)),layout_views,views)

# Lane parameter overrides, for trials in the build folder only
LANE_PARAMETERS ?=

# Folder for the inner stages of synthesis, for the equivalence check
SYNTH_STAGES ?=

# Speed grade whose constraints the layout is built to: fast (1.2 GHz), which
# also closes the base grade (1.0625 GHz) on the same layout. The hand-off
# constraints are written at every grade, and the own checks that depend on
# the clock period run at each grade of CHECK_GRADES (scripts/checks.mk).
GRADES    := $(patsubst constraints/jrx_grade_%.sdc,%,$(sort $(wildcard constraints/jrx_grade_*.sdc)))
GRADE     ?= fast
GRADE_SDC := constraints/jrx_grade_$(GRADE).sdc
GRADE_SDCS = $(addsuffix .sdc,$(addprefix constraints/jrx_grade_,$(GRADES)))

# Spare clusters in both levels; 0 leaves them out, for a comparison run
SPARES ?= 1

# Database that the hand-off views and pictures take: 6_final, or 7_eco
# once an ECO is accepted
HANDOFF ?= 6_final

LEVEL_STAGES := synth floorplan place cts route final gds views eco

.PHONY: all pictures check-floorplan clean FORCE $(LEVEL_STAGES) \
        $(addprefix lane-,$(LEVEL_STAGES)) $(addprefix top-,$(LEVEL_STAGES))

all: place views pictures check-floorplan

$(foreach stage,$(LEVEL_STAGES),$(eval $(stage): lane-$(stage) top-$(stage)))

lane-synth:     $(BUILD)/$(LANE)/1_synth.v
lane-floorplan: $(BUILD)/$(LANE)/2_floorplan.odb
lane-place:     $(BUILD)/$(LANE)/reports/3_place_timing.rpt
lane-cts:       $(BUILD)/$(LANE)/4_cts.odb
lane-route:     $(BUILD)/$(LANE)/5_2_route.odb
lane-final:     $(BUILD)/$(LANE)/6_final.odb
lane-gds:       $(BUILD)/$(LANE)/6_final.gds
lane-views:     $(BUILD)/$(LANE)/views/$(LANE).lef
lane-eco:       $(BUILD)/$(LANE)/7_eco.gds
top-synth:      $(BUILD)/$(TOP)/1_synth.v
top-floorplan:  $(BUILD)/$(TOP)/2_floorplan.odb
top-place:      $(BUILD)/$(TOP)/reports/3_place_timing.rpt
top-cts:        $(BUILD)/$(TOP)/4_cts.odb
top-route:      $(BUILD)/$(TOP)/5_2_route.odb
top-final:      $(BUILD)/$(TOP)/6_final.odb
top-gds:        $(BUILD)/$(TOP)/6_final.gds
top-views:      $(BUILD)/$(TOP)/views/$(TOP).lef
top-eco:        $(BUILD)/$(TOP)/7_eco.gds

# Constraints: the flow SDC, with scan_en and test_mode free, else the
# functional one, else a scratch one until the committed files exist. A
# module without files of its own reads those of its release 1.4 module.
constraint_names = $(foreach module,$(call module_of,$(1)) $(call shared_of,$(1)),$(foreach mode,$(2),constraints/$(module)_$(mode).sdc))
constraint = $(firstword $(wildcard $(call constraint_names,$(1),$(2))) $(call constraint_names,$(1),$(2)))
sdc = $(firstword $(wildcard $(call constraint_names,$(1),flow func)) $(BUILD)/$(1)/scratch.sdc)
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
SRAM_LIB := $(PLATFORM)/lib/NLDM/$(SRAM).lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Per level: the top holds the partition as a black box
SYNTH_BLACKBOXES_$(LANE) :=
SYNTH_BLACKBOXES_$(TOP)  := $(LANE_MODULE)
SYNTH_MACRO_LIBS_$(LANE) :=
SYNTH_MACRO_LIBS_$(TOP)  := $(SRAM_LIB)
SYNTH_PARAMETERS_$(LANE) := $(LANE_PARAMETERS)
SYNTH_PARAMETERS_$(TOP)  :=

# The top is placed and routed around the routed partition's views
LANE_VIEW_DIR := $(call layout_views,$(LANE))
LANE_VIEWS    := $(addprefix $(LANE_VIEW_DIR)/$(LANE_MODULE),.lef _slow.lib _fast.lib _typical.lib)
VIEWS_$(LANE) :=
VIEWS_$(TOP)  := $(LANE_VIEWS)

flow_env = JRX_GRADE=$(or $(2),$(GRADE)) FLOW_DESIGN=$(1) FLOW_MODULE=$(call module_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) \
           FLOW_PLATFORM=$(PLATFORM) FLOW_SDC=$(call sdc,$(1)) FLOW_THREADS=$(THREADS) FLOW_VIEWS=$(LANE_VIEW_DIR) \
           FLOW_HANDOFF=$(HANDOFF) FLOW_SPARES=$(SPARES) FLOW_SHARED=$(call shared_of,$(1)) FLOW_LANE_MODULE=$(LANE_MODULE) \
           FLOW_SRAM=$(SRAM)
# A level's own settings and stage files, else its module's, else those of
# its release 1.4 module
level_file = $(firstword $(wildcard flow/$(1)/$(2) flow/$(call module_of,$(1))/$(2)) flow/$(call shared_of,$(1))/$(2))
common     = flow/lib/common.tcl flow/$(1)/setup.tcl $(filter-out flow/$(1)/setup.tcl,flow/$(call shared_of,$(1))/setup.tcl)
reports  = flow/lib/reports.tcl flow/lib/timing.tcl flow/lib/regions.tcl

.SECONDEXPANSION:
.SECONDARY:

# Synthesis
$(BUILD)/%/stamps/synth.hash: $$(call sdc,$$*) $(GRADE_SDC) FORCE
	@scripts/stamp $@ $(RTL) $(call sdc,$*) $(GRADE_SDC) tools/synth.tcl -- \
	  $(SYNTH_VERSION) $(SLOW_LIBS) $(DONT_USE) $(SYNTH_PARAMETERS_$*) $(SYNTH_BLACKBOXES_$*) $(SYNTH_STAGES)

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.hash
	JRX_GRADE=$(GRADE) SYNTH_TOP=$(call module_of,$*) SYNTH_OUT=$@ SYNTH_REPORTS=$(BUILD)/$*/reports \
	SYNTH_SDC=$(call sdc,$*) SYNTH_SDC_DIR=$(SDC_INCLUDES) SYNTH_RTL="$(RTL)" SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$*)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$*)" SYNTH_STAGES="$(SYNTH_STAGES)" \
	scripts/run_stage $(BUILD)/$*/logs/1_synth.log $(SYNTH_RUN)

# Layout stages: each one reads the database of the one before
define stage
$(BUILD)/%/stamps/$(1).hash: $(BUILD)/%/$(2) $$$$(call sdc,$$$$*) $(GRADE_SDC) $$$$(VIEWS_$$$$*) FORCE
	@scripts/stamp $$@ $$< $$(call common,$$*) $(3) $$(call sdc,$$*) $(GRADE_SDC) $$(VIEWS_$$*) -- $$(PNR_VERSION) $$(THREADS) $$(SPARES)

$(BUILD)/%/$(4): $(BUILD)/%/stamps/$(1).hash
	$$(call flow_env,$$*) scripts/run_stage $(BUILD)/$$*/logs/$(1).log $$(PNR_RUN) flow/lib/$(1).tcl
endef

$(eval $(call stage,floorplan,1_synth.v,flow/lib/floorplan.tcl $$(call level_file,$$*,floorplan.tcl),2_1_floorplan.odb))
$(eval $(call stage,scan_swap,2_1_floorplan.odb,flow/lib/scan_swap.tcl,2_2_scan.odb))
$(eval $(call stage,pdn,2_2_scan.odb,flow/lib/pdn.tcl $$(call level_file,$$*,pdn.tcl),2_floorplan.odb))
$(eval $(call stage,global_place,2_floorplan.odb,flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/port_buffers.tcl \
  flow/lib/reset_tree.tcl flow/lib/spares.tcl flow/lib/spare_sites.py,3_1_global.odb))
$(eval $(call stage,repair,3_1_global.odb,flow/lib/repair.tcl,3_place.odb))
$(eval $(call stage,report,3_place.odb,flow/lib/report.tcl $(reports),reports/3_place_timing.rpt))
$(eval $(call stage,cts,3_place.odb,flow/lib/cts.tcl $$(call level_file,$$*,clock.tcl) $(reports),4_cts.odb))
$(eval $(call stage,global_route,4_cts.odb,flow/lib/global_route.tcl $(reports),5_1_grt.odb))
$(eval $(call stage,detail_route,5_1_grt.odb,flow/lib/detail_route.tcl $(reports),5_2_route.odb))
$(eval $(call stage,final,5_2_route.odb,flow/lib/final.tcl $(reports),6_final.odb))

$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb ;
$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb ;

# ECO on the routed layout, with sign-off's parasitics where a run left them
signoff_spef = $(wildcard $(BUILD)/signoff/$(1)/parasitics/SS.spef $(BUILD)/signoff/$(1)/parasitics/FF.spef)

$(BUILD)/%/stamps/eco.hash: $(BUILD)/%/6_final.odb $$(call sdc,$$*) $(GRADE_SDC) $$(VIEWS_$$*) FORCE
	@scripts/stamp $@ $< $(call common,$*) flow/lib/eco.tcl $(call level_file,$*,eco.tcl) $(reports) $(call sdc,$*) $(GRADE_SDC) \
	  $(VIEWS_$*) $(call signoff_spef,$*) -- $(PNR_VERSION) $(THREADS)

$(BUILD)/%/7_eco.odb: $(BUILD)/%/stamps/eco.hash
	$(call flow_env,$*) FLOW_SIGNOFF_SPEF="$(call signoff_spef,$*)" \
	  scripts/run_stage $(BUILD)/$*/logs/eco.log $(PNR_RUN) flow/lib/eco.tcl

$(BUILD)/%/7_eco.def $(BUILD)/%/7_eco.v $(BUILD)/%/7_eco.spef: $(BUILD)/%/7_eco.odb ;

# GDS: the cells' layouts merged into the DEF. The partition comes from its
# own GDS, and the SRAM, which has none, stays an empty cell.
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM)/lef/$(SRAM).lef
KIT_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*
STREAM_LEFS_$(LANE) := $(KIT_LEFS)
STREAM_LEFS_$(TOP)  := $(KIT_LEFS) $(LANE_VIEW_DIR)/$(LANE_MODULE).lef
STREAM_GDS_$(LANE)  := $(KIT_GDS)
STREAM_GDS_$(TOP)   := $(LANE_VIEW_DIR)/$(LANE_MODULE).gds $(KIT_GDS)

define stream
$(BUILD)/%/stamps/gds_$(1).hash: $(BUILD)/%/$(1).def $$$$(STREAM_LEFS_$$$$*) $$$$(STREAM_GDS_$$$$*) FORCE
	@scripts/stamp $$@ $$< scripts/stream_gds.py $$(STREAM_LEFS_$$*) $$(STREAM_GDS_$$*) -- \
	  $$(STREAM_VERSION) $$(GDS_ALLOW_EMPTY)

$(BUILD)/%/$(1).gds: $(BUILD)/%/stamps/gds_$(1).hash
	scripts/run_stage $(BUILD)/$$*/logs/gds_$(1).log $$(STREAM_RUN) scripts/stream_gds.py \
	  -rd design=$$(call module_of,$$*) -rd def_file=$(BUILD)/$$*/$(1).def -rd out_file=$$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$$(STREAM_LEFS_$$*)" -rd gds_files="$$(STREAM_GDS_$$*)"
endef

$(eval $(call stream,6_final))
$(eval $(call stream,7_eco))

# Hand-off views of each level: abstract, netlist and parasitics, timing
# one corner a session, the constraints of each mode and corner with their
# port delays resolved, and the GDS. The functional constraints are written
# at every grade (LEVEL_func_GRADE_CORNER.sdc), and scan shift's, which do
# not depend on the grade, once. The timing views and the flow's own
# constraints, resolved beside the views for views-check, are at GRADE.
MODES        := func shift
VIEW_CORNERS := slow fast typical
SDC_VIEWS    := $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),func:$(grade):$(corner))) \
                $(foreach corner,$(VIEW_CORNERS),shift::$(corner)) flow::slow flow::fast
SDC_VIEW_NAMES := $(foreach grade,$(GRADES),$(addprefix func_$(grade)_,$(VIEW_CORNERS))) \
                  $(addprefix shift_,$(VIEW_CORNERS))

define views
$(BUILD)/$(1)/stamps/views.hash: $(BUILD)/$(1)/$(HANDOFF).odb $(BUILD)/$(1)/$(HANDOFF).gds $$(call sdc,$(1)) \
                                 $(foreach mode,$(MODES),$(call constraint,$(1),$(mode))) $(GRADE_SDCS) \
                                 $$(VIEWS_$(1)) FORCE
	@scripts/stamp $$@ $$< $(BUILD)/$(1)/$(HANDOFF).spef $(BUILD)/$(1)/$(HANDOFF).gds $$(call common,$(1)) \
	  flow/lib/views.tcl flow/lib/sdc_view.tcl $$(call sdc,$(1)) \
	  $(foreach mode,$(MODES),$(call constraint,$(1),$(mode))) $(GRADE_SDCS) $$(VIEWS_$(1)) \
	  $(if $(call renamed,$(1)),$(HANDOFF_SCRIPTS)) -- $$(PNR_VERSION) $$(THREADS) $(HANDOFF) $(GRADE)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views.hash
	for view in slow fast typical abstract; do \
	  $$(call flow_env,$(1)) FLOW_VIEW=$$$$view \
	    scripts/run_stage $(BUILD)/$(1)/logs/views_$$$$view.log $$(PNR_RUN) flow/lib/views.tcl; \
	done
	mkdir -p $(BUILD)/$(1)/views
	rm -f $(BUILD)/$(1)/views/$(1)_*.sdc $(call layout_views,$(1))/$(call module_of,$(1))_*.sdc
	for view in $(SDC_VIEWS); do \
	  IFS=: read -r mode grade corner <<< "$$$$view"; \
	  name=$$$$mode$$$${grade:+_$$$$grade}_$$$$corner; \
	  if [ $$$$mode = flow ]; then \
	    sdc=$$(call sdc,$(1)); out=$(BUILD)/$(1)/$(HANDOFF)_$$$$name.sdc; \
	  else \
	    sdc=$(patsubst %_func.sdc,%,$(call constraint,$(1),func))_$$$$mode.sdc; \
	    out=$(call layout_views,$(1))/$(call module_of,$(1))_$$$$name.sdc; \
	  fi; \
	  $$(call flow_env,$(1),$$$${grade:-$(GRADE)}) FLOW_VIEW=sdc FLOW_MODE=$$$$mode FLOW_GRADE=$$$$grade FLOW_CORNER=$$$$corner \
	    FLOW_MODE_SDC=$$$$sdc FLOW_SDC_OUT=$$$$out \
	    scripts/run_stage $(BUILD)/$(1)/logs/views_$$$$name.log $$(PNR_RUN) flow/lib/views.tcl; \
	done
	cp $(BUILD)/$(1)/$(HANDOFF).gds $(call layout_views,$(1))/$(call module_of,$(1)).gds
	$(if $(call renamed,$(1)),$$(call handoff_rename,$(1)))

$(addprefix $(BUILD)/$(1)/views/$(1),_slow.lib _fast.lib _typical.lib .gds) \
$(if $(call renamed,$(1)),$(addprefix $(call layout_views,$(1))/$(call module_of,$(1)),.lef _slow.lib _fast.lib _typical.lib .gds \
  $(addprefix _,$(addsuffix .sdc,$(SDC_VIEW_NAMES))))) \
$(foreach name,$(SDC_VIEW_NAMES),$(BUILD)/$(1)/views/$(1)_$(name).sdc): \
  $(BUILD)/$(1)/views/$(1).lef ;
endef

$(eval $(call views,$(LANE)))
$(eval $(call views,$(TOP)))

# Pictures of the routed levels
pictures: doc/pictures/$(LANE).png doc/pictures/$(TOP).png

doc/pictures/%.png: $(BUILD)/%/$(HANDOFF).def scripts/picture.tcl
	$(call flow_env,$*) PICTURE=$@ PICTURE_DEF=$< \
	  scripts/run_stage $(BUILD)/$*/logs/picture.log $(PICTURE_RUN) scripts/picture.tcl

# Floorplan and scan targets, held against the placed levels
check-floorplan: $(BUILD)/$(LANE)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	$(MAKE) --no-print-directory check-$(LANE) check-$(TOP)

check-%: $(BUILD)/%/3_place.odb
	$(call flow_env,$*) $(PNR_RUN) scripts/check_floorplan.tcl

# Detailed route of a level again from its saved global routes, REPEATS
# times alone and REPEATS times beside LOAD loaded jobs, each DEF compared.
# ROUTE_ALONE=1 routes with nothing of the flow around the router, and
# REPEAT_SOURCE may name another build's folder of the level.
REPEAT_LEVEL  ?= $(TOP)
REPEAT_SOURCE ?= $(BUILD)/$(REPEAT_LEVEL)
ROUTE_ALONE   ?=

.PHONY: route-repeats
route-repeats: $(REPEAT_SOURCE)/5_1_grt.odb
	$(call flow_env,$(REPEAT_LEVEL)) ROUTE_ALONE=$(ROUTE_ALONE) \
	  scripts/route_repeats $(REPEAT_SOURCE) $(BUILD)/repeats/$(REPEAT_LEVEL)$(if $(ROUTE_ALONE),_alone) $(PNR_RUN)

clean:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP)

FORCE:

include tools/ci.mk
include scripts/checks.mk
include scripts/signoff.mk
include scripts/eco.mk
include scripts/handoff.mk
