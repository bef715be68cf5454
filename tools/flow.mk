# Tools of the flow: synthesis by gatesyn, placement and routing by laypnr

GATESYN      ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr

# synthesis: script, netlist, report folder, constraints, sources
SYNTHESIS = $(GATESYN) tools/synth.tcl

# the router, for the flow's stages and for one-off scripts
ROUTER = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit
