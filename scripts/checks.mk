# Own checks of both levels

PYTHON        ?= python3 -B
CHECK_LEVELS  := $(LANE) $(TOP)
CHECK_CORNERS := slow fast
CHECK_MODES   := func shift
CHECK_GRADES  ?= $(GRADES)
CHECK_BUILD   ?= $(BUILD)
CHECK_FAULTS  ?= $(BUILD)/faults
CELL_MODELS   ?= $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODEL    ?= model/$(SRAM).sv

# Design description and RTL of the variant. The deep variant's RTL list is
# taken from its description, because rtl/ also holds release 1.4's modules,
# whose names its levels take in the locked testbenches.
CHECK_DESIGN_deep := designs/$(TOP_MODULE_deep).json
CHECK_DESIGN      ?= $(or $(CHECK_DESIGN_$(VARIANT)),design.json)
design_files       = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ifndef CHECK_RTL
CHECK_RTL := $(if $(CHECK_DESIGN_$(VARIANT)),$(call design_files,$(CHECK_DESIGN)),$(RTL))
endif

# The scan and reset testbenches instantiate release 1.4's modules. A level
# whose module has another name is simulated under that of release 1.4's
# module of the same role, renamed in the copy of its netlist or RTL.
bench_module = $(call shared_of,$(1))
bench_rename = $(if $(filter-out $(call bench_module,$(1)),$(call module_of,$(1))),\
                 --rename $(call module_of,$(1))=$(call bench_module,$(1)))

# Inputs. A level is checked on its routed hand-off once 6_final.odb
# exists, else on its placed database. A database other than a routed one
# (6_final, or 7_eco after an ECO) has no netlist file or SPEF beside it, so
# its netlist and parasitics estimated from the placement are written to
# build/LEVEL/checks first.
ROUTED_STAGES := 6_final 7_eco 7_metal
CHECK_TB      ?= tb
check_routed   = $(wildcard $(BUILD)/$(1)/6_final.odb)
check_stage    = $(basename $(notdir $(CHECK_DB_$(1))))
check_exported = $(filter-out $(ROUTED_STAGES),$(call check_stage,$(1)))
check_export   = $(BUILD)/$(1)/checks/$(call check_stage,$(1))
check_spef     = $(if $(call check_exported,$(1)),$(call check_export,$(1)).spef,\
                   $(firstword $(wildcard $(dir $(CHECK_DB_$(1)))$(call check_stage,$(1))_$(2).spef) \
                   $(dir $(CHECK_DB_$(1)))$(call check_stage,$(1)).spef))

$(foreach level,$(LANE) $(TOP),\
  $(eval CHECK_DB_$(level) ?= $(BUILD)/$(level)/$(if $(call check_routed,$(level)),6_final,3_place).odb)\
  $(eval CHECK_NETLIST_$(level) ?= $(if $(call check_exported,$(level)),$(call check_export,$(level)).v,\
    $(dir $(CHECK_DB_$(level)))$(call check_stage,$(level)).v))\
  $(eval CHECK_SYNTH_$(level) ?= $(BUILD)/$(level)/1_synth.v)\
  $(eval CHECK_RECORD_$(level) ?= $(BUILD)/$(level)/reports/2_floorplan.txt)\
  $(foreach corner,slow fast typical,\
    $(eval CHECK_SPEF_$(level)_$(corner) ?= $(call check_spef,$(level),$(corner)))))
$(foreach mode,func shift,$(eval CHECK_SDC_$(mode) ?= $(call constraint,$(TOP),$(mode))))

check_source     = $(if $(call check_exported,$(1)),estimated from the placement of $(call check_stage,$(1)).odb\
                     since there is no SPEF before routing,extracted after routing)
check_parasitics = $(strip $(if $(filter $(LANE),$(1)),$(call check_source,$(LANE)),\
                     top $(call check_source,$(TOP)); partition $(call check_source,$(LANE))))

# Settings of a level, corner and speed grade for the timing checks. A run
# given no grade reads constraints that do not depend on it.
check_env = $(call flow_env,$(1),$(3)) CHECK_GRADE=$(3) FLOW_BUILD=$(CHECK_BUILD)/$(1) CHECK_CORNER=$(2) \
  CHECK_LANE_NETLIST=$(CHECK_NETLIST_$(LANE)) CHECK_LANE_SPEF=$(CHECK_SPEF_$(LANE)_$(2)) \
  CHECK_TOP_NETLIST=$(CHECK_NETLIST_$(TOP)) CHECK_TOP_SPEF=$(CHECK_SPEF_$(TOP)_$(2)) \
  CHECK_PARASITICS="$(call check_parasitics,$(1))"

# Lines of check-own and of the sign-off summary. A check whose figures
# depend on the clock period has a line for each grade, and flat timing a
# line for scan shift, whose constraints hold at every grade.
graded    = $(addprefix $(1)-,$(CHECK_GRADES))
CHECK_OWN := $(call graded,check-capture) $(call graded,check-clocks) check-utilization check-slvt \
             $(call graded,check-flat-timing) check-flat-timing-shift check-scan check-reset-states \
             check-spares check-gates

.PHONY: check-own check-own-faults check-inputs check-capture check-clocks check-utilization check-slvt \
        check-flat-timing check-scan check-reset-states check-spares check-gates check-flat-timing-shift \
        check-floorplan-db

# One grade of a check that depends on the clock period
define graded_check
.PHONY: $(1)-$(2)
$(1)-$(2):
	@$$(MAKE) --no-print-directory $(1) CHECK_GRADES=$(2) $(3)
endef

$(foreach grade,$(GRADES),\
  $(eval $(call graded_check,check-capture,$(grade)))\
  $(eval $(call graded_check,check-clocks,$(grade)))\
  $(eval $(call graded_check,check-flat-timing,$(grade),CHECK_MODES=func))\
  $(eval $(call graded_check,reset-report,$(grade))))

check-flat-timing-shift:
	@$(MAKE) --no-print-directory check-flat-timing CHECK_MODES=shift

# Run every check, so that one failure still shows the others
check-own:
	@passed=0; failed=0; \
	for target in $(CHECK_OWN); do \
	  echo "check-own: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "check-own: $$target FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Netlist and estimated parasitics of each level that is not routed yet,
# written again whenever its database is newer. Both levels are written,
# since the top's checks read the partition's too.
check-inputs:
	@$(foreach level,$(LANE) $(TOP),$(if $(call check_exported,$(level)),\
	  if [ ! -s $(call check_export,$(level)).spef ] || [ ! -s $(call check_export,$(level)).v ] \
	     || [ $(CHECK_DB_$(level)) -nt $(call check_export,$(level)).spef ]; then \
	    $(call flow_env,$(level)) CHECK_DB=$(CHECK_DB_$(level)) CHECK_SDC=$(call constraint,$(level),func) \
	      CHECK_NETLIST_OUT=$(call check_export,$(level)).v CHECK_SPEF_OUT=$(call check_export,$(level)).spef \
	      scripts/run_check export $(BUILD)/$(level)/logs/check_export.log $(PNR_RUN) scripts/export_level.tcl; \
	  fi;))

# Capture budget of every lane data bit
check-capture: check-inputs
	@status=0; \
	$(foreach grade,$(CHECK_GRADES),$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_env,$(level),$(corner),$(grade)) CHECK_SDC=$(call constraint,$(level),func) \
	    scripts/run_check capture $(CHECK_BUILD)/$(level)/logs/check_capture_$(grade)_$(corner).log \
	    $(PNR_RUN) scripts/check_capture.tcl || status=1;))) \
	exit $$status

# Skew and insertion of every clock
check-clocks: check-inputs
	@status=0; \
	$(foreach grade,$(CHECK_GRADES),$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_env,$(level),$(corner),$(grade)) CHECK_SDC=$(call constraint,$(level),func) \
	    scripts/run_check clocks $(CHECK_BUILD)/$(level)/logs/check_clocks_$(grade)_$(corner).log \
	    $(PNR_RUN) scripts/check_clocks.tcl || status=1;))) \
	exit $$status

# Utilization and channels. The floorplan check reads 3_place.odb of its
# build folder, so it is given a folder whose 3_place.odb is the database
# to judge.
check-utilization:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  view=$(CHECK_BUILD)/$(level)/checks/floorplan; \
	  rm -rf $$view; mkdir -p $$view/reports $(CHECK_BUILD)/$(level)/logs; \
	  ln -s $(abspath $(CHECK_DB_$(level))) $$view/3_place.odb; \
	  ln -s $(abspath $(CHECK_RECORD_$(level))) $$view/reports/2_floorplan.txt; \
	  echo "utilization: floorplan check of $(level) on $(CHECK_DB_$(level))"; \
	  $(call flow_env,$(level)) FLOW_BUILD=$$view $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(CHECK_BUILD)/$(level)/logs/check_utilization_floorplan.log 2>&1 || true; \
	  $(call flow_env,$(level)) FLOW_BUILD=$(CHECK_BUILD)/$(level) CHECK_DB=$(CHECK_DB_$(level)) \
	    CHECK_FLOORPLAN_LOG=$(CHECK_BUILD)/$(level)/logs/check_utilization_floorplan.log \
	    CHECK_FLOORPLAN_RECORD=$(CHECK_RECORD_$(level)) \
	    scripts/run_check utilization $(CHECK_BUILD)/$(level)/logs/check_utilization.log \
	    $(PNR_RUN) scripts/check_utilization.tcl || status=1;) \
	exit $$status

# Floorplan check of each level on the database that the checks read,
# judged alone. The routed top misses the port buffer and chain checks,
# which follow placed nets, so check-own leaves this out.
check-floorplan-db:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  view=$(CHECK_BUILD)/$(level)/checks/floorplan_db; \
	  rm -rf $$view; mkdir -p $$view/reports; \
	  ln -s $(abspath $(CHECK_DB_$(level))) $$view/3_place.odb; \
	  ln -s $(abspath $(CHECK_RECORD_$(level))) $$view/reports/2_floorplan.txt; \
	  echo "check: floorplan check of $(level) on $(CHECK_DB_$(level))"; \
	  $(call flow_env,$(level)) FLOW_BUILD=$$view \
	    scripts/run_check check $(CHECK_BUILD)/$(level)/logs/check_floorplan_db.log \
	    $(PNR_RUN) scripts/check_floorplan.tcl || status=1;) \
	exit $$status

# SLVT share of each level
check-slvt: check-inputs
	@scripts/run_check slvt $(CHECK_BUILD)/$(TOP)/logs/check_slvt.log \
	  $(PYTHON) scripts/check_slvt.py --lane-netlist $(CHECK_NETLIST_$(LANE)) \
	  --top-netlist $(CHECK_NETLIST_$(TOP)) --lane $(LANE_MODULE) --top $(TOP_MODULE) --build $(CHECK_BUILD)

# Flat timing of the top with its partitions, each mode and corner, the
# functional mode at each grade
flat_grades = $(if $(filter func,$(1)),$(CHECK_GRADES),none)
flat_grade  = $(filter-out none,$(1))

check-flat-timing: check-inputs
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach grade,$(call flat_grades,$(mode)),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_env,$(TOP),$(corner),$(call flat_grade,$(grade))) CHECK_MODE=$(mode) CHECK_SDC=$(CHECK_SDC_$(mode)) \
	    scripts/run_check flat_timing \
	    $(CHECK_BUILD)/$(TOP)/logs/check_flat_timing_$(mode)$(addprefix _,$(call flat_grade,$(grade)))_$(corner).log \
	    $(PNR_RUN) scripts/check_flat_timing.tcl || status=1;))) \
	exit $$status

# Scan chains: traced through the netlist, then shifted in simulation
check-scan: check-inputs
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  folder=$(CHECK_BUILD)/$(level)/checks; mkdir -p $$folder; \
	  scripts/run_check scan $(CHECK_BUILD)/$(level)/logs/check_scan_trace.log \
	    $(PYTHON) scripts/scan_chains.py --level $(call module_of,$(level)) --lane $(LANE_MODULE) --top $(TOP_MODULE) \
	    --lane-netlist $(CHECK_NETLIST_$(LANE)) \
	    $(if $(filter $(TOP),$(level)),--top-netlist $(CHECK_NETLIST_$(TOP))) \
	    --table $$folder/scan_chains.txt --report $(CHECK_BUILD)/$(level)/reports/scan_chains.rpt || status=1; \
	  $(PYTHON) scripts/sim_netlist.py $$folder/scan_netlist.v $(CHECK_NETLIST_$(LANE)) \
	    $(if $(filter $(TOP),$(level)),$(CHECK_NETLIST_$(TOP))) $(call bench_rename,$(level)) || status=1; \
	  echo "scan: shifting every chain of $(level) in simulation"; \
	  scripts/run_check scan $(CHECK_BUILD)/$(level)/logs/check_scan_shift.log \
	    $(call simulate,$(call bench_module,$(level))_scan_tb,$(CELL_MODELS) $(SRAM_MODEL) $$folder/scan_netlist.v \
	    $(CHECK_TB)/jrx_scan_shifter.sv $(CHECK_TB)/$(call bench_module,$(level))_scan_tb.sv \
	    +chains=$$folder/scan_chains.txt \
	    +report=$(CHECK_BUILD)/$(level)/reports/scan_shift.rpt) || status=1;) \
	exit $$status

# Output states after reset: the RTL, then the synthesized netlists. A top
# renamed for the testbench takes the place of release 1.4's top file.
CHECK_RESET_SOURCES ?= rtl synthesized
reset_top_rtl = $(filter %/$(TOP_MODULE).sv,$(CHECK_RTL))
reset_rtl     = $(if $(call bench_rename,$(TOP)),\
                  $(filter-out $(reset_top_rtl) %/$(call bench_module,$(TOP)).sv,$(CHECK_RTL)) $$folder/reset_top.sv,\
                  $(CHECK_RTL))

check-reset-states:
	@status=0; folder=$(CHECK_BUILD)/$(TOP)/checks; mkdir -p $$folder $(CHECK_BUILD)/$(TOP)/reports; \
	$(if $(filter rtl,$(CHECK_RESET_SOURCES)),\
	  $(if $(call bench_rename,$(TOP)),\
	    $(PYTHON) scripts/sim_netlist.py $$folder/reset_top.sv $(reset_top_rtl) $(call bench_rename,$(TOP)) \
	      || status=1;) \
	  scripts/run_check reset_states $(CHECK_BUILD)/$(TOP)/logs/check_reset_states_rtl.log \
	    $(call simulate,jrx_reset_states_tb,$(CELL_MODELS) $(SRAM_MODEL) $(reset_rtl) $(CHECK_TB)/jrx_reset_states_tb.sv \
	    +source=RTL +report=$(CHECK_BUILD)/$(TOP)/reports/reset_states_rtl.rpt) || status=1;) \
	$(if $(filter synthesized,$(CHECK_RESET_SOURCES)),\
	  $(PYTHON) scripts/sim_netlist.py $$folder/reset_netlist.v $(CHECK_SYNTH_$(LANE)) $(CHECK_SYNTH_$(TOP)) \
	    $(call bench_rename,$(TOP)) || status=1; \
	  scripts/run_check reset_states $(CHECK_BUILD)/$(TOP)/logs/check_reset_states_synthesized.log \
	    $(call simulate,jrx_reset_states_tb,$(CELL_MODELS) $(SRAM_MODEL) $$folder/reset_netlist.v \
	    $(CHECK_TB)/jrx_reset_states_tb.sv +source=synthesized \
	    +report=$(CHECK_BUILD)/$(TOP)/reports/reset_states_synthesized.rpt) || status=1;) \
	exit $$status

# Reset distribution of each level, grade and corner, reported and not judged
.PHONY: reset-report
reset-report: check-inputs
	@status=0; \
	$(foreach grade,$(CHECK_GRADES),$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	  $(call flow_env,$(level),$(grade)) CHECK_GRADE=$(grade) FLOW_BUILD=$(CHECK_BUILD)/$(level) CHECK_CORNER=$(corner) \
	    CHECK_DB=$(CHECK_DB_$(level)) CHECK_SPEF=$(CHECK_SPEF_$(level)_$(corner)) \
	    CHECK_SDC=$(call constraint,$(level),func) CHECK_PARASITICS="$(call check_source,$(level))" \
	    scripts/run_check reset $(CHECK_BUILD)/$(level)/logs/reset_report_$(grade)_$(corner).log \
	    $(PNR_RUN) scripts/reset_report.tcl || status=1;))) \
	exit $$status

# Spare cells of each level, measured on its routed DEF. D is the largest
# distance from a register to its nearest complete cluster.
SPARE_DISTANCE_$(LANE) ?= 15
SPARE_DISTANCE_$(TOP)  ?= 20
SPARE_BLOCKS_$(LANE)   :=
SPARE_BLOCKS_$(TOP)    := $(LANE_MODULE)

$(foreach level,$(LANE) $(TOP),$(eval CHECK_DEF_$(level) ?= $(BUILD)/$(level)/6_final.def))

spare_inputs = --level $(call module_of,$(1)) --def $(CHECK_DEF_$(1)) --distance $(SPARE_DISTANCE_$(1)) --lef $(KIT_LEFS) \
  $(if $(SPARE_BLOCKS_$(1)),--block $(SPARE_BLOCKS_$(1)))

check-spares:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),\
	  scripts/run_check spares $(CHECK_BUILD)/$(level)/logs/check_spares.log \
	    $(PYTHON) scripts/check_spares.py $(call spare_inputs,$(level)) \
	    --report $(CHECK_BUILD)/$(level)/reports/spares.rpt || status=1;) \
	exit $$status

# Clock gates against their functional enables, in every run of the
# testbench. The netlists are flat, so only the SRAM ports, whose check is
# bound to the SRAM model, are left to judge there.
GATE_SOURCES ?= rtl synthesized routed
GATE_BENCH_base               := jrx_tb
GATE_CHECK_base               := $(CHECK_TB)/jrx_gate_check.sv
GATE_COUNT_base_rtl           := 16
GATE_COUNT_base_synthesized   := 8
GATE_COUNT_base_routed        := 8

# The deep-buffer testbench has a top of its own, which the SRAM checks of
# its own file reach. The release 1.4 file still binds the skew reserves.
GATE_BENCH_deep               := jrx_deep_tb
GATE_CHECK_deep               := $(CHECK_TB)/jrx_gate_check.sv $(CHECK_TB)/jrx_deep_gate_check.sv
GATE_COUNT_deep_rtl           := 16
GATE_COUNT_deep_synthesized   := 8
GATE_COUNT_deep_routed        := 8

gate_variant = $(if $(GATE_BENCH_$(VARIANT)),$(VARIANT),base)
GATE_BENCH  ?= $(GATE_BENCH_$(gate_variant))
GATE_CHECK  ?= $(GATE_CHECK_$(gate_variant))
$(foreach source,rtl synthesized routed,$(eval GATE_COUNT_$(source) ?= $(GATE_COUNT_$(gate_variant)_$(source))))
gate_netlists_synthesized = $(CHECK_SYNTH_$(LANE)) $(CHECK_SYNTH_$(TOP))
gate_netlists_routed      = $(CHECK_NETLIST_$(LANE)) $(CHECK_NETLIST_$(TOP))

check-gates: $(if $(filter routed,$(GATE_SOURCES)),check-inputs)
	@status=0; folder=$(CHECK_BUILD)/$(TOP)/checks/gates; mkdir -p $$folder; \
	$(foreach source,$(GATE_SOURCES),\
	  $(if $(filter rtl,$(source)),files="$(CHECK_RTL)";,\
	    $(PYTHON) scripts/sim_netlist.py $$folder/$(source).v $(gate_netlists_$(source)) || status=1; \
	    files=$$folder/$(source).v;) \
	  scripts/run_check gates $(CHECK_BUILD)/$(TOP)/logs/check_gates_$(source).log \
	    $(PYTHON) scripts/check_gates.py --design $(CHECK_DESIGN) $(addprefix --check ,$(GATE_CHECK)) \
	    --source $(source) --gates $(GATE_COUNT_$(source)) \
	    --folder $$folder/$(source) -- $(call simulate,$(GATE_BENCH),$(CELL_MODELS) $(SRAM_MODEL) $$files) || status=1;) \
	exit $$status

# Hand-off views of each level, timed from their own files against the
# flow: the sign-off modes against the figures that the view writer took
# on the layout, and the flow's own constraints against the final report
VIEWS_CHECK_MODES   ?= $(addprefix func_,$(CHECK_GRADES)) shift flow
VIEWS_CHECK_CORNERS ?= slow fast

# A renamed level's views are timed under its module's name, as signed
# off, and views-names shows that the hand-off copies equal them.
view_file = $(call layout_views,$(1))/$(call module_of,$(1))$(2)

$(foreach level,$(LANE) $(TOP),\
  $(eval CHECK_VIEW_NETLIST_$(level) ?= $(call view_file,$(level),.v))\
  $(foreach corner,slow fast typical,\
    $(eval CHECK_VIEW_LIB_$(level)_$(corner) ?= $(call view_file,$(level),_$(corner).lib))\
    $(eval CHECK_VIEW_SPEF_$(level)_$(corner) ?= $(call view_file,$(level),_$(corner).spef))\
    $(eval CHECK_VIEW_SDC_$(level)_flow_$(corner) ?= $(BUILD)/$(level)/$(HANDOFF)_flow_$(corner).sdc)\
    $(eval CHECK_VIEW_REFERENCE_$(level)_flow_$(corner) ?= $(BUILD)/$(level)/reports/$(HANDOFF)_timing.rpt)\
    $(foreach mode,$(addprefix func_,$(GRADES)) shift,\
      $(eval CHECK_VIEW_SDC_$(level)_$(mode)_$(corner) ?= $(call view_file,$(level),_$(mode)_$(corner).sdc))\
      $(eval CHECK_VIEW_REFERENCE_$(level)_$(mode)_$(corner) ?= \
        $(BUILD)/$(level)/reports/$(HANDOFF)_timing_$(mode)_$(corner).tsv))))

.PHONY: views-check
views-check:
	@passed=0; failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(foreach mode,$(VIEWS_CHECK_MODES),\
	  if $(call flow_env,$(level)) FLOW_BUILD=$(CHECK_BUILD)/$(level) CHECK_CORNER=$(corner) CHECK_MODE=$(mode) \
	    CHECK_VIEW_NETLIST=$(CHECK_VIEW_NETLIST_$(level)) CHECK_VIEW_SPEF=$(CHECK_VIEW_SPEF_$(level)_$(corner)) \
	    CHECK_VIEW_SDC=$(CHECK_VIEW_SDC_$(level)_$(mode)_$(corner)) \
	    CHECK_VIEW_REFERENCE=$(CHECK_VIEW_REFERENCE_$(level)_$(mode)_$(corner)) \
	    CHECK_VIEW_LIB_SLOW=$(CHECK_VIEW_LIB_$(level)_slow) CHECK_VIEW_LIB_FAST=$(CHECK_VIEW_LIB_$(level)_fast) \
	    scripts/run_check views $(CHECK_BUILD)/$(level)/logs/check_views_$(mode)_$(corner).log \
	    $(PNR_RUN) scripts/check_views.tcl; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;))) \
	$(if $(NAMED_LEVELS),if $(MAKE) --no-print-directory views-names; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;) \
	echo "views: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs. Each check must fail on its own fault, and the target
# fails if one passes or fails for another reason.
expect_fault = \
  echo "faults: $(1)"; \
  if $(MAKE) --no-print-directory $(2) CHECK_BUILD=$(CHECK_FAULTS) $(3) > $(CHECK_FAULTS)/$(2).log 2>&1; then \
    echo "faults: $(2) passed on a bad input, see $(CHECK_FAULTS)/$(2).log"; status=1; \
  elif grep -q -- "$(strip $(4))" $(CHECK_FAULTS)/$(2).log; then \
    echo "faults: $(2) failed as it should:"; grep -m2 -- "$(strip $(4))" $(CHECK_FAULTS)/$(2).log | sed 's/^/faults:   /'; \
  else \
    echo "faults: $(2) failed, but not on the fault, see $(CHECK_FAULTS)/$(2).log"; status=1; \
  fi;

check-own-faults: check-inputs
	@status=0; rm -rf $(CHECK_FAULTS); mkdir -p $(CHECK_FAULTS); \
	spef=$(CHECK_SPEF_$(LANE)_slow); \
	head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(CHECK_FAULTS)/half.spef; \
	$(call expect_fault,the partition's parasitics cut off half-way,check-capture,\
	  CHECK_LEVELS=$(LANE) CHECK_GRADES=fast CHECK_CORNERS=slow CHECK_SPEF_$(LANE)_slow=$(CHECK_FAULTS)/half.spef,\
	  capture: cannot run\|capture: MISS .*parasitics) \
	$(call flow_env,$(LANE)) CHECK_DB=$(BUILD)/$(LANE)/3_place.odb CHECK_SDC=$(call constraint,$(LANE),func) \
	  CHECK_NETLIST_OUT=$(CHECK_FAULTS)/placed.v CHECK_SPEF_OUT=$(CHECK_FAULTS)/placed.spef \
	  scripts/run_check export $(CHECK_FAULTS)/export.log $(PNR_RUN) scripts/export_level.tcl; \
	$(call expect_fault,the partition before its clock tree,check-clocks,\
	  CHECK_LEVELS=$(LANE) CHECK_GRADES=base CHECK_CORNERS=fast CHECK_NETLIST_$(LANE)=$(CHECK_FAULTS)/placed.v \
	  CHECK_SPEF_$(LANE)_fast=$(CHECK_FAULTS)/placed.spef,clocks: MISS .*lane_clk FF: no clock tree) \
	$(call expect_fault,a database that does not exist,check-utilization,\
	  CHECK_LEVELS=$(LANE) CHECK_DB_$(LANE)=$(CHECK_FAULTS)/missing.odb,utilization: cannot run) \
	sed -e 's/^die .*/die {169.776 82.89}/' -e 's/^start_utilization .*/start_utilization {top 0.376}/' \
	  $(CHECK_RECORD_$(TOP)) > $(CHECK_FAULTS)/tall_floorplan.txt; \
	$(call expect_fault,the top's first outline of 169.8 x 82.9 um at 37.6%,check-utilization,\
	  CHECK_LEVELS=$(TOP) CHECK_RECORD_$(TOP)=$(CHECK_FAULTS)/tall_floorplan.txt,utilization: MISS .*top starts at) \
	sed -E 's/^(\s*\w+)_ASAP7_75t_(R|L)(\s)/\1_ASAP7_75t_SL\3/' $(CHECK_NETLIST_$(LANE)) > $(CHECK_FAULTS)/slvt.v; \
	$(call expect_fault,a partition built in SLVT alone,check-slvt,\
	  CHECK_NETLIST_$(LANE)=$(CHECK_FAULTS)/slvt.v,slvt: MISS .*partition) \
	mkdir -p $(CHECK_FAULTS)/constraints; cp $(CHECK_SDC_func) $(CHECK_FAULTS)/constraints/top_func.sdc; \
	sed 's/^set ::jrx_grade(cfg_period) .*/set ::jrx_grade(cfg_period) 300.000/' constraints/jrx_grade_base.sdc \
	  > $(CHECK_FAULTS)/constraints/jrx_grade_base.sdc; \
	cmp -s constraints/jrx_grade_base.sdc $(CHECK_FAULTS)/constraints/jrx_grade_base.sdc \
	  && { echo "faults: no cfg_clk period to change"; status=1; }; \
	$(call expect_fault,cfg_clk at 300 ps in a copy of the base grade,check-flat-timing,\
	  CHECK_MODES=func CHECK_GRADES=base CHECK_CORNERS=slow CHECK_SDC_func=$(CHECK_FAULTS)/constraints/top_func.sdc,\
	  flat_timing: MISS .*func SS cfg_clk setup) \
	perl -0pe "s/(SDFH\w+ [^;]*?\.SE\()[^)]*\)/\$${1}1'b0)/" $(CHECK_NETLIST_$(LANE)) > $(CHECK_FAULTS)/scan_enable.v; \
	cmp -s $(CHECK_NETLIST_$(LANE)) $(CHECK_FAULTS)/scan_enable.v && { echo "faults: no scan enable to tie"; status=1; }; \
	$(call expect_fault,one scan flop with its scan enable tied low,check-scan,\
	  CHECK_LEVELS=$(LANE) CHECK_NETLIST_$(LANE)=$(CHECK_FAULTS)/scan_enable.v,scan: MISS chain) \
	sed "0,/s_axi_bvalid <= 1'b0;/s//s_axi_bvalid <= s_axi_bvalid;/" rtl/jrx_axi_regs.sv > $(CHECK_FAULTS)/jrx_axi_regs.sv; \
	cmp -s rtl/jrx_axi_regs.sv $(CHECK_FAULTS)/jrx_axi_regs.sv && { echo "faults: no bvalid reset to remove"; status=1; }; \
	$(call expect_fault,the partition's SS constraints view read at FF,views-check,\
	  CHECK_LEVELS=$(LANE) VIEWS_CHECK_MODES=func_base VIEWS_CHECK_CORNERS=fast \
	  CHECK_VIEW_SDC_$(LANE)_func_base_fast=$(CHECK_VIEW_SDC_$(LANE)_func_base_slow),views: MISS .*func_base FF) \
	$(call expect_fault,the partition's base grade view read as the fast one,views-check,\
	  CHECK_LEVELS=$(LANE) VIEWS_CHECK_MODES=func_fast VIEWS_CHECK_CORNERS=slow \
	  CHECK_VIEW_SDC_$(LANE)_func_fast_slow=$(CHECK_VIEW_SDC_$(LANE)_func_base_slow),views: MISS .*func_fast SS) \
	$(call expect_fault,s_axi_bvalid without its reset,check-reset-states,\
	  CHECK_RESET_SOURCES=rtl "CHECK_RTL=$(filter-out rtl/jrx_axi_regs.sv,$(CHECK_RTL)) $(CHECK_FAULTS)/jrx_axi_regs.sv",\
	  reset_states: MISS s_axi_bvalid) \
	$(call expect_fault,the partition timed with the top's parasitics,reset-report,\
	  CHECK_LEVELS=$(LANE) CHECK_GRADES=fast CHECK_CORNERS=slow CHECK_SPEF_$(LANE)_slow=$(CHECK_SPEF_$(TOP)_slow),\
	  reset: cannot run: .*no parasitics) \
	if $(PYTHON) scripts/drop_spare_cluster.py $(call spare_inputs,$(LANE)) --out $(CHECK_FAULTS)/spare_cluster.def; then \
	  $(call expect_fault,the partition without the spare cluster nearest its farthest register,check-spares,\
	    CHECK_LEVELS=$(LANE) CHECK_DEF_$(LANE)=$(CHECK_FAULTS)/spare_cluster.def,\
	    spares: .*MISS .* registers beyond D) \
	else \
	  echo "faults: no spare cluster whose removal puts a register beyond D"; status=1; \
	fi; \
	mkdir -p $(CHECK_FAULTS)/layouts/$(TOP); \
	perl -pe 'if (!$$moved && s/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 1)/e) { $$moved = 1 }' \
	  $(CHECK_DEF_$(TOP)) > $(CHECK_FAULTS)/layouts/$(TOP)/6_final.def; \
	cmp -s $(CHECK_DEF_$(TOP)) $(CHECK_FAULTS)/layouts/$(TOP)/6_final.def && { echo "faults: no placed cell to move"; status=1; }; \
	echo "$$(sha256sum < $(CHECK_DEF_$(TOP)) | cut -c1-64)  build/$(TOP)/6_final.def" > $(CHECK_FAULTS)/layouts.sha256; \
	$(call expect_fault,the top's routed DEF with one cell moved by 1 nm,layout-sums,\
	  LAYOUT_SUMS=$(CHECK_FAULTS)/layouts.sha256 LAYOUT_SUMS_BUILD=$(CHECK_FAULTS)/layouts LAYOUT_SUMS_LEVELS=$(TOP),\
	  layouts: MISMATCH $(TOP) rebuilt) \
	$(call flow_env,$(TOP)) CHECK_DB=$(BUILD)/$(TOP)/3_place.odb FAULT_PORT='sample_data[5]' FAULT_DISTANCE=40 \
	  FAULT_DB_OUT=$(CHECK_FAULTS)/far_sample_flop.odb \
	  scripts/run_check fault $(CHECK_FAULTS)/far_sample_flop.log $(PNR_RUN) scripts/move_pin_flop.tcl || status=1; \
	$(call expect_fault,a sample output flop moved 40 um from its pin,check-floorplan-db,\
	  CHECK_LEVELS=$(TOP) CHECK_DB_$(TOP)=$(CHECK_FAULTS)/far_sample_flop.odb,\
	  check: sample output flops at their pins ... MISS .*sample_data.5.) \
	$(call flow_env,$(LANE)) CHECK_DB=$(BUILD)/$(LANE)/3_place.odb FAULT_PORT='lane_data[10]' FAULT_DISTANCE=40 \
	  FAULT_DB_OUT=$(CHECK_FAULTS)/far_capture_flop.odb \
	  scripts/run_check fault $(CHECK_FAULTS)/far_capture_flop.log $(PNR_RUN) scripts/move_pin_flop.tcl || status=1; \
	$(call expect_fault,a capture flop moved 40 um from its pin,check-floorplan-db,\
	  CHECK_LEVELS=$(LANE) CHECK_DB_$(LANE)=$(CHECK_FAULTS)/far_capture_flop.odb,\
	  check: capture flops at their pins ... MISS .*lane_data.10.) \
	$(call expect_fault,a sign-off run without its netlist,timing-classes,\
	  CLASSES_NETLIST=$(CHECK_FAULTS)/missing.v,timing_classes: cannot run: CLASSES_NETLIST names a missing) \
	$(if $(call renamed,$(TOP)),\
	  mkdir -p $(CHECK_FAULTS)/names_gds $(CHECK_FAULTS)/names_lef; \
	  ln -s $(abspath $(CHECK_RENAMED_VIEWS_$(TOP)))/* $(CHECK_FAULTS)/names_gds/; \
	  ln -s $(abspath $(CHECK_RENAMED_VIEWS_$(TOP)))/* $(CHECK_FAULTS)/names_lef/; \
	  rm $(CHECK_FAULTS)/names_gds/$(TOP).gds $(CHECK_FAULTS)/names_lef/$(TOP).lef; \
	  $(STREAM_RUN) scripts/rename_cell.py -rd gds=$(CHECK_RENAMED_VIEWS_$(TOP))/$(TOP).gds -rd old=$(LANE) \
	    -rd new=$(LANE_MODULE) -rd out=$(CHECK_FAULTS)/names_gds/$(TOP).gds > $(CHECK_FAULTS)/rename_cell.log 2>&1 \
	    || { echo "faults: no partition cell $(LANE) to rename"; status=1; }; \
	  $(call expect_fault,the top's renamed GDS with the partition left as $(LANE_MODULE),views-names,\
	    CHECK_LEVELS=$(TOP) CHECK_RENAMED_VIEWS_$(TOP)=$(CHECK_FAULTS)/names_gds,\
	    views: .*MISS .*structure $(LANE_MODULE) shares its name with the release) \
	  perl -pe 'if (!$$moved && s/^(\s+RECT\s+)(-?[0-9.]+)/$$1 . ($$2 + 0.004)/e) { $$moved = 1 }' \
	    $(CHECK_RENAMED_VIEWS_$(TOP))/$(TOP).lef > $(CHECK_FAULTS)/names_lef/$(TOP).lef; \
	  cmp -s $(CHECK_RENAMED_VIEWS_$(TOP))/$(TOP).lef $(CHECK_FAULTS)/names_lef/$(TOP).lef \
	    && { echo "faults: no pin rect to move"; status=1; }; \
	  $(call expect_fault,a pin rect of the top's renamed abstract moved by 4 nm,views-names,\
	    CHECK_LEVELS=$(TOP) CHECK_RENAMED_VIEWS_$(TOP)=$(CHECK_FAULTS)/names_lef,\
	    views: .*MISS .*$(TOP).lef line [0-9]* differs)) \
	$(if $(and $(filter-out base,$(VARIANT)),$(if $(call renamed,$(TOP)),,x)),\
	  mkdir -p $(CHECK_FAULTS)/names_gds; \
	  ln -s $(abspath $(CHECK_RENAMED_VIEWS_$(TOP)))/* $(CHECK_FAULTS)/names_gds/; \
	  rm $(CHECK_FAULTS)/names_gds/$(TOP).gds; \
	  $(STREAM_RUN) scripts/rename_cell.py -rd gds=$(CHECK_RENAMED_VIEWS_$(TOP))/$(TOP).gds -rd old=$(LANE) \
	    -rd new=$(call shared_of,$(LANE)) -rd out=$(CHECK_FAULTS)/names_gds/$(TOP).gds > $(CHECK_FAULTS)/rename_cell.log 2>&1 \
	    || { echo "faults: no partition cell $(LANE) to rename"; status=1; }; \
	  $(call expect_fault,the top's GDS with its partition named as release 1.4's,views-names,\
	    CHECK_LEVELS=$(TOP) CHECK_RENAMED_VIEWS_$(TOP)=$(CHECK_FAULTS)/names_gds,\
	    views: .*MISS .*structure $(call shared_of,$(LANE)) shares its name with the release)) \
	exit $$status

# Per-bit capture tables of the hand-off, committed under doc/capture. The
# budget does not depend on the clock period, so one grade's tables serve
# both.
CAPTURE_GRADE ?= $(GRADE)

.PHONY: capture-tables
capture-tables: check-capture-$(CAPTURE_GRADE)
	@mkdir -p doc/capture
	@for corner in slow:SS fast:FF; do \
	  file=$(CAPTURE_GRADE)_$${corner%%:*}; name=$${corner##*:}; \
	  { echo "# Capture budget of every lane data bit at $$name, written by scripts/check_capture.tcl (make check-capture) from the routed layouts"; \
	    cat $(CHECK_BUILD)/$(TOP)/reports/capture_$$file.csv; } > doc/capture/$(TOP)_$$name.csv; \
	  { echo "# Capture budget of the partition's data bits at $$name, written by scripts/check_capture.tcl (make check-capture) from the routed layout"; \
	    cat $(CHECK_BUILD)/$(LANE)/reports/capture_$$file.csv; } > doc/capture/$(LANE)_$$name.csv; \
	  echo "capture-tables: doc/capture/$(TOP)_$$name.csv and $(LANE)_$$name.csv"; \
	done

# Capture budget page from the committed tables. Give the run that made
# them and the commit of its layouts.
CAPTURE_DIR    ?= doc/capture
CAPTURE_PAGE   ?= doc/capture$(addprefix _,$(filter-out base,$(VARIANT))).rst
CAPTURE_TABLES  = $(foreach level,$(TOP) $(LANE),$(foreach code,SS FF,$(CAPTURE_DIR)/$(level)_$(code).csv))

.PHONY: capture-doc
capture-doc:
	$(if $(CAPTURE_RUN),,$(error give CAPTURE_RUN, the run that made the tables, such as CAPTURE_RUN=005))
	$(if $(CAPTURE_COMMIT),,$(error give CAPTURE_COMMIT, the commit of that run's layouts))
	@$(PYTHON) scripts/capture_doc.py --run $(CAPTURE_RUN) --commit $(CAPTURE_COMMIT) --out $(CAPTURE_PAGE) --variant $(VARIANT) \
	  $(CAPTURE_TABLES)

# Timing by class of one level's sign-off run at one grade: setup at SS and
# hold at FF, each in a session of its own, then the table. The level is
# the top when the run's folder is named after it. A report, not a check.
CLASSES_RUN     ?= $(BUILD)/signoff/full/$(LANE)$(filter-out _base,_$(GRADE))
CLASSES_LEVEL   ?= $(if $(findstring $(TOP),$(notdir $(CLASSES_RUN))),$(TOP),$(LANE))
CLASSES_GRADE   ?= $(GRADE)
CLASSES_VIEWS   ?= $(LANE_VIEW_DIR)
CLASSES_OUT     ?= $(CHECK_BUILD)/timing_classes/$(CLASSES_GRADE)/$(notdir $(CLASSES_RUN))
CLASSES_NETLIST ?= $(CLASSES_RUN)/layout/final.v
CLASSES_SPEF_slow ?= $(CLASSES_RUN)/parasitics/SS.spef
CLASSES_SPEF_fast ?= $(CLASSES_RUN)/parasitics/FF.spef

# OpenROAD times it, as sign-off does. The router's own timer took another
# reference pin for the port budgets and its early latency, which moved the
# partition's status outputs by 25 ps.
CLASSES_STA ?= openroad -no_splash -no_init -threads $(THREADS) -exit

classes_env = $(call flow_env,$(CLASSES_LEVEL)) JRX_GRADE=$(CLASSES_GRADE) FLOW_BUILD=$(CLASSES_OUT) \
  FLOW_VIEWS=$(CLASSES_VIEWS) CLASSES_RUN=$(CLASSES_RUN) CLASSES_NETLIST=$(CLASSES_NETLIST) \
  CHECK_SDC=$(call constraint,$(CLASSES_LEVEL),func)

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASSES_OUT)/logs
	@$(foreach corner,slow fast,\
	  $(classes_env) CLASSES_STEP=$(corner) CLASSES_SPEF=$(CLASSES_SPEF_$(corner)) \
	    scripts/run_check timing_classes $(CLASSES_OUT)/logs/timing_classes_$(corner).log \
	    $(CLASSES_STA) scripts/timing_classes.tcl &&) \
	$(classes_env) CLASSES_STEP=table \
	  scripts/run_check timing_classes $(CLASSES_OUT)/logs/timing_classes_table.log \
	  $(CLASSES_STA) scripts/timing_classes.tcl
