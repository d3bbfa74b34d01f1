# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl, which takes its settings
# from the SYNTH_* variables of the environment.
SYNTH         := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

# Floorplan, grid and placement: laypnr runs the OpenROAD scripts of
# flow/. The thread count is pinned so that runs repeat exactly.
PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
PNR_RUN        = $(PNR) -no_splash -no_init -threads $(THREADS) -exit

# Pictures: laypnr draws none, so OpenROAD draws them from the DEF
PICTURE_RUN    = env QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

# Simulation: Poppy compiles and runs a testbench in one step, in four
# states, and exits 1 on a failed check
SIM          := poppy
SIM_VERSION  := $(shell $(SIM) --version 2>/dev/null)
simulate      = $(SIM) sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2)

# GDS: KLayout merges the cells' layouts into the routed DEF
STREAM         := klayout
STREAM_VERSION := $(shell $(STREAM) -v 2>/dev/null)
STREAM_RUN      = $(STREAM) -zz -r
