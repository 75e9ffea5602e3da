# Release 1.4: each macro clock gated by the macro's access, as a metal-only ECO on the routed database of
# release 1.1 (specification, "Release 1.4: macro clocks gated by their access"). Releases 1.0, 1.1 and 1.3 keep
# their sources and flows; the patch in eco/ is applied to a copy of release 1.1's patched sources, which
# signoff/ipe_power.toml describes.

POWER_SRC   = $(PROJECT_DIR)/build/power/src
POWER_WORK  = $(PROJECT_DIR)/build/power
POWER_PATCHES = eco/macro_clock_gate.patch
POWER_SIGNOFF_CONFIG = signoff/ipe_power.toml
METAL_ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/metal_eco
POWER_REPORTS = $(POWER_WORK)/reports

.PHONY: power-src power-synth metal-eco-plan metal-eco power-views power-update-views power-checks route-changes-case \
        power-kinds power-kinds-case

# release 1.1's patched copy with the gate enables, and a design description that names it
power-src: $(POWER_SRC)/design.json

$(POWER_SRC)/design.json: $(ECO_SRC)/design.json $(POWER_PATCHES) scripts/eco_source.py
	rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb constraints sim) $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do patch -s -p1 -d $(POWER_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix build/power/src --plusargs $(ECO_PLUSARGS) \
	  > $@.tmp && mv $@.tmp $@

# synthesis of the patched copy with the base's script and settings; sign-off compares the ECO's netlist with it
POWER_SYNTH = $(POWER_WORK)/synth
power-synth: $(POWER_SYNTH)/$(TOP).v

$(POWER_SYNTH)/$(TOP).v: $(POWER_SRC)/design.json tools/synth.tcl
	rm -rf $(POWER_SYNTH) && mkdir -p $(POWER_SYNTH)
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(addprefix $(POWER_SRC)/rtl/,$(notdir $(RTL_FILES)))" \
	SYNTH_SDC=$(POWER_SRC)/constraints/ipe_func.sdc NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_RUN) $(POWER_SYNTH) > $(POWER_SYNTH)/synth.log 2>&1 || { tail -30 $(POWER_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) > $(POWER_SYNTH)/synth_cells.rpt

# the metal-only stage (flow/metal_eco.tcl) on release 1.1's routed database; metal-eco-plan stops before routing
# and gives each gate's enable timing with the new connection on the placement estimate
metal_eco_run = mkdir -p $(1) $(POWER_REPORTS) && \
	DATABASE=$(FUNCTION_ECO_RESULTS)/6_final.odb OUT=$(1) REPORTS=$(POWER_REPORTS) PLAN_ONLY=$(2) \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" RCX_RULES=$(RCX_RULES) \
	SDC=$(POWER_SRC)/constraints/ipe_func.sdc FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_RUN) flow/metal_eco.tcl > $(POWER_REPORTS)/metal_eco$(3).log 2>&1 \
	  || { tail -30 $(POWER_REPORTS)/metal_eco$(3).log; exit 1; }

metal-eco-plan: $(FUNCTION_ECO_RESULTS)/6_final.gds $(POWER_SRC)/design.json flow/metal_eco.tcl
	$(call metal_eco_run,$(POWER_WORK)/plan,1,_plan)
	mv $(POWER_REPORTS)/metal_eco.rpt $(POWER_REPORTS)/metal_eco_plan.rpt
	cat $(POWER_REPORTS)/metal_eco_plan.rpt

metal-eco: $(METAL_ECO_RESULTS)/6_final.gds

$(METAL_ECO_RESULTS)/6_final.gds: $(FUNCTION_ECO_RESULTS)/6_final.gds $(POWER_SRC)/design.json flow/metal_eco.tcl \
                                  flow/timing_tables.tcl scripts/route_changes.py
	rm -rf $(METAL_ECO_RESULTS) && mkdir -p $(FLOW_WORK)/logs/asap7/$(TOP)/metal_eco
	$(call metal_eco_run,$(METAL_ECO_RESULTS),0,)
	cp $(FUNCTION_ECO_RESULTS)/scan_chains.rpt $(METAL_ECO_RESULTS)/
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=metal_eco do-gds
	python3 scripts/route_changes.py $(FUNCTION_ECO_RESULTS)/6_final.def $(METAL_ECO_RESULTS)/6_final.def \
	  --max-nets $(METAL_ECO_MAX_NETS) --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes.rpt \
	  || { cat $(POWER_REPORTS)/route_changes.rpt; exit 1; }
	grep -v '^  ' $(POWER_REPORTS)/metal_eco.rpt
	grep -v '^net ' $(POWER_REPORTS)/route_changes.rpt

# the specification's bound on rerouted nets (Release 1.4, The metal-only change)
METAL_ECO_MAX_NETS = 60

# the wiring check (scripts/route_changes.py) must fail on a case that moves a cell, widens a strap on M9 and
# reroutes a net onto M8, and pass on an unchanged layout
route-changes-case: scripts/route_changes.py
	mkdir -p $(POWER_REPORTS)
	! python3 scripts/route_changes.py tests/cases/route_changes/start.def tests/cases/route_changes/changed.def \
	  --max-nets 1 --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes_case.log
	grep -q '^FAIL component moved: u_b ' $(POWER_REPORTS)/route_changes_case.log
	grep -q '^FAIL special net VDD changed' $(POWER_REPORTS)/route_changes_case.log
	grep -q '^FAIL net n2 on M8' $(POWER_REPORTS)/route_changes_case.log
	python3 scripts/route_changes.py tests/cases/route_changes/start.def tests/cases/route_changes/start.def \
	  --max-nets 0 --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes_same.log

# hand-off views, tables and own checks of release 1.4, by the base's targets on the ECO database, with the
# grade's view settings (sign-off's extraction, reference registers after it, each output's checked load)
POWER_VIEWS  = $(POWER_WORK)/views
POWER_CHECKS = $(POWER_WORK)/checks
POWER_FINAL = FINAL_RESULTS=$(METAL_ECO_RESULTS) VIEWS=$(POWER_VIEWS) CHECKS=$(POWER_CHECKS) \
  VIEW_SDC_FILES="$(addprefix $(POWER_SRC)/constraints/,$(notdir $(SDC_FILES)))" \
  CHECK_SDC=$(POWER_SRC)/constraints/ipe_func.sdc SCAN_CHAINS_REPORT=$(METAL_ECO_RESULTS)/scan_chains.rpt \
  STAGE_MARGINS=0 SIGNOFF_SPEF_DIR=$(PROJECT_DIR)/build/signoff/ipe_power/parasitics \
  VIEW_EXTRACTION=matched VIEW_REFERENCE_AFTER_PARASITICS=1 VIEW_CHECKED_LOADS=1

power-views: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(POWER_FINAL) BASE_VIEWS_ONLY=1 views

power-update-views: power-views
	mkdir -p views/power
	cp $(addprefix $(POWER_VIEWS)/,$(HANDOFF_VIEWS)) views/power/

power-checks: power-views
	$(MAKE) --no-print-directory $(POWER_FINAL) checks

# power by kind of release 1.1 and release 1.4 from their sign-off folders, with each macro's clock-pin share of
# cycles; the bad case has a line that cannot be read
POWER_BEFORE_DIR ?= $(PROJECT_DIR)/build/signoff/ipe_eco
POWER_AFTER_DIR ?= $(PROJECT_DIR)/build/signoff/ipe_power
power-kinds: scripts/power_kinds.py
	mkdir -p $(POWER_REPORTS)
	python3 scripts/power_kinds.py $(POWER_BEFORE_DIR) $(POWER_AFTER_DIR) \
	  --config $(ECO_SIGNOFF_CONFIG) $(POWER_SIGNOFF_CONFIG) > $(POWER_REPORTS)/power_kinds.rpt; \
	  status=$$?; cat $(POWER_REPORTS)/power_kinds.rpt; exit $$status

power-kinds-case: scripts/power_kinds.py
	mkdir -p $(POWER_REPORTS)
	! python3 scripts/power_kinds.py tests/cases/power_kinds --config $(ECO_SIGNOFF_CONFIG) > $(POWER_REPORTS)/power_kinds_case.log
	grep -q '^FAIL .*instances.tsv:3: cannot read' $(POWER_REPORTS)/power_kinds_case.log
