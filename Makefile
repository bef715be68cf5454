# Bauchite-BPP build

include tools/flow.mk

# Fail a step when any command of its pipe fails.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS   ?= 8
WORK      ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD_PYTHON ?= openroad

RTL     = rtl/bpp_pkg.sv $(filter-out rtl/bpp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC     = constraints/bpp_flow.sdc
RESULTS = $(WORK)/results/asap7/bpp/base
NETLIST = $(WORK)/synth/bpp.v

# Keep flops and clock gates on LVT, and bar DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
           DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
           ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) \
       FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
       DONT_USE_CELLS='$(DONT_USE)'

# write a DEF beside a stage's database
define write_def
	ODB_FILE=$(CURDIR)/$(RESULTS)/$(1).odb DEF_FILE=$(CURDIR)/$(RESULTS)/$(1).def \
	  $(ROUTER) $(FLOW_HOME)/scripts/write_def.tcl > $(WORK)/logs/$(1)_def.log
endef

.PHONY: all synth floorplan pdn scan place cts grt route final layout-checks scan-flush check-floorplan check-final check-cases clock-report clock-slew gating units-picture worst-paths reset-random idle-gates idle-power unit xcheck equivalence equivalence-final equivalence-case early clean-flow function model-test picture ci signoff-release-1.0
all: place

# synthesis
synth: $(NETLIST)
SDC_SOURCED = constraints/bpp_clocks_ports.sdc constraints/bpp_margins.sdc
$(NETLIST): $(RTL) $(SDC) $(SDC_SOURCED) tools/synth.tcl
	mkdir -p $(WORK)/synth
	$(SYNTHESIS) $(NETLIST) $(WORK)/synth/reports $(SDC) $(RTL) 2>&1 | tee $(WORK)/synth/synth.log
	@test -s $(NETLIST)

# run-time copy of the register file's view, its pin edge obstructed on M4
$(WORK)/views/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed 's/^\( *\)RECT 0.1 0 8.260 33.600 ;/\1RECT 0 0 8.360 33.600 ;/' $< > $@
	test $$(grep -c "RECT 0 0 8.360 33.600" $@) -eq 4

# floorplan: macro rows, channels and pins, then taps
floorplan: $(RESULTS)/2_3_floorplan_tapcell.def
$(RESULTS)/1_synth.odb: $(NETLIST) $(SDC) $(SDC_SOURCED) flow/config.mk $(WORK)/views/fakeregfile_128x64.lef
	mkdir -p $(RESULTS) $(WORK)/logs
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(SDC_SOURCED) $(RESULTS)/
	$(ORFS) do-1_synth

$(WORK)/floorplan/bpp_floorplan.def: $(NETLIST) flow/floorplan.py
	mkdir -p $(WORK)/floorplan $(WORK)/logs
	$(OPENROAD_PYTHON) -exit -python flow/floorplan.py --platform $(PLATFORM_DIR) --netlist $(NETLIST) \
	  --def-out $@ --report $(WORK)/floorplan/floorplan.rpt 2>&1 | tee $(WORK)/floorplan/floorplan.log
	@test -s $@

$(RESULTS)/2_3_floorplan_tapcell.def: $(RESULTS)/1_synth.odb $(WORK)/floorplan/bpp_floorplan.def flow/dont_use.tcl
	$(ORFS) do-2_1_floorplan do-2_floorplan.sdc do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	$(call write_def,2_3_floorplan_tapcell)

# power grid
pdn: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.def: $(RESULTS)/2_3_floorplan_tapcell.def flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan
	$(call write_def,2_floorplan)

# scan: swap the flops, place once, stitch the chains by location
scan: $(RESULTS)/3_1_place_gp_skip_io.def
$(RESULTS)/3_1_place_gp_skip_io.def: $(RESULTS)/2_floorplan.def flow/scan_replace.tcl flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io
	$(call write_def,3_1_place_gp_skip_io)

# placement
place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(RESULTS)/3_1_place_gp_skip_io.def flow/route_check.tcl flow/report_timing.tcl
	$(ORFS) do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)
	ODB_FILE=$(CURDIR)/$(RESULTS)/3_place.odb REPORT_FILE=$(CURDIR)/$(WORK)/reports/asap7/bpp/base/3_congestion.rpt \
	  $(ROUTER) flow/route_check.tcl > $(WORK)/logs/3_route_check.log
	grep -A3 "Final congestion" $(WORK)/logs/3_route_check.log
	ODB_FILE=$(CURDIR)/$(RESULTS)/3_place.odb SDC_FILE=$(CURDIR)/$(RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/report_timing.tcl > $(WORK)/reports/asap7/bpp/base/3_timing_slow.rpt
	grep "slack" $(WORK)/reports/asap7/bpp/base/3_timing_slow.rpt | head -8

# clock tree
cts: $(RESULTS)/4_cts.def
$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def flow/clock_plan.tcl flow/clock_leaves.tcl
	$(ORFS) do-4_1_cts do-4_cts
	$(call write_def,4_cts)
	CLOCK_TREE=1 ODB_FILE=$(CURDIR)/$(RESULTS)/4_cts.odb SDC_FILE=$(CURDIR)/$(RESULTS)/4_cts.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/report_timing.tcl > $(WORK)/reports/asap7/bpp/base/4_timing_slow.rpt
	grep "slack" $(WORK)/reports/asap7/bpp/base/4_timing_slow.rpt | head -8

# global route, with repair on the routed estimates
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.def
	$(ORFS) do-5_1_grt
	grep -i "overflow" $(WORK)/logs/asap7/bpp/base/5_1_grt.log | tail -3

# detailed route and filler cells, then hold repair on the routed wires
ECO_HOLD_MARGIN ?= 8
# data slew at FF that keeps a delay cell within 320 ps at SS (320 / 2.4)
ECO_MAX_TRANSITION ?= 130
ECO_SLEW_BUFFER ?= BUFx2_ASAP7_75t_R
# extraction of the routed repair, as sign-off extracts
EXTRACTOR ?= openroad -no_init -threads 1 -exit
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/eco_hold.tcl flow/hold_cells.tcl flow/handoff_extract.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell
	ODB_FILE=$(CURDIR)/$(RESULTS)/5_3_fillcell.odb ECO_ODB_FILE=$(CURDIR)/$(RESULTS)/5_4_eco.odb \
	  REPORTS_DIR=$(CURDIR)/$(WORK)/reports/asap7/bpp/base PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SDC_FILE=$(CURDIR)/$(SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) DONT_USE_CELLS='$(DONT_USE)' \
	  EXTRACTOR='$(EXTRACTOR)' $(ROUTER) flow/eco_hold.tcl > $(WORK)/logs/5_4_eco.log
	grep -E "^eco:|worst slack|Number of violations" $(WORK)/logs/5_4_eco.log | tail -8
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc

# metal fill, final report, DEF and the merged GDS
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# routed layout checks: each mode at each corner in a session of its own
LAYOUT_LOGS = $(foreach mode,func shift,$(foreach corner,slow fast,$(WORK)/checks/layout_$(mode)_$(corner).log))
layout-checks: $(RESULTS)/6_final.gds
	mkdir -p $(WORK)/checks
	for mode in func shift; do for corner in slow fast; do \
	  echo "layout checks: $$mode mode at the $$corner corner"; \
	  CORNER=$$corner ODB_FILE=$(CURDIR)/$(RESULTS)/6_final.odb SPEF_FILE=$(CURDIR)/$(RESULTS)/6_final.spef \
	    SDC_FILE=$(CURDIR)/constraints/bpp_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER) flow/layout_checks.tcl > $(WORK)/checks/layout_$${mode}_$${corner}.log || exit 1; \
	done; done
	python3 scripts/check_layout.py --drc $(WORK)/reports/asap7/bpp/base/5_4_eco_drc.rpt $(LAYOUT_LOGS)

# scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS  ?= $(RESULTS)/scan_chains.txt
scan-flush: $(RESULTS)/6_final.gds
	tools/scan_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(WORK)/scansim

# floorplan and scan targets of the placed design
check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	  --platform $(PLATFORM_DIR)

# the same targets on the routed design
check-final: $(RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(RESULTS)/6_final.def --config flow/config.mk \
	  --platform $(PLATFORM_DIR)

# clock tree limits and the crossing report of the final layout
clock-report: $(RESULTS)/6_final.gds
	python3 scripts/check_clocks.py --def $(RESULTS)/6_final.def --out $(WORK)/clockrep/report \
	  --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 2 -exit"

# clock network slew of the final layout at every corner and mode
clock-slew: $(RESULTS)/6_final.gds
	python3 scripts/check_clock_slew.py --layout $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --out $(WORK)/clockslew --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 1 -exit"

# share of registers behind a functional clock gate, with its cases
GATING_MIN ?= 90
gating: $(RESULTS)/6_final.gds
	sh tests/cases/gating/run_cases.sh $(WORK)/cases/gating
	python3 scripts/check_gating.py --netlist $(RESULTS)/6_final.v --min-share $(GATING_MIN) \
	  --list $(WORK)/gating_ungated.txt

# placement picture coloured by unit, with the macros and pin edges
units-picture: $(RESULTS)/6_final.gds
	python3 scripts/unit_picture.py --def $(RESULTS)/6_final.def --platform $(PLATFORM_DIR) \
	  --out $(WORK)/units_full.png
	convert $(WORK)/units_full.png -colors 16 PNG8:$(WORK)/units.png

# worst setup and hold paths of a sign-off run, as a table for its run record
SIGNOFF_OUT ?= build/signoff/bpp
worst-paths:
	python3 scripts/worst_paths.py --timing $(SIGNOFF_OUT)/timing --out $(WORK)/worst_paths.rst
	sh tests/cases/worst_paths/run_cases.sh $(SIGNOFF_OUT)/timing $(WORK)/cases/worst_paths

# the project's own checks seen failing on bad inputs
check-cases: clock-report
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/layout/run_cases.sh $(WORK)/cases/layout $(RESULTS)/6_final.odb \
	  $(RESULTS)/6_final.spef "$(OPENROAD_EXE) -no_init -threads 1 -exit"
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/floorplan/run_cases.sh $(RESULTS)/3_place.def $(WORK)/cases/floorplan
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/cases/clock_slew/run_cases.py --layout $(RESULTS)/6_final.odb \
	  --spef $(RESULTS)/6_final.spef --router "$(OPENROAD_EXE) -no_init -threads 1 -exit" --work $(WORK)/cases/clock_slew
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/cases/clock_report/run_cases.py --good $(WORK)/clockrep/report --layout $(RESULTS)/4_cts.def \
	  --placed $(RESULTS)/3_place.def --router "$(OPENROAD_EXE) -no_init -threads 2 -exit" --work $(WORK)/cases/clock

# constraints and taps of the placed design
early: $(RESULTS)/3_place.def
	signoff run signoff/bpp.toml --early $(RESULTS)/3_place.def

# sign-off checks of release 2.1's RTL and testbench, the patched copy of
# ECO 2, with mutants and coverage
FUNCTION_JOBS ?= $(THREADS)
function: eco2-src
	signoff run signoff/bpp_eco2.toml --only lock,design,bench,mutants,coverage -j $(FUNCTION_JOBS) \
	  --out build/signoff/function

# equivalence of a netlist with the RTL, the synthesized one unless NETLIST
# is given; no prerequisite, since NETLIST names synthesis's own output
EQUIVALENCE_THREADS ?= 4
equivalence:
	THREADS=$(EQUIVALENCE_THREADS) $(EQUIVALENCE) $(NETLIST) $(WORK)/synth/stages $(RTL)

# equivalence of the routed netlist
equivalence-final: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence NETLIST=$(RESULTS)/6_final.v

# the equivalence check seen failing on a netlist with one gate changed
# (about 21 minutes, so it stays out of CI)
equivalence-case: $(RESULTS)/6_final.gds
	THREADS=$(EQUIVALENCE_THREADS) $(EQUIVALENCE_CASE) $(RESULTS)/6_final.v $(WORK)/synth/stages $(RTL)

# four-state run: no control output unknown after reset
xcheck:
	tools/xcheck.sh $(WORK)/xcheck

# resets at their minimum length from a random start state, and the run seen
# failing on a bridge that takes half a transfer
reset-random:
	tools/reset_random.sh $(WORK)/reset_random
	tools/reset_random.sh --broken tests/cases/reset_random/break_bridge.py $(WORK)/reset_random_case

# unit gates closed in the idle intervals around a burst, and the check seen
# failing on a gate held open
idle-gates:
	tools/idle_gates.sh $(WORK)/idle_gates
	tools/idle_gates.sh --broken tests/cases/idle_gates/open_gate.py $(WORK)/idle_gates_case

# unit benches, and the gated units seen failing on broken enables
unit:
	$(MAKE) -C tests/unit BUILD=$(CURDIR)/$(WORK)/unit
	for bench in tests/unit/*/run.sh; do sh $$bench || exit 1; done
	BUILD_DIR=$(CURDIR)/$(WORK)/unit_gates bash tests/cases/unit_gates/run_cases.sh

# the reference model's own test
model-test:
	python3 tests/model/test_model.py

# small picture of the routed design for the README
picture: $(RESULTS)/6_final.gds
	DEF_FILE=$(RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(WORK)/final.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(WORK)/logs/picture.log
	convert $(WORK)/final.png -resize 720x -colors 32 runs/final.png

# power of the idle intervals before and after the idle run's one burst, by
# sign-off's power check on a scratch configuration of each window (figures
# in runs/closure.rst); IDLE_POWER_RESULTS and IDLE_POWER_SYNTH name another
# layout
IDLE_POWER_RESULTS ?= $(RESULTS)
IDLE_POWER_SYNTH   ?= $(WORK)/synth/bpp.v
IDLE_POWER_OUT     ?= $(WORK)/idle_power/layout
# $(call idle_power_runs,OUT,OPTIONS): both windows, OPTIONS for the script
define idle_power_runs
for window in before after; do \
	  python3 scripts/idle_power.py --window $$window --out $(1)/$$window $(2) && \
	  signoff run $(1)/$$window/bpp_idle.toml --only power -j 2 \
	    --out $(1)/$$window/signoff > $(1)/$$window.log 2>&1; \
	  tail -1 $(1)/$$window.log; \
	  grep -q "SIGNOFF PARTIAL" $(1)/$$window.log || exit 1; \
	  python3 -c "import json,sys; f=json.load(open(sys.argv[1]))['figures']; print('idle-power: $$window', ', '.join('%s %.2f' % (k, f[k]) for k in ('power_mw','clock_power_mw','macro_power_mw','leakage_power_mw','workload_ns')))" \
	    $(1)/$$window/signoff/report.json || exit 1; \
	done
endef
idle-power:
	$(call idle_power_runs,$(IDLE_POWER_OUT),--results $(IDLE_POWER_RESULTS) --synth $(IDLE_POWER_SYNTH))

# continuous integration, the README's test command: the stages of
# scripts/ci_stages.sh side by side on CI_CORES cores, the compact flow on
# THREADS of them, after the stage runner's own cases
CI_CORES ?= 15
ci:
	sh tests/cases/ci_stages/run_cases.sh $(WORK)/cases/ci_stages
	CI_CORES=$(CI_CORES) THREADS=$(THREADS) scripts/ci_stages.sh

# sign-off of release 1.0 from a clean build: the project's own checks, then
# the whole sign-off run (make signoff signs off the compact layout, in
# flow/compact.mk, and make signoff-release-1.1 the ECO, in flow/eco1.mk)
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
signoff-release-1.0: final check-final layout-checks clock-report clock-slew gating xcheck reset-random idle-gates \
    scan-flush equivalence-final
	signoff run signoff/bpp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bpp

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/floorplan

# hand-off views of the routed block and their checks
include flow/handoff.mk
include flow/eco1.mk
include flow/compact.mk
include flow/eco2.mk
