# Hand-off views of the routed block and their checks

# Results folder of the flow, which the views are built from, the clock
# report of the same layout and the sign-off report that the netlist check
# compares with. They name ECO 2's layout of release 2.1 (make signoff
# builds it); release 2.0 is handed over with
# HANDOFF_RESULTS=build/compact/results/asap7/bpp/base,
# HANDOFF_CLOCKREP=build/compact/clockrep/report and
# HANDOFF_REFERENCE=build/signoff/bpp_compact/report.json, release 1.1 with
# HANDOFF_RESULTS=$(WORK)/results/asap7/bpp/eco1,
# HANDOFF_CLOCKREP=$(WORK)/clockrep_eco1/report and
# HANDOFF_REFERENCE=build/signoff/bpp_eco1/report.json, and release 1.0 with
# HANDOFF_RESULTS=$(RESULTS), HANDOFF_CLOCKREP=$(WORK)/clockrep/report and
# HANDOFF_REFERENCE=runs/signoff.csv.
HANDOFF           ?= build/handoff
HANDOFF_RESULTS   ?= build/compact/results/asap7/bpp/eco2
HANDOFF_CLOCKREP  ?= build/eco2/clockrep/report
HANDOFF_REFERENCE ?= build/signoff/bpp_eco2/report.json
HANDOFF_JOBS      ?= 3

# Every timing session runs on one thread, so HANDOFF_JOBS sessions run at
# once. OpenROAD extracts from the DEF, and times the netlist as sign-off
# does for the netlist check. The models are also timed in OpenSTA alone.
HANDOFF_ROUTER   = $(OPENROAD_EXE) -no_init -threads 1 -exit
HANDOFF_OPENROAD ?= openroad -no_init -threads 1 -exit
HANDOFF_STA      ?= sta -no_init -exit
HANDOFF_PHYSICAL = TAPCELL_* FILLER* DECAP*

HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.sdc)
HANDOFF_LOGS = $(HANDOFF)/work/logs
handoff_real = $(or $(realpath $(1)),$(abspath $(1)))
HANDOFF_FROM = $(call handoff_real,$(HANDOFF_RESULTS)) $(call handoff_real,$(HANDOFF_CLOCKREP))
HANDOFF_TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(HANDOFF)/netlist/bpp.v)

HANDOFF_VIEWS = $(HANDOFF)/gds/bpp.gds $(HANDOFF)/lef/bpp.lef \
                $(HANDOFF)/netlist/bpp.v $(HANDOFF)/netlist/bpp_physical.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/bpp_$(corner).spef) \
                $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/liberty/bpp_$(session).lib $(HANDOFF)/sdc/bpp_$(session).sdc) \
                $(HANDOFF)/crossing/endpoints.csv \
                $(HANDOFF)/doc/specification.rst $(HANDOFF)/doc/interface.rst

.PHONY: handoff handoff-checks handoff-source handoff-check-model handoff-check-lef handoff-check-netlist handoff-cases

# all views, with a list of what they were built from
handoff: $(HANDOFF)/MANIFEST.txt
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS)
	{ echo "results $(call handoff_real,$(HANDOFF_RESULTS))"; echo "clock report $(call handoff_real,$(HANDOFF_CLOCKREP))"; \
	  echo "commit $$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet 2>/dev/null || echo ' with changes')"; \
	  cd $(HANDOFF) && find gds lef netlist spef liberty sdc crossing doc -type f | sort | xargs sha256sum; } > $@
	@echo "hand-off: $$(grep -c '  ' $@) files in $(HANDOFF), listed in $@"

# Name the results and the clock report, links resolved, in a file that
# changes only with them, so that every view is made again from another
# layout even where its files are older than the views.
HANDOFF_SOURCE = $(HANDOFF)/work/source.txt
handoff-source:
$(HANDOFF_SOURCE): handoff-source
	mkdir -p $(@D)
	echo "$(HANDOFF_FROM)" | cmp -s - $@ || echo "$(HANDOFF_FROM)" > $@

# merged and filled GDS, as sign-off reads it
$(HANDOFF)/gds/bpp.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# abstract, supply straps and netlists, in one session on the database
$(HANDOFF)/work/layout/abstract.lef $(HANDOFF)/work/layout/supplies.tsv \
$(HANDOFF)/work/layout/bpp.v $(HANDOFF)/work/layout/bpp_physical.v &: $(HANDOFF_RESULTS)/6_final.odb flow/handoff_layout.tcl \
    $(HANDOFF_SOURCE)
	mkdir -p $(HANDOFF_LOGS)
	ODB_FILE=$(abspath $<) OUT_DIR=$(abspath $(HANDOFF)/work/layout) PHYSICAL_CELLS='$(HANDOFF_PHYSICAL)' \
	  $(HANDOFF_ROUTER) flow/handoff_layout.tcl > $(HANDOFF_LOGS)/layout.log
	grep "^hand-off" $(HANDOFF_LOGS)/layout.log

$(HANDOFF)/lef/bpp.lef: $(HANDOFF)/work/layout/abstract.lef $(HANDOFF)/work/layout/supplies.tsv scripts/handoff_lef.py
	mkdir -p $(@D)
	python3 scripts/handoff_lef.py $(HANDOFF)/work/layout/abstract.lef $(HANDOFF)/work/layout/supplies.tsv -o $@

$(HANDOFF)/netlist/%.v: $(HANDOFF)/work/layout/%.v
	mkdir -p $(@D)
	cp $< $@

# One extraction serves every corner, since the kit has one set of rules.
$(HANDOFF)/spef/bpp_SS.spef: $(HANDOFF_RESULTS)/6_final.def flow/handoff_extract.tcl $(HANDOFF_SOURCE)
	mkdir -p $(@D) $(HANDOFF_LOGS)
	DEF_FILE=$(abspath $<) SPEF_FILE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_OPENROAD) flow/handoff_extract.tcl > $(HANDOFF_LOGS)/extract.log
	grep "^hand-off" $(HANDOFF_LOGS)/extract.log
$(HANDOFF)/spef/bpp_TT.spef $(HANDOFF)/spef/bpp_FF.spef: $(HANDOFF)/spef/bpp_SS.spef
	ln -f $< $@

# mode constraints without the port drivers, for the models
$(HANDOFF)/work/filtered/bpp_func.sdc $(HANDOFF)/work/filtered/bpp_shift.sdc &: $(HANDOFF_CONSTRAINTS) scripts/filter_sdc.py
	python3 scripts/filter_sdc.py constraints/bpp_func.sdc --out $(HANDOFF)/work/filtered
	python3 scripts/filter_sdc.py constraints/bpp_shift.sdc --out $(HANDOFF)/work/filtered

# a timing model of each mode at each corner, one session each
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF)/liberty/bpp_%.lib: $(HANDOFF)/netlist/bpp.v $(HANDOFF)/spef/bpp_SS.spef $(HANDOFF)/spef/bpp_TT.spef \
    $(HANDOFF)/spef/bpp_FF.spef $(HANDOFF)/work/filtered/bpp_func.sdc flow/handoff_model.tcl flow/handoff_load.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TIMING_ENV) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) \
	  SPEF_FILE=$(abspath $(HANDOFF)/spef/bpp_$(call handoff_corner,$*).spef) \
	  SDC_FILE=$(abspath $(HANDOFF)/work/filtered/bpp_$(call handoff_mode,$*).sdc) OUT_FILE=$(abspath $@) \
	  $(HANDOFF_ROUTER) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log
	grep "^hand-off" $(HANDOFF_LOGS)/model_$*.log

# stand-alone constraints of each mode at each corner
$(HANDOFF)/sdc/bpp_%.sdc: $(HANDOFF)/netlist/bpp.v $(HANDOFF)/spef/bpp_SS.spef $(HANDOFF)/spef/bpp_TT.spef \
    $(HANDOFF)/spef/bpp_FF.spef $(HANDOFF_CONSTRAINTS) flow/handoff_sdc.tcl flow/handoff_load.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TIMING_ENV) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) \
	  SPEF_FILE=$(abspath $(HANDOFF)/spef/bpp_$(call handoff_corner,$*).spef) \
	  SDC_FILE=$(CURDIR)/constraints/bpp_$(call handoff_mode,$*).sdc OUT_FILE=$(abspath $@) \
	  $(HANDOFF_ROUTER) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log
	grep "^hand-off" $(HANDOFF_LOGS)/sdc_$*.log

# crossing report, from the clock report of the same layout
$(HANDOFF)/crossing/endpoints.csv: $(HANDOFF_CLOCKREP)/crossing_report.csv $(HANDOFF_CLOCKREP)/crossing_pairs.csv \
    scripts/handoff_crossing.py $(HANDOFF_SOURCE)
	python3 scripts/handoff_crossing.py $(HANDOFF_CLOCKREP) --out $(@D)
$(HANDOFF_CLOCKREP)/crossing_report.csv $(HANDOFF_CLOCKREP)/crossing_pairs.csv:
	@echo "hand-off: $@ is missing; run make clock-report on the same layout first"; exit 1

# RTL specification
$(HANDOFF)/doc/%.rst: doc/%.rst
	mkdir -p $(@D)
	cp $< $@

# checks of the views
handoff-checks: handoff-check-lef handoff-check-model handoff-check-netlist

handoff-check-lef: $(HANDOFF)/lef/bpp.lef
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/lef/bpp.lef --def $(HANDOFF_RESULTS)/6_final.def

handoff-check-model: $(HANDOFF)/MANIFEST.txt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_handoff_model.py --handoff $(HANDOFF) \
	  --router "$(HANDOFF_ROUTER)" --sta "$(HANDOFF_STA)" --jobs $(HANDOFF_JOBS) --work $(HANDOFF)/work/check_model

handoff-check-netlist: $(HANDOFF)/MANIFEST.txt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_handoff_netlist.py --handoff $(HANDOFF) \
	  --reference $(HANDOFF_REFERENCE) --router "$(HANDOFF_ROUTER)" --sta "$(HANDOFF_OPENROAD)" --jobs $(HANDOFF_JOBS) \
	  --work $(HANDOFF)/work/check_netlist

# each check seen failing on a bad view
handoff-cases: $(HANDOFF)/MANIFEST.txt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tests/cases/handoff/run_cases.py --handoff $(HANDOFF) \
	  --def $(HANDOFF_RESULTS)/6_final.def --reference $(HANDOFF_REFERENCE) \
	  --router "$(HANDOFF_ROUTER)" --sta "$(HANDOFF_STA)" --openroad "$(HANDOFF_OPENROAD)" --jobs $(HANDOFF_JOBS) \
	  --work $(HANDOFF)/work/cases
