# Full sign-off of both levels of every variant at both speed grades

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  ?= $(BUILD)/signoff/full

# Layouts that the sign-off configurations read (6_final of each level
# and the partition's views, which the top's configuration takes as its
# macro) and the top's hand-off views
SIGNOFF_BUILD  := lane-gds lane-views top-gds top-views

# Configurations of each variant, each partition's before its top. Both
# grades judge the same layout. Each top is given its own grade's partition
# run, because the levels check otherwise takes whichever run of the
# partition it finds.
SIGNOFF_VARIANTS ?= $(VARIANTS)
signoff_lane = $(call lane_level,$(1))
signoff_top  = $(call top_level,$(1))
SIGNOFF_LEVELS := $(foreach variant,$(SIGNOFF_VARIANTS),\
  $(call signoff_lane,$(variant)) $(call signoff_lane,$(variant))_fast \
  $(call signoff_top,$(variant)) $(call signoff_top,$(variant))_fast)
$(foreach variant,$(SIGNOFF_VARIANTS),\
  $(eval SIGNOFF_DEFINES_$(call signoff_top,$(variant)) := -D lane_run=$(SIGNOFF_OUT)/$(call signoff_lane,$(variant)))\
  $(eval SIGNOFF_DEFINES_$(call signoff_top,$(variant))_fast := \
    -D lane_run=$(SIGNOFF_OUT)/$(call signoff_lane,$(variant))_fast))

# Own checks of each variant, each a make target, run after the sign-off
# runs. A step of a variant other than the base is named with its variant
# first, such as west-check-scan.
variant_step  = $(if $(filter-out base,$(1)),$(1)-)$(2)
step_variant  = $(or $(filter $(firstword $(subst -, ,$(1))),$(filter-out base,$(VARIANTS))),base)
step_target   = $(patsubst $(call step_variant,$(1))-%,%,$(1))
SIGNOFF_CHECKS := $(foreach variant,$(SIGNOFF_VARIANTS),\
  $(foreach check,$(CHECK_OWN) check-floorplan views-check,$(call variant_step,$(variant),$(check))))

# Groups for a trial run, such as SIGNOFF_ONLY=lock,design. Any value
# makes the verdict PARTIAL, which fails.
SIGNOFF_ONLY ?=

# Release bars on every run: SIGNOFF_RELEASE=1 adds --release, so that
# nothing may be open and every figure must match runs/signoff.csv
SIGNOFF_RELEASE ?=

# Time limits in seconds. A step that runs out fails.
SIGNOFF_BUILD_LIMIT ?= 3600
SIGNOFF_LEVEL_LIMIT ?= 7200
SIGNOFF_CHECK_LIMIT ?= 1800

# Routed DEF of each level against the sum of its signed-off layout
LAYOUT_SUMS        ?= runs/layouts.sha256
LAYOUT_SUMS_BUILD  ?= $(BUILD)
LAYOUT_SUMS_LEVELS ?= $(foreach variant,$(SIGNOFF_VARIANTS),$(call signoff_lane,$(variant)) $(call signoff_top,$(variant)))

.PHONY: layout-sums
layout-sums:
	@$(PYTHON) scripts/check_layouts.py --record $(LAYOUT_SUMS) --build $(LAYOUT_SUMS_BUILD) --levels $(LAYOUT_SUMS_LEVELS)

.PHONY: signoff signoff-summary

# Run one step into its log and keep its exit status for the summary
signoff_step = \
  echo "signoff: $(1) started"; start=$$(date +%s); \
  timeout -k 60 $(2) $(3) > $(SIGNOFF_OUT)/steps/$(1).log 2>&1 && status=0 || status=$$?; \
  echo $$status > $(SIGNOFF_OUT)/steps/$(1).exit; \
  echo $$(( $$(date +%s) - start )) > $(SIGNOFF_OUT)/steps/$(1).seconds; \
  echo "signoff: $(1) ended with exit $$status after $$(cat $(SIGNOFF_OUT)/steps/$(1).seconds) s";

signoff_run = $(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_JOBS) \
  $(SIGNOFF_DEFINES_$(1)) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_RELEASE),--release)

# Every step runs even after a failure. Only the build stops the rest,
# because a sign-off run or check on an older layout would judge the wrong
# design.
signoff:
	$(if $(filter 6_final,$(HANDOFF)),,$(error the sign-off configurations read 6_final, not HANDOFF=$(HANDOFF)))
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)/steps; started=$$(date +%s); \
	$(call signoff_step,build,$(SIGNOFF_BUILD_LIMIT),sh -c '$(foreach variant,$(SIGNOFF_VARIANTS),\
	  $(MAKE) --no-print-directory VARIANT=$(variant) $(SIGNOFF_BUILD) &&) true') \
	if [ $$status -eq 0 ]; then \
	  $(call signoff_step,layout-sums,$(SIGNOFF_CHECK_LIMIT),$(MAKE) --no-print-directory layout-sums) \
	  grep -h "^layouts: " $(SIGNOFF_OUT)/steps/layout-sums.log | sed 's/^/signoff:   /' || true; \
	  $(foreach level,$(SIGNOFF_LEVELS),\
	    $(call signoff_step,$(level),$(SIGNOFF_LEVEL_LIMIT),$(call signoff_run,$(level))) \
	    grep -h "^SIGNOFF " $(SIGNOFF_OUT)/steps/$(level).log | sed 's/^/signoff:   /' || true;) \
	  $(foreach check,$(SIGNOFF_CHECKS),\
	    $(call signoff_step,$(check),$(SIGNOFF_CHECK_LIMIT),\
	      $(MAKE) --no-print-directory VARIANT=$(call step_variant,$(check)) $(call step_target,$(check)))) \
	  true; \
	fi; \
	$(PYTHON) scripts/signoff_summary.py --folder $(SIGNOFF_OUT) --seconds $$(( $$(date +%s) - started )) \
	  --layouts layout-sums --levels $(SIGNOFF_LEVELS) --checks $(SIGNOFF_CHECKS)

# Summary of the last run again, without running anything
signoff-summary:
	@$(PYTHON) scripts/signoff_summary.py --folder $(SIGNOFF_OUT) \
	  --layouts layout-sums --levels $(SIGNOFF_LEVELS) --checks $(SIGNOFF_CHECKS)

# Power of both levels by unit at each grade, from the instance power of
# the last sign-off runs in SIGNOFF_OUT, with each SRAM at the power that
# the top's limits assume for it
SRAM_MW_fakeregfile_64x64  := 2.0
SRAM_MW_fakeregfile_128x64 := 2.4

.PHONY: power-units
power-units:
	@echo "power-units: base grade"
	$(PYTHON) scripts/power_units.py --level $(LANE_MODULE) --out $(SIGNOFF_OUT)/$(LANE)
	$(PYTHON) scripts/power_units.py --level $(TOP_MODULE) --out $(SIGNOFF_OUT)/$(TOP) --lane-out $(SIGNOFF_OUT)/$(LANE) \
	  --sram-mw $(SRAM_MW_$(SRAM))
	@echo "power-units: fast grade"
	$(PYTHON) scripts/power_units.py --level $(LANE_MODULE) --out $(SIGNOFF_OUT)/$(LANE)_fast
	$(PYTHON) scripts/power_units.py --level $(TOP_MODULE) --out $(SIGNOFF_OUT)/$(TOP)_fast --lane-out $(SIGNOFF_OUT)/$(LANE)_fast \
	  --sram-mw $(SRAM_MW_$(SRAM))
