# Synthesis and layout commands

THREADS ?= 4
SYNTH ?= gatesyn
PNR ?= laypnr

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version
