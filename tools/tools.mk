# Tools of the d2dcap flow and their options

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout: OpenROAD Tcl stages run by laypnr
LAYOUT := laypnr
LAYOUT_RUN = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS)

# GDS merge and pictures
STREAM := klayout
STREAM_RUN = $(STREAM) -zz -r

# Simulator of the unit benches
SIMULATOR := poppy
