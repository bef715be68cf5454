# Functional ECO 2 on the compact layout of release 2.0

ECO2          = build/eco2
ECO2_SRC      = $(ECO2)/src
ECO2_NETLIST  = $(ECO2)/synth/bpp.v
ECO2_RTL      = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_SOURCES  = DESIGN_JSON=$(ECO2)/design.json RTL_DIR=$(ECO2_SRC)/rtl

ECO2_START    = $(COMPACT_RESULTS)
ECO2_RESULTS  = $(COMPACT)/results/asap7/bpp/eco2
ECO2_REPORTS  = $(COMPACT)/reports/asap7/bpp/eco2
ECO2_LOGS     = $(COMPACT)/logs/asap7/bpp/eco2
ECO2_ORFS     = $(ORFS) WORK_HOME=$(CURDIR)/$(COMPACT) FLOW_VARIANT=eco2

# Seven core chains, one new register each; every core chain of release 2.0
# holds 1,766 flops.
ECO2_SCAN_CHAINS ?= 0 2 4 6 8 10 12 14 1 3 5 7 9 11 13 15

# The rules below stand in the calling make only, as compact.mk's do.
ifneq ($(WORK),$(COMPACT))

.PHONY: eco2-src eco2-synth eco2-unit

# patched copy of release 2.0's sources: release 1.0's with both ECOs' patches
eco2-src: $(ECO2_SRC)/.patched
$(ECO2_SRC)/.patched: $(ECO1_SRC)/.patched eco/eco2_rtl.patch eco/eco2_tests.patch
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests $(ECO2_SRC)/scripts
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/sim $(ECO1_SRC)/design.json $(ECO2_SRC)/
	cp -r $(ECO1_SRC)/tests/unit $(ECO2_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2_rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2_tests.patch
	ln -s $(CURDIR)/model $(ECO2_SRC)/model
	ln -s $(CURDIR)/scripts/gen_fft_twiddles.py $(ECO2_SRC)/scripts/
	ln -s $(CURDIR)/tests/cases $(ECO2_SRC)/tests/cases
	python3 scripts/eco_design.py --design design.json --copy $(ECO2_SRC) --out $(ECO2)/design.json
	touch $@

# unit benches of the patched copy
eco2-unit: $(ECO2_SRC)/.patched
	$(MAKE) -C $(ECO2_SRC)/tests/unit BUILD=$(CURDIR)/$(WORK)/eco2_unit
	for bench in $(ECO2_SRC)/tests/unit/*/run.sh; do sh $$bench || exit 1; done

.PHONY: eco2-force eco2 eco2-checks eco2-equivalence eco2-tap-reset signoff eco2-layout-checks eco2-clock-report eco2-clock-slew eco2-gating \
        eco2-xcheck eco2-reset-random eco2-idle-gates eco2-scan-flush eco2-check-final eco2-picture eco2-frozen eco2-idle-power \
        signoff-release-2.0

# release 2.0's layout, brought up to date by its own flow
$(COMPACT_RESULTS)/6_final.gds: eco2-force
	$(MAKE) --no-print-directory compact
eco2-force:

# synthesis of the patched RTL, with release 2.0's synthesis script
eco2-synth: $(ECO2_NETLIST)
$(ECO2_NETLIST): eco/eco2_rtl.patch $(ECO1_SRC)/.patched $(SDC) $(SDC_SOURCED) tools/synth.tcl | $(ECO2_SRC)/.patched
	mkdir -p $(ECO2)/synth
	$(SYNTHESIS) $(ECO2_NETLIST) $(ECO2)/synth/reports $(SDC) $(ECO2_RTL) 2>&1 | tee $(ECO2)/synth/synth.log
	@test -s $@

# cones whose function the patch changes, found by comparing both syntheses
$(ECO2)/edits.tcl: $(COMPACT_NETLIST) $(ECO2_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --base $(COMPACT_NETLIST) --patched $(ECO2_NETLIST) --lef $(ECO1_CELL_LEF) \
	  --liberty $(ECO1_LIBERTY) --prefix eco2 --edits $@ --report $(ECO2)/cones.txt

# edits on release 2.0's routed database: new cones and registers, the new
# registers in the scan chains, placement of the new cells alone, routing of
# the touched nets
$(ECO2_RESULTS)/6_0_eco.odb: $(COMPACT_RESULTS)/6_final.gds $(ECO2)/edits.tcl flow/eco_edits.tcl
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	START_ODB_FILE=$(CURDIR)/$(ECO2_START)/6_final.odb START_SCAN_CHAINS=$(CURDIR)/$(ECO2_START)/scan_chains.txt \
	  ECO_SCAN_CHAIN='$(ECO2_SCAN_CHAINS)' ECO_SCAN_CHAINS=$(CURDIR)/$(ECO2_RESULTS)/scan_chains.txt \
	  ECO_TEST_ENABLES=0 ECO_NET_PREFIX=eco2_ ECO_TREE_TAPS=1 \
	  EDITS_FILE=$(CURDIR)/$(ECO2)/edits.tcl ECO_CHANGES=$(CURDIR)/$(ECO2_RESULTS)/eco_changes.txt \
	  ECO_ODB_FILE=$(CURDIR)/$@ REPORTS_DIR=$(CURDIR)/$(ECO2_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SDC_FILE=$(CURDIR)/$(SDC) DONT_USE_CELLS='$(DONT_USE)' \
	  $(ROUTER) flow/eco_edits.tcl > $(ECO2_LOGS)/6_0_eco.log
	grep -E "^eco:" $(ECO2_LOGS)/6_0_eco.log | grep -v "eco: removed" | tail -12

# hold repair on the routed wires, as in the compact flow, and the fillers'
# names of release 2.0
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_0_eco.odb flow/eco_hold.tcl flow/hold_cells.tcl flow/handoff_extract.tcl \
    flow/eco_fill_names.tcl
	ODB_FILE=$(CURDIR)/$< ECO_ODB_FILE=$(CURDIR)/$(ECO2_RESULTS)/6_0_hold.odb \
	  REPORTS_DIR=$(CURDIR)/$(ECO2_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SDC_FILE=$(CURDIR)/$(SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) DONT_USE_CELLS='$(DONT_USE)' \
	  EXTRACTOR='$(EXTRACTOR)' $(ROUTER) flow/eco_hold.tcl > $(ECO2_LOGS)/6_1_hold.log
	grep -E "^eco:|worst slack" $(ECO2_LOGS)/6_1_hold.log | tail -8
	ODB_FILE=$(CURDIR)/$(ECO2_RESULTS)/6_0_hold.odb START_DEF=$(CURDIR)/$(ECO2_START)/6_final.def OUT_ODB_FILE=$(CURDIR)/$@ \
	  $(ROUTER) flow/eco_fill_names.tcl > $(ECO2_LOGS)/6_1_fill_names.log
	grep "^eco fill names" $(ECO2_LOGS)/6_1_fill_names.log
	cp $(ECO2_START)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc

# final report, DEF, netlist, parasitics and the merged GDS of the ECO
eco2: $(ECO2_RESULTS)/6_final.gds
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report
	$(ECO2_ORFS) do-gds

# the frozen table of the ECO's sign-off configuration, from both layouts
ECO2_FROZEN = python3 scripts/eco_frozen.py --start $(ECO2_START)/6_final.def --final $(ECO2_RESULTS)/6_final.def \
  --changes $(ECO2_RESULTS)/eco_changes.txt --config signoff/bpp_eco2.toml --start-key $(ECO2_START)/6_final.def \
  --label "logic of release 2.0's changed cones left without loads" \
  --reason "The ECO sweeps the cells of the cones that the patch replaces (the acknowledge toggle's reset and the \
  STATUS read of the register block), which drive nothing once the new cones take their loads. No other start cell \
  moves; fillers, which give way to the new cells, are not compared."
eco2-frozen: eco2
	$(ECO2_FROZEN)

# the project's own checks on the ECO's layout, as on release 2.0's
ECO2_LAYOUT_LOGS = $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO2)/checks/layout_$(mode)_$(corner).log))

eco2-check-final: eco2
	python3 scripts/check_floorplan.py --def $(ECO2_RESULTS)/6_final.def --config flow/config.mk \
	  --platform $(PLATFORM_DIR)
	$(ECO2_FROZEN) --check

eco2-layout-checks: eco2
	mkdir -p $(ECO2)/checks
	for mode in func shift; do for corner in slow fast; do \
	  echo "layout checks: $$mode mode at the $$corner corner"; \
	  CORNER=$$corner ODB_FILE=$(CURDIR)/$(ECO2_RESULTS)/6_final.odb SPEF_FILE=$(CURDIR)/$(ECO2_RESULTS)/6_final.spef \
	    SDC_FILE=$(CURDIR)/constraints/bpp_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER) flow/layout_checks.tcl > $(ECO2)/checks/layout_$${mode}_$${corner}.log || exit 1; \
	done; done
	python3 scripts/check_layout.py --drc $(ECO2_REPORTS)/6_0_eco_drc.rpt $(ECO2_LAYOUT_LOGS)
	python3 scripts/check_layout.py --drc $(ECO2_REPORTS)/5_4_eco_drc.rpt $(ECO2_LAYOUT_LOGS)

eco2-clock-report: eco2
	python3 scripts/check_clocks.py --def $(ECO2_RESULTS)/6_final.def --out $(ECO2)/clockrep/report \
	  --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 2 -exit"

eco2-clock-slew: eco2
	python3 scripts/check_clock_slew.py --layout $(ECO2_RESULTS)/6_final.odb --spef $(ECO2_RESULTS)/6_final.spef \
	  --out $(ECO2)/clockslew --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 1 -exit"

eco2-gating: eco2
	sh tests/cases/gating/run_cases.sh $(ECO2)/cases/gating
	python3 scripts/check_gating.py --netlist $(ECO2_RESULTS)/6_final.v --min-share $(GATING_MIN) \
	  --list $(ECO2)/gating_ungated.txt

eco2-scan-flush: eco2
	tools/scan_flush.sh $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/scan_chains.txt $(ECO2)/scansim

# simulation checks of the patched copy, each seen failing on its broken case
eco2-xcheck: eco2-src
	$(ECO2_SOURCES) tools/xcheck.sh $(ECO2)/xcheck
eco2-reset-random: eco2-src
	$(ECO2_SOURCES) tools/reset_random.sh $(ECO2)/reset_random
	$(ECO2_SOURCES) tools/reset_random.sh --broken tests/cases/reset_random/break_bridge.py $(ECO2)/reset_random_case
eco2-idle-gates: eco2-src
	$(ECO2_SOURCES) tools/idle_gates.sh $(ECO2)/idle_gates
	$(ECO2_SOURCES) tools/idle_gates.sh --broken tests/cases/idle_gates/open_gate.py $(ECO2)/idle_gates_case

# tap_clk across core resets at every offset of a quarter period
eco2-tap-reset: eco2-src
	tools/tap_reset.sh $(ECO2_SRC) $(ECO2)/tap_reset

# equivalence of the ECO's routed netlist with the patched RTL
eco2-equivalence: eco2
	THREADS=$(EQUIVALENCE_THREADS) $(EQUIVALENCE) $(ECO2_RESULTS)/6_final.v $(ECO2)/synth/stages $(ECO2_RTL)

eco2-checks: eco2 eco2-unit eco2-tap-reset eco2-equivalence eco2-check-final eco2-layout-checks eco2-clock-report \
    eco2-clock-slew eco2-gating eco2-xcheck eco2-reset-random eco2-idle-gates eco2-scan-flush
	python3 scripts/check_gate_enables.py --netlist $(ECO2_RESULTS)/6_final.v
	tools/scan_capture.sh $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/scan_chains.txt $(ECO2)/capture
	tools/scan_capture.sh $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/scan_chains.txt $(ECO2)/capture_fault \
	  --fault $(ECO1_FAULT)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/area_classes.py --def $(ECO2_RESULTS)/6_final.def \
	  > $(ECO2)/area_classes.txt
	tail -n 3 $(ECO2)/area_classes.txt

# sign-off of release 2.1 from a clean build: release 2.0's layout, the ECO,
# the project's checks on it, then the whole sign-off run, whose figures go
# to runs/signoff.csv
signoff: eco2-checks
	signoff run signoff/bpp_eco2.toml -j $(SIGNOFF_JOBS) --record $(SIGNOFF_ARGS) --out build/signoff/bpp_eco2

# small picture of the ECO's routed layout for the README
eco2-picture: eco2
	mkdir -p $(ECO2)
	DEF_FILE=$(ECO2_RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(ECO2)/eco2_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(ECO2)/picture.log
	convert $(ECO2)/eco2_full.png -resize 720x -colors 32 runs/eco2.png

# power of the idle intervals around a burst on the ECO's layout
ECO2_IDLE_OUT ?= $(ECO2)/idle_power
eco2-idle-power: eco2
	$(call idle_power_runs,$(ECO2_IDLE_OUT),--config signoff/bpp_eco2.toml --design $(ECO2)/design.json --results $(ECO2_RESULTS) --synth $(ECO2_NETLIST))

endif
