# Release 1.1 ECO: FEC detect-only mode on the routed release 1.0 top

ECO_NAME    := fec_detect
ECO_BUILD   := $(BUILD)/eco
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
