# Equivalence check of the placed lane partition

EQCHECK   := eqcheck
EQ_REF    := gatesyn ref
EQ_FOLDER := $(BUILD)/eqcheck/$(LANE)
EQ_SYNTH  := $(BUILD)/eqcheck/synth
EQ_STAGES := $(EQ_SYNTH)/$(LANE)/stages

eq_comma := ,
eq_space := $(subst ,, )
EQ_LIBERTY = $(subst $(eq_space),$(eq_comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

.PHONY: eqcheck-lane

# The checker refuses paths through links and inputs beside its job, so it
# runs in the real folder with every input one folder below.
eqcheck-lane: $(BUILD)/$(LANE)/3_place.def
	@mkdir -p $(EQ_FOLDER)/in
	@echo "eqcheck: writing the placed netlist of $(LANE)"
	@EQ_PLATFORM=$(PLATFORM) EQ_SRAM=$(SRAM) EQ_DEF=$< EQ_NETLIST=$(EQ_FOLDER)/placed.v \
	  $(PNR_RUN) tools/eqcheck_netlist.tcl > $(EQ_FOLDER)/netlist.log 2>&1
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	  $(EQ_FOLDER)/placed.v > $(EQ_FOLDER)/in/net.v
	@echo "eqcheck: writing the reference of $(LANE) from its RTL"
	@$(EQ_REF) --top $(LANE_MODULE) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_FOLDER)/in/findings.txt -o $(EQ_FOLDER)/in/ref.v $(RTL) > $(EQ_FOLDER)/ref.log 2>&1
	@echo "eqcheck: synthesizing $(LANE) again for its inner stages"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(EQ_SYNTH) \
	  SYNTH_STAGES=$(abspath $(EQ_STAGES)) $(EQ_SYNTH)/$(LANE)/1_synth.v > $(EQ_FOLDER)/synth.log 2>&1
	@rm -rf $(EQ_FOLDER)/in/stages
	@if cmp -s $(EQ_SYNTH)/$(LANE)/1_synth.v $(BUILD)/$(LANE)/1_synth.v; then \
	  cp -r $(EQ_STAGES) $(EQ_FOLDER)/in/stages; \
	  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@TOP@|$(LANE_MODULE)|" tools/eqcheck_lane.yaml > $(EQ_FOLDER)/job.yaml; \
	else \
	  echo "eqcheck: the placed netlist comes from another synthesis, so the search goes without hints"; \
	  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@TOP@|$(LANE_MODULE)|" -e "/^hints:/d" tools/eqcheck_lane.yaml \
	    > $(EQ_FOLDER)/job.yaml; \
	fi
	@echo "eqcheck: proving $(LANE)"
	@cd "$$(realpath $(EQ_FOLDER))" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" "$$(realpath $(EQ_FOLDER))/run.log" | sed 's/^.*Verdict/eqcheck: verdict/'
