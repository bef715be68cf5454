# Functional ECO 1 on release 1.0's routed layout

ECO1          = build/eco1
ECO1_SRC      = $(ECO1)/src
ECO1_NETLIST  = $(ECO1)/synth/bpp.v
ECO1_RTL      = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_RESULTS  = $(WORK)/results/asap7/bpp/eco1
ECO1_REPORTS  = $(WORK)/reports/asap7/bpp/eco1
ECO1_LOGS     = $(WORK)/logs/asap7/bpp/eco1
ECO1_CELL_LEF = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO1_LIBERTY  = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib.gz)

.PHONY: signoff-release-1.1 gds-digest eco1-picture eco1-src eco1-synth eco1 eco1-unit eco1-checks eco1-equivalence gate-enables scan-capture tap-reset eco1-idle-power

# patched copy of the RTL and the testbench
eco1-src: $(ECO1_SRC)/.patched
$(ECO1_SRC)/.patched: eco/eco1_rtl.patch eco/eco1_tests.patch $(RTL) $(wildcard tb/*.sv tests/unit/*/*) \
    design.json scripts/eco_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb sim design.json $(ECO1_SRC)/
	cp -r tests/unit $(ECO1_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1_rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1_tests.patch
	mkdir -p $(ECO1_SRC)/scripts
	ln -s $(CURDIR)/model $(ECO1_SRC)/model
	ln -s $(CURDIR)/scripts/gen_fft_twiddles.py $(ECO1_SRC)/scripts/
	ln -s $(CURDIR)/tests/cases $(ECO1_SRC)/tests/cases
	python3 scripts/eco_design.py --design design.json --copy $(ECO1_SRC) --out $(ECO1)/design.json
	touch $@

# synthesis of the patched RTL, with the frozen design's script
eco1-synth: $(ECO1_NETLIST)
# The netlist follows the RTL patch alone, so a change of the tests does not
# synthesize again.
$(ECO1_NETLIST): eco/eco1_rtl.patch $(RTL) $(SDC) $(SDC_SOURCED) tools/synth.tcl | $(ECO1_SRC)/.patched
	mkdir -p $(ECO1)/synth
	$(SYNTHESIS) $(ECO1_NETLIST) $(ECO1)/synth/reports $(SDC) $(ECO1_RTL) 2>&1 | tee $(ECO1)/synth/synth.log
	@test -s $@

# cones whose function the patch changes, found by comparing both syntheses
$(ECO1)/edits.tcl: $(NETLIST) $(ECO1_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --base $(NETLIST) --patched $(ECO1_NETLIST) --lef $(ECO1_CELL_LEF) \
	  --liberty $(ECO1_LIBERTY) --edits $@ --report $(ECO1)/cones.txt

# edits on the routed database: test enables, new cones, new register in
# chain 0 (the shortest), placement of the new cells alone, routing of the
# touched nets
$(ECO1_RESULTS)/6_0_eco.odb: $(RESULTS)/6_final.gds $(ECO1)/edits.tcl flow/eco_edits.tcl
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	START_ODB_FILE=$(CURDIR)/$(RESULTS)/6_final.odb START_SCAN_CHAINS=$(CURDIR)/$(RESULTS)/scan_chains.txt \
	  ECO_SCAN_CHAIN=0 ECO_SCAN_CHAINS=$(CURDIR)/$(ECO1_RESULTS)/scan_chains.txt \
	  EDITS_FILE=$(CURDIR)/$(ECO1)/edits.tcl ECO_CHANGES=$(CURDIR)/$(ECO1_RESULTS)/eco_changes.txt \
	  ECO_ODB_FILE=$(CURDIR)/$@ REPORTS_DIR=$(CURDIR)/$(ECO1_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SDC_FILE=$(CURDIR)/$(SDC) DONT_USE_CELLS='$(DONT_USE)' \
	  $(ROUTER) flow/eco_edits.tcl > $(ECO1_LOGS)/6_0_eco.log
	grep -E "^eco:" $(ECO1_LOGS)/6_0_eco.log | grep -v "eco: removed" | tail -12

# hold repair on the routed wires, as in the frozen flow
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_0_eco.odb flow/eco_hold.tcl flow/hold_cells.tcl flow/handoff_extract.tcl \
    flow/eco_fill_names.tcl
	ODB_FILE=$(CURDIR)/$< ECO_ODB_FILE=$(CURDIR)/$(ECO1_RESULTS)/6_0_hold.odb \
	  REPORTS_DIR=$(CURDIR)/$(ECO1_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_SDC_FILE=$(CURDIR)/$(SDC) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) DONT_USE_CELLS='$(DONT_USE)' \
	  EXTRACTOR='$(EXTRACTOR)' $(ROUTER) flow/eco_hold.tcl > $(ECO1_LOGS)/6_1_hold.log
	grep -E "^eco:|worst slack" $(ECO1_LOGS)/6_1_hold.log | tail -8
	ODB_FILE=$(CURDIR)/$(ECO1_RESULTS)/6_0_hold.odb START_DEF=$(CURDIR)/$(RESULTS)/6_final.def OUT_ODB_FILE=$(CURDIR)/$@ \
	  $(ROUTER) flow/eco_fill_names.tcl > $(ECO1_LOGS)/6_1_fill_names.log
	grep "^eco fill names" $(ECO1_LOGS)/6_1_fill_names.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc

# final report, DEF, netlist, parasitics and the merged GDS of the ECO
eco1: $(ECO1_RESULTS)/6_final.gds
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report
	$(ORFS) FLOW_VARIANT=eco1 do-gds

# the project's own checks on the ECO's layout, as on release 1.0's
ECO1_SOURCES = DESIGN_JSON=$(ECO1)/design.json RTL_DIR=$(ECO1_SRC)/rtl
ECO1_LAYOUT_LOGS = $(foreach mode,func shift,$(foreach corner,slow fast,$(WORK)/checks_eco1/layout_$(mode)_$(corner).log))
ECO1_FAULT ?= u_capture.u_unit_gate.u_cell/ENA=0

eco1-checks: eco1 eco1-unit gate-enables scan-capture tap-reset eco1-equivalence
	python3 scripts/check_floorplan.py --def $(ECO1_RESULTS)/6_final.def --config flow/config.mk \
	  --platform $(PLATFORM_DIR)
	mkdir -p $(WORK)/checks_eco1
	for mode in func shift; do for corner in slow fast; do \
	  echo "layout checks: $$mode mode at the $$corner corner"; \
	  CORNER=$$corner ODB_FILE=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb SPEF_FILE=$(CURDIR)/$(ECO1_RESULTS)/6_final.spef \
	    SDC_FILE=$(CURDIR)/constraints/bpp_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER) flow/layout_checks.tcl > $(WORK)/checks_eco1/layout_$${mode}_$${corner}.log || exit 1; \
	done; done
	python3 scripts/check_layout.py --drc $(ECO1_REPORTS)/5_4_eco_drc.rpt $(ECO1_LAYOUT_LOGS)
	python3 scripts/check_clocks.py --def $(ECO1_RESULTS)/6_final.def --out $(WORK)/clockrep_eco1/report \
	  --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 2 -exit"
	python3 scripts/check_clock_slew.py --layout $(ECO1_RESULTS)/6_final.odb --spef $(ECO1_RESULTS)/6_final.spef \
	  --out $(WORK)/clockslew_eco1 --platform $(PLATFORM_DIR) --router "$(OPENROAD_EXE) -no_init -threads 1 -exit"
	python3 scripts/check_gating.py --netlist $(ECO1_RESULTS)/6_final.v --min-share $(GATING_MIN) \
	  --list $(WORK)/gating_ungated_eco1.txt
	$(ECO1_SOURCES) tools/xcheck.sh $(WORK)/eco1_xcheck
	$(ECO1_SOURCES) tools/reset_random.sh $(WORK)/eco1_reset_random
	$(ECO1_SOURCES) tools/reset_random.sh --broken tests/cases/reset_random/break_bridge.py $(WORK)/eco1_reset_random_case
	$(ECO1_SOURCES) tools/idle_gates.sh $(WORK)/eco1_idle_gates
	$(ECO1_SOURCES) tools/idle_gates.sh --broken tests/cases/idle_gates/open_gate.py $(WORK)/eco1_idle_gates_case
	tools/scan_flush.sh $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/scan_chains.txt $(WORK)/eco1_scansim

# unit benches of the patched copy, the tap port's with the read count of
# each tap buffer entry in a pass
eco1-unit: $(ECO1_SRC)/.patched
	$(MAKE) -C $(ECO1_SRC)/tests/unit BUILD=$(CURDIR)/$(WORK)/eco1_unit
	for bench in $(ECO1_SRC)/tests/unit/*/run.sh; do sh $$bench || exit 1; done

# equivalence of the ECO's routed netlist with the patched RTL
eco1-equivalence: $(ECO1_RESULTS)/6_final.gds
	THREADS=$(EQUIVALENCE_THREADS) $(EQUIVALENCE) $(ECO1_RESULTS)/6_final.v $(ECO1)/synth/stages $(ECO1_RTL)

# enables of the divider and tap_clk gates: from core registers without an
# asynchronous clear on the ECO's layout, and seen failing on release 1.0's
gate-enables: $(ECO1_RESULTS)/6_final.gds
	sh tests/cases/gate_enables/run_cases.sh $(WORK)/cases/gate_enables
	python3 scripts/check_gate_enables.py --netlist $(ECO1_RESULTS)/6_final.v
	! python3 scripts/check_gate_enables.py --netlist $(RESULTS)/6_final.v > $(WORK)/gate_enables_release_1_0.log
	grep -F "asynchronous" $(WORK)/gate_enables_release_1_0.log

# one scan capture with the gates on their functional enables, a stuck-at
# fault on a unit gate's enable seen in the unloaded data, and the same
# fault unseen on release 1.0's layout, whose gates test_mode holds open
scan-capture: $(ECO1_RESULTS)/6_final.gds
	tools/scan_capture.sh $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/scan_chains.txt $(WORK)/capture_eco1
	tools/scan_capture.sh $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/scan_chains.txt $(WORK)/capture_eco1_fault \
	  --fault $(ECO1_FAULT)
	! tools/scan_capture.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt $(WORK)/capture_release_1_0_fault \
	  --gates forced --fault $(ECO1_FAULT)
	sh tests/cases/scan_capture/run_cases.sh $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/scan_chains.txt \
	  $(WORK)/cases/scan_capture forced

# tap_clk across core resets at every offset of a quarter period: the
# patched RTL passes, release 1.0's fails
tap-reset: $(ECO1_SRC)/.patched
	tools/tap_reset.sh $(ECO1_SRC) $(WORK)/tap_reset_eco1
	! tools/tap_reset.sh . $(WORK)/tap_reset_release_1_0

# sign-off of release 1.1 from a clean build: release 1.0's database, the
# ECO, the project's checks on the ECO's layout, then the whole sign-off run
# of the ECO (SIGNOFF_ARGS=--record renews its rows of runs/signoff.csv)
signoff-release-1.1: eco1-checks
	signoff run signoff/bpp_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/bpp_eco1

# power of the idle intervals around a burst on the ECO's layout
ECO1_IDLE_OUT ?= $(WORK)/idle_power/eco1
eco1-idle-power: $(ECO1_RESULTS)/6_final.gds
	$(call idle_power_runs,$(ECO1_IDLE_OUT),--config signoff/bpp_eco1.toml --design $(ECO1)/design.json --results $(ECO1_RESULTS) --synth $(ECO1_NETLIST))

# small picture of the ECO's routed layout for the README
eco1-picture: $(ECO1_RESULTS)/6_final.gds
	DEF_FILE=$(ECO1_RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(WORK)/final_eco1.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(WORK)/logs/picture_eco1.log
	convert $(WORK)/final_eco1.png -resize 720x -colors 32 runs/final.png

# digest of the ECO's GDS with the stream's dates left out, for comparing
# two builds of one layout, and its cases
gds-digest: $(ECO1_RESULTS)/6_final.gds
	sh tests/cases/gds_digest/run_cases.sh $(WORK)/cases/gds_digest
	python3 scripts/gds_digest.py $(ECO1_RESULTS)/6_final.gds
