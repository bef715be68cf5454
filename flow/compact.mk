# Compact outline of release 1.1

COMPACT           ?= build/compact
COMPACT_NETLIST    = $(COMPACT)/synth/bpp.v
COMPACT_FLOORPLAN  = $(COMPACT)/floorplan/bpp_floorplan.def
COMPACT_RESULTS    = $(COMPACT)/results/asap7/bpp/base

# The flow's own stages, run again in the variant's folder on the patched
# RTL. Its unit gates take scan_en as their test enable, as in the ECO, so
# the gates that synthesis infers take scan_en too.
COMPACT_MAKE = $(MAKE) --no-print-directory WORK=$(COMPACT) RTL='$(ECO1_RTL)' SCAN_GATE_ENABLE=scan_en

# The stage rules below stand in the calling make only. In the stages' own
# make, WORK is the variant's folder, and the floorplan that they read is
# already made with the compact die.
ifneq ($(WORK),$(COMPACT))

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact \
        compact-options compact-check compact-bumps compact-picture compact-checks compact-equivalence \
        compact-units-picture compact-check-final compact-layout-checks compact-clock-report compact-clock-slew \
        compact-gating compact-xcheck compact-reset-random compact-idle-gates compact-scan-flush compact-check-cases \
        compact-early compact-drc-windows compact-idle-power compact-congestion signoff-release-2.0

# synthesis of the patched copy
compact-synth: $(COMPACT_NETLIST)
$(COMPACT_NETLIST): $(ECO1_SRC)/.patched $(SDC) $(SDC_SOURCED) tools/synth.tcl
	$(COMPACT_MAKE) synth

# Die area in um2 (3:2), and the share of channel tracks for macro pins. At
# the flow's share of 0.5 the rows left gaps under 14 um, which went to the
# channels, and the placeable density reached 86.8% (run compact-1).
COMPACT_DIE_AREA    ?= 43455
COMPACT_CHANNEL_USE ?= 0.6
COMPACT_FLOORPLAN_OPTIONS = --die-area $(COMPACT_DIE_AREA) --channel-use $(COMPACT_CHANNEL_USE)

# Keep the options in a file, so that new ones make the floorplan again.
COMPACT_OPTIONS_FILE = $(COMPACT)/floorplan/options.txt
$(COMPACT_OPTIONS_FILE): compact-options
	@mkdir -p $(@D)
	@echo "$(COMPACT_FLOORPLAN_OPTIONS)" | cmp -s - $@ || echo "$(COMPACT_FLOORPLAN_OPTIONS)" > $@
compact-options:

# macro rows, channels and pins on the compact die, then taps and the grid
compact-floorplan: $(COMPACT_FLOORPLAN)
	$(COMPACT_MAKE) pdn
$(COMPACT_FLOORPLAN): $(COMPACT_NETLIST) flow/floorplan.py $(COMPACT_OPTIONS_FILE)
	mkdir -p $(@D)
	$(OPENROAD_PYTHON) -exit -python flow/floorplan.py --platform $(PLATFORM_DIR) --netlist $(COMPACT_NETLIST) \
	  $(COMPACT_FLOORPLAN_OPTIONS) --def-out $@ --report $(@D)/floorplan.rpt 2>&1 | tee $(@D)/floorplan.log
	@test -s $@

# placement, clock tree and routing, as in release 1.0's flow, with a DEF of
# the global route for the checks and the picture
compact-place: compact-floorplan
	$(COMPACT_MAKE) place
compact-cts: compact-place
	$(COMPACT_MAKE) cts
compact-grt: compact-cts
	$(COMPACT_MAKE) grt
	test $(COMPACT_RESULTS)/5_1_grt.def -nt $(COMPACT_RESULTS)/5_1_grt.odb || \
	  ODB_FILE=$(CURDIR)/$(COMPACT_RESULTS)/5_1_grt.odb DEF_FILE=$(CURDIR)/$(COMPACT_RESULTS)/5_1_grt.def \
	  $(ROUTER) $(FLOW_HOME)/scripts/write_def.tcl > $(COMPACT)/logs/5_1_grt_def.log
compact-route: compact-grt
	$(COMPACT_MAKE) route
compact: compact-route
	$(COMPACT_MAKE) final

# floorplan and scan check of the placed design
compact-check: compact-place
	python3 scripts/check_floorplan.py --def $(COMPACT_RESULTS)/3_place.def --config flow/config.mk \
	  --platform $(PLATFORM_DIR)

# supply feed points of the compact grid, into its sign-off configuration
compact-bumps: compact-floorplan
	python3 scripts/bump_sources.py --def $(COMPACT_RESULTS)/2_floorplan.def --toml signoff/bpp_compact.toml

# picture of a stage's DEF, the global route's by default
COMPACT_PICTURE_DEF ?= $(COMPACT_RESULTS)/5_1_grt.def
compact-picture:
	mkdir -p $(COMPACT)/logs
	DEF_FILE=$(COMPACT_PICTURE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(COMPACT)/compact_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(COMPACT)/logs/picture.log
	convert $(COMPACT)/compact_full.png -resize 720x -colors 32 $(COMPACT)/compact.png

# floorplan and scan check of the routed design
compact-check-final: compact
	python3 scripts/check_floorplan.py --def $(COMPACT_RESULTS)/6_final.def --config flow/config.mk \
	  --platform $(PLATFORM_DIR)

# routed layout checks: each mode at each corner in a session of its own
COMPACT_LAYOUT_LOGS = $(foreach mode,func shift,$(foreach corner,slow fast,$(COMPACT)/checks/layout_$(mode)_$(corner).log))
compact-layout-checks: compact
	mkdir -p $(COMPACT)/checks
	for mode in func shift; do for corner in slow fast; do \
	  echo "layout checks: $$mode mode at the $$corner corner"; \
	  CORNER=$$corner ODB_FILE=$(CURDIR)/$(COMPACT_RESULTS)/6_final.odb SPEF_FILE=$(CURDIR)/$(COMPACT_RESULTS)/6_final.spef \
	    SDC_FILE=$(CURDIR)/constraints/bpp_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER) flow/layout_checks.tcl > $(COMPACT)/checks/layout_$${mode}_$${corner}.log || exit 1; \
	done; done
	python3 scripts/check_layout.py --drc $(COMPACT)/reports/asap7/bpp/base/5_4_eco_drc.rpt $(COMPACT_LAYOUT_LOGS)

# clock tree limits and the crossing report
compact-clock-report: compact
	python3 scripts/check_clocks.py --def $(COMPACT_RESULTS)/6_final.def --out $(COMPACT)/clockrep/report \
	  --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 2 -exit"

# clock network slew at every corner and mode
compact-clock-slew: compact
	python3 scripts/check_clock_slew.py --layout $(COMPACT_RESULTS)/6_final.odb --spef $(COMPACT_RESULTS)/6_final.spef \
	  --out $(COMPACT)/clockslew --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 1 -exit"

# share of registers behind a functional clock gate, with its cases
compact-gating: compact
	sh tests/cases/gating/run_cases.sh $(COMPACT)/cases/gating
	python3 scripts/check_gating.py --netlist $(COMPACT_RESULTS)/6_final.v --min-share $(GATING_MIN) \
	  --list $(COMPACT)/gating_ungated.txt

# simulation checks of the patched copy, each seen failing on its broken case
compact-xcheck: eco1-src
	$(ECO1_SOURCES) tools/xcheck.sh $(COMPACT)/xcheck
compact-reset-random: eco1-src
	$(ECO1_SOURCES) tools/reset_random.sh $(COMPACT)/reset_random
	$(ECO1_SOURCES) tools/reset_random.sh --broken tests/cases/reset_random/break_bridge.py $(COMPACT)/reset_random_case
compact-idle-gates: eco1-src
	$(ECO1_SOURCES) tools/idle_gates.sh $(COMPACT)/idle_gates
	$(ECO1_SOURCES) tools/idle_gates.sh --broken tests/cases/idle_gates/open_gate.py $(COMPACT)/idle_gates_case

# scan shift through every chain of the routed netlist
compact-scan-flush: compact
	tools/scan_flush.sh $(COMPACT_RESULTS)/6_final.v $(COMPACT_RESULTS)/scan_chains.txt $(COMPACT)/scansim

# the checks above seen failing on bad copies of the compact layout
compact-check-cases: compact-clock-report
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/layout/run_cases.sh $(COMPACT)/cases/layout $(COMPACT_RESULTS)/6_final.odb \
	  $(COMPACT_RESULTS)/6_final.spef "$(OPENROAD_EXE) -no_init -threads 1 -exit"
	PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/floorplan/run_cases.sh $(COMPACT_RESULTS)/3_place.def $(COMPACT)/cases/floorplan
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/cases/clock_slew/run_cases.py --layout $(COMPACT_RESULTS)/6_final.odb \
	  --spef $(COMPACT_RESULTS)/6_final.spef --router "$(OPENROAD_EXE) -no_init -threads 1 -exit" --work $(COMPACT)/cases/clock_slew
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/cases/clock_report/run_cases.py --good $(COMPACT)/clockrep/report \
	  --layout $(COMPACT_RESULTS)/4_cts.def --placed $(COMPACT_RESULTS)/3_place.def \
	  --router "$(OPENROAD_EXE) -no_init -threads 2 -exit" --work $(COMPACT)/cases/clock

# DRC windows that sign-off's draws reached on the compact GDS, counted from
# the folders of the finished draws after the script's own cases (a Python
# with the klayout module); the list goes to runs/drc_windows_compact.txt
PYTHON_EXE ?= python3
COMPACT_DRC_RUNS ?= $(patsubst %/report.json,%,$(wildcard build/signoff/bpp_compact/report.json \
                      build/signoff/drc_compact_s*/report.json))
compact-drc-windows:
	PYTHON_EXE=$(PYTHON_EXE) sh tests/cases/drc_windows/run_cases.sh $(COMPACT)/cases/drc_windows
	$(PYTHON_EXE) scripts/drc_windows.py --def $(COMPACT_RESULTS)/6_final.def --list runs/drc_windows_compact.txt \
	  $(COMPACT_DRC_RUNS)

# power of the idle intervals around a burst on the compact layout
COMPACT_IDLE_OUT ?= $(COMPACT)/idle_power
compact-idle-power:
	$(call idle_power_runs,$(COMPACT_IDLE_OUT),--config signoff/bpp_compact.toml --design $(ECO1)/design.json --results $(COMPACT_RESULTS) --synth $(COMPACT_NETLIST))

# routing demand by region and channel of the compact global route; the
# script stops on a database that holds detailed routes
compact-congestion:
	mkdir -p $(COMPACT)/logs
	ODB_FILE=$(CURDIR)/$(COMPACT_RESULTS)/5_1_grt.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_EXE) -no_init -threads 2 -exit scripts/congestion_regions.tcl > $(COMPACT)/logs/congestion_regions.log
	sed -n '/^congestion regions: middle band/,$$p' $(COMPACT)/logs/congestion_regions.log

# constraints and taps of the placed design
compact-early: compact-place
	signoff run signoff/bpp_compact.toml --early $(COMPACT_RESULTS)/3_place.def --out build/signoff/compact_early

# the project's own checks on the compact layout, as on release 1.1's
compact-checks: compact eco1-unit tap-reset compact-equivalence compact-check-final compact-layout-checks \
    compact-clock-report compact-clock-slew compact-gating compact-xcheck compact-reset-random compact-idle-gates \
    compact-scan-flush
	python3 scripts/check_gate_enables.py --netlist $(COMPACT_RESULTS)/6_final.v
	tools/scan_capture.sh $(COMPACT_RESULTS)/6_final.v $(COMPACT_RESULTS)/scan_chains.txt $(COMPACT)/capture
	tools/scan_capture.sh $(COMPACT_RESULTS)/6_final.v $(COMPACT_RESULTS)/scan_chains.txt $(COMPACT)/capture_fault \
	  --fault $(ECO1_FAULT)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/area_classes.py --def $(COMPACT_RESULTS)/6_final.def \
	  > $(COMPACT)/area_classes.txt
	tail -n 3 $(COMPACT)/area_classes.txt

# equivalence of the compact layout's routed netlist with the patched RTL
compact-equivalence: compact
	THREADS=$(EQUIVALENCE_THREADS) $(EQUIVALENCE) $(COMPACT_RESULTS)/6_final.v $(COMPACT)/synth/stages $(ECO1_RTL)

# placement picture of the compact layout coloured by unit
compact-units-picture: compact
	python3 scripts/unit_picture.py --def $(COMPACT_RESULTS)/6_final.def --platform $(PLATFORM_DIR) \
	  --out $(COMPACT)/units_full.png
	convert $(COMPACT)/units_full.png -colors 16 PNG8:$(COMPACT)/units.png

# sign-off of a clean build: the compact layout, the project's checks on it,
# then the whole sign-off run, whose figures go to runs/signoff.csv
signoff-release-2.0: compact-checks
	signoff run signoff/bpp_compact.toml -j $(SIGNOFF_JOBS) --record $(SIGNOFF_ARGS) --out build/signoff/bpp_compact

endif
