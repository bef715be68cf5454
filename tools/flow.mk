# Tools of the flow: synthesis by gatesyn, placement and routing by laypnr

GATESYN      ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr

# synthesis: script, netlist, report folder, constraints, sources
SYNTHESIS = $(GATESYN) tools/synth.tcl

# the router, for the flow's stages and for one-off scripts
ROUTER = $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit

# Clock tree options of the router: LVT buffers only, and a bound on the
# skew that the tree may spend on timing, so that crossings keep the
# specification's 60 ps.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
                BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# The tree aims at 40 ps at the register pins, two thirds of the SDC's
# clock-path limit of 60 ps, which it would otherwise take as its aim.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 35 -max_slew 40 \
                  -buf_list {$(CLOCK_BUFFERS)}

# equivalence check: netlist, synthesis stages, sources
EQUIVALENCE      = tools/equivalence.sh
EQUIVALENCE_CASE = tools/equivalence_case.sh

# Hold repair of the router repairs only ends that miss the margin, without
# padding those that meet it; the flow's hooks pass this to every repair.
export HOLD_REPAIR_OPTIONS = -hold_missed_only
