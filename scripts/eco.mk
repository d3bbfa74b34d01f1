# Release 1.1 ECO: FEC detect-only mode on the routed release 1.0 top

ECO_NAME    := fec_detect
ECO_BUILD   ?= $(BUILD)/eco
ECO_RELEASE ?= $(BUILD)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_FROZEN  := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_RTL      = $(patsubst %,$(ECO_SOURCES)/%,$(RTL))

.PHONY: eco-sources

eco-sources: $(ECO_SOURCES)/applied.txt

# Patch a copy of the frozen sources. The copy is made again whenever a
# frozen file or a patch changes, and a patch that does not apply fails.
$(ECO_BUILD)/stamps/sources.hash: FORCE
	@scripts/stamp $@ $(ECO_FROZEN) $(ECO_PATCHES)

$(ECO_SOURCES)/applied.txt: $(ECO_BUILD)/stamps/sources.hash
	@rm -rf $(ECO_SOURCES); mkdir -p $(ECO_SOURCES)
	@cp -r rtl model tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# Synthesize the patched copy as the top is synthesized, into the ECO's
# own build folder, with the partition as a black box
.PHONY: eco-synth eco-layout eco-views

# The ECO's own stages run in a make of their own, whose build folder is
# the ECO's. There the partition's folder is a link to the released one.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) \
  ECO_RELEASE=$(ECO_RELEASE) HANDOFF=7_eco

eco-synth: $(ECO_SOURCES)/applied.txt
	$(ECO_MAKE) RTL="$(ECO_RTL)" $(ECO_BUILD)/$(TOP)/1_synth.v

# Edit the routed release 1.0 top, then stream its GDS
eco-layout: eco-synth $(ECO_RELEASE)/$(TOP)/6_final.odb $(LANE_VIEWS) $(ECO_RELEASE)/$(LANE)/views/$(LANE).gds
	@mkdir -p $(ECO_BUILD); ln -sfn $$(realpath -ms --relative-to=$(ECO_BUILD) $(ECO_RELEASE)/$(LANE)) $(ECO_BUILD)/$(LANE)
	$(ECO_MAKE) $(ECO_BUILD)/$(TOP)/7_eco.gds

eco-views: eco-layout
	$(ECO_MAKE) $(ECO_BUILD)/$(TOP)/views/$(TOP).lef

$(ECO_BUILD)/stamps/eco.hash: FORCE
	@scripts/stamp $@ $(ECO_RELEASE)/$(TOP)/6_final.odb $(ECO_RELEASE)/$(TOP)/6_final.spef eco/$(ECO_NAME).tcl \
	  $(call common,$(TOP)) $(reports) $(call sdc,$(TOP)) $(VIEWS_$(TOP)) -- $(PNR_VERSION) $(THREADS)

$(ECO_BUILD)/$(TOP)/7_eco.odb: $(ECO_BUILD)/stamps/eco.hash
	$(call flow_env,$(TOP)) FLOW_BUILD=$(ECO_BUILD)/$(TOP) ECO_START=$(ECO_RELEASE)/$(TOP)/6_final.odb \
	  scripts/run_stage $(ECO_BUILD)/$(TOP)/logs/7_eco.log $(PNR_RUN) eco/$(ECO_NAME).tcl

# Own checks and views-check on the ECO top, as on the released one. The
# partition is release 1.0's, so only the top is judged again where a check
# takes one level at a time. The starting utilization and aspect are those
# of release 1.0's floorplan, which the ECO keeps.
ECO_CHECKS := $(addprefix eco-,$(CHECK_OWN) views-check)

ECO_CHECK_SETTINGS = CHECK_LEVELS=$(TOP) CHECK_RTL="$(ECO_RTL)" CHECK_TB=$(ECO_SOURCES)/tb \
  CHECK_DB_$(TOP)=$(ECO_BUILD)/$(TOP)/7_eco.odb CHECK_SYNTH_$(TOP)=$(ECO_BUILD)/$(TOP)/7_eco.v \
  CHECK_RECORD_$(TOP)=$(ECO_RELEASE)/$(TOP)/reports/2_floorplan.txt

.PHONY: $(ECO_CHECKS) eco-check-own

$(foreach check,$(CHECK_OWN) views-check,$(eval eco-$(check): ; $$(ECO_MAKE) $$(ECO_CHECK_SETTINGS) $(check)))

eco-check-own:
	@passed=0; failed=0; \
	for target in $(ECO_CHECKS); do \
	  echo "eco-check-own: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "eco-check-own: $$target FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Picture of the ECO top
.PHONY: eco-picture

eco-picture: doc/pictures/$(TOP)_eco.png

doc/pictures/$(TOP)_eco.png: $(ECO_BUILD)/$(TOP)/7_eco.def scripts/picture.tcl
	$(call flow_env,$(TOP)) PICTURE=$@ PICTURE_DEF=$< \
	  scripts/run_stage $(ECO_BUILD)/$(TOP)/logs/picture.log $(PICTURE_RUN) scripts/picture.tcl
