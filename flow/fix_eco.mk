# Releases 1.6 and 1.7: APPLY_BUSY masked by the core's reset state, as a functional ECO on the routed databases
# of the two hand-offs before them (specification, "Release 1.6: APPLY_BUSY at the start of a core reset").
# Release 1.6 starts from release 1.4, release 1.7 from release 1.5; the patches in eco/ are applied to a copy
# of the start's sources. The defaults below are release 1.6's; the fix-1ghz-* targets run the same rules with
# release 1.7's values in the grade's work folder.

FIX_WORK      ?= $(PROJECT_DIR)/build/fix
FIX_SRC        = $(FIX_WORK)/src
FIX_BASE_SRC  ?= $(POWER_SRC)
FIX_BASE_SYNTH ?= $(POWER_SYNTH)
FIX_SRC_ARGS  ?=
FIX_PATCHES    = eco/core_reset_busy.patch eco/core_reset_busy_tb.patch
FIX_START     ?= $(METAL_ECO_RESULTS)
FIX_SIGNOFF_CONFIG ?= signoff/ipe_power.toml
FIX_SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/ipe_power
FIX_VIEWS_COPY ?= views/power
FIX_RESULTS    = $(FLOW_WORK)/results/asap7/$(TOP)/fix_eco
FIX_REPORTS    = $(FIX_WORK)/reports

.PHONY: fix-src fix-synth fix-eco fix-views fix-update-views fix-checks fix-bench-case

# the start's patched copy with the mend and its bench case, and a design description that names it
fix-src: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(FIX_BASE_SRC)/design.json $(FIX_PATCHES) scripts/eco_source.py
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r $(addprefix $(FIX_BASE_SRC)/,rtl tb constraints sim) $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix $(patsubst $(PROJECT_DIR)/%,%,$(FIX_SRC)) \
	  --plusargs $(ECO_PLUSARGS) $(FIX_SRC_ARGS) > $@.tmp && mv $@.tmp $@

# synthesis of the patched copy with the base's script and settings, at the start's period
FIX_SYNTH = $(FIX_WORK)/synth
fix-synth: $(FIX_SYNTH)/$(TOP).v

$(FIX_SYNTH)/$(TOP).v: $(FIX_SRC)/design.json tools/synth.tcl
	rm -rf $(FIX_SYNTH) && mkdir -p $(FIX_SYNTH)
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(addprefix $(FIX_SRC)/rtl/,$(notdir $(RTL_FILES)))" \
	SYNTH_SDC=$(FIX_SRC)/constraints/ipe_func.sdc NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_RUN) $(FIX_SYNTH) > $(FIX_SYNTH)/synth.log 2>&1 || { tail -30 $(FIX_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) > $(FIX_SYNTH)/synth_cells.rpt

# the changed endpoints and their new cones, from the start's synthesized netlist and the patched one. The mend
# changes the staging clock gates' enables only when a frame's write byte to their address meets the core's reset
# state and an odd apply count, which one round of random patterns seldom sets: 64 rounds find the 23 enables,
# REFUSED and two bits of the ring's output register (specification, Release 1.6)
FIX_PATCH_ROUNDS = 64
$(FIX_WORK)/eco_data.tcl: $(FIX_SYNTH)/$(TOP).v $(FIX_BASE_SYNTH)/$(TOP).v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(FIX_BASE_SYNTH)/$(TOP).v --new $(FIX_SYNTH)/$(TOP).v --rounds $(FIX_PATCH_ROUNDS) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --lib $(SLOW_LIBS) $(MACRO_LIBS) --tcl $@.tmp > $(FIX_WORK)/eco_patch.rpt
	mv $@.tmp $@
	cat $(FIX_WORK)/eco_patch.rpt

# the functional ECO stage of release 1.1 (flow/function_eco.tcl) on the start's routed database, then its GDS
fix-eco: $(FIX_RESULTS)/6_final.gds

$(FIX_RESULTS)/6_final.gds: $(FIX_START)/6_final.gds $(FIX_WORK)/eco_data.tcl flow/function_eco.tcl \
                            flow/timing_tables.tcl flow/clock_cells.tcl
	rm -rf $(FIX_RESULTS) $(FIX_REPORTS)
	mkdir -p $(FIX_RESULTS) $(FIX_REPORTS) $(FLOW_WORK)/logs/asap7/$(TOP)/fix_eco
	DATABASE=$(FIX_START)/6_final.odb OUT=$(FIX_RESULTS) REPORTS=$(FIX_REPORTS) ECO_DATA=$(FIX_WORK)/eco_data.tcl \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" RCX_RULES=$(RCX_RULES) \
	SDC=$(FIX_SRC)/constraints/ipe_func.sdc FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	SCAN_CHAINS=$(FIX_START)/scan_chains.rpt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DONT_USE_CELLS="$(DONT_USE)" CLOCK_CELLS="$(call tech_cell,CLOCK_CELLS)" \
	FLOP_VT=$(FLOP_VT) PROJECT_DIR=$(PROJECT_DIR) ECO_PREFIX=fix_ \
	  $(PNR_RUN) flow/function_eco.tcl > $(FIX_REPORTS)/function_eco.log 2>&1 \
	  || { tail -30 $(FIX_REPORTS)/function_eco.log; exit 1; }
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=fix_eco do-gds
	cat $(FIX_REPORTS)/function_eco.rpt | grep -v '^  '

# hand-off views, tables and own checks, by the base's targets on the ECO database, with the views settings of
# the start (sign-off's extraction, reference registers after it, each output's checked load)
FIX_VIEWS  = $(FIX_WORK)/views
FIX_CHECKS = $(FIX_WORK)/checks
FIX_FINAL = FINAL_RESULTS=$(FIX_RESULTS) VIEWS=$(FIX_VIEWS) CHECKS=$(FIX_CHECKS) \
  VIEW_SDC_FILES="$(addprefix $(FIX_SRC)/constraints/,$(notdir $(SDC_FILES)))" \
  CHECK_SDC=$(FIX_SRC)/constraints/ipe_func.sdc SCAN_CHAINS_REPORT=$(FIX_RESULTS)/scan_chains.rpt \
  STAGE_MARGINS=0 SIGNOFF_SPEF_DIR=$(FIX_SIGNOFF_OUT)/parasitics \
  VIEW_EXTRACTION=matched VIEW_REFERENCE_AFTER_PARASITICS=1 VIEW_CHECKED_LOADS=1

fix-views: $(FIX_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(FIX_FINAL) BASE_VIEWS_ONLY=1 views

fix-update-views: fix-views
	mkdir -p $(FIX_VIEWS_COPY)
	cp $(addprefix $(FIX_VIEWS)/,$(HANDOFF_VIEWS)) $(FIX_VIEWS_COPY)/

fix-checks: fix-views
	$(MAKE) --no-print-directory $(FIX_FINAL) checks

# the bench case of the mend must fail on the start's RTL: the core reset run of the patched bench on the
# start's sources, at the start's period, must report a refused staging write or APPLY_BUSY and end failed
# (the simulator's exit status does not tell a failed bench, so the log is read)
FIX_CASE_WORK = $(FIX_WORK)/bench_case
fix-bench-case: $(FIX_SRC)/design.json
	rm -rf $(FIX_CASE_WORK) && mkdir -p $(FIX_CASE_WORK)
	cp -r $(addprefix $(FIX_SRC)/,rtl tb sim) $(FIX_CASE_WORK)/
	cp $(FIX_BASE_SRC)/rtl/ipe_ring.v $(FIX_CASE_WORK)/rtl/ipe_ring.v
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  print('\n'.join(f.replace(sys.argv[2], sys.argv[3]) for f in d['files'] + d['bench']['files']))" \
	  $(FIX_SRC)/design.json $(patsubst $(PROJECT_DIR)/%,%,$(FIX_SRC)) $(FIX_CASE_WORK) > $(FIX_CASE_WORK)/files.f
	ls $(FIX_CASE_WORK)/sim/*.v >> $(FIX_CASE_WORK)/files.f
	$(FOUR_STATE_SIM) $(FIX_CASE_WORK)/files.f ipe_tb +test=core_reset +seed=1 \
	  +period_ns=$$(python3 -c "import json; print(json.load(open('$(FIX_SRC)/design.json'))['clocks'][0]['period_ns'])") \
	  > $(FIX_CASE_WORK)/core_reset.log 2>&1 || true
	grep -E '^BENCH FAIL [0-9]+: (ring write [0-9a-f]+ to 08 answered 03|STATUS [0-9a-f]+ at the start of a core reset)' \
	  $(FIX_CASE_WORK)/core_reset.log > $(FIX_CASE_WORK)/failures.txt
	head -3 $(FIX_CASE_WORK)/failures.txt
	grep -E '^BENCH FAIL: [0-9]+ errors' $(FIX_CASE_WORK)/core_reset.log

# release 1.7: the same rules on release 1.5, in the grade's work folder, at the grade's period (the start's
# sources, synthesis and database follow from release 1.5's settings): make fix-1ghz-src, -synth, -views,
# -update-views, -checks and -bench-case, and fix-eco-1ghz
FIX_1GHZ_MAKE = $(POWER_1GHZ_MAKE) FIX_WORK=$(PROJECT_DIR)/build/fix_1ghz \
  FIX_SRC_ARGS="--clock core_clk=$(GRADE_PERIOD_NS)" FIX_SIGNOFF_CONFIG=signoff/ipe_1ghz_power.toml FIX_SIGNOFF_OUT=$(PROJECT_DIR)/build/signoff/ipe_1ghz_power \
  FIX_VIEWS_COPY=views/1ghz_power

.PHONY: fix-1ghz-src fix-1ghz-synth fix-eco-1ghz fix-1ghz-views fix-1ghz-update-views fix-1ghz-checks \
        fix-1ghz-bench-case
fix-1ghz-src: power-1ghz-src
	$(FIX_1GHZ_MAKE) fix-src

fix-1ghz-synth fix-1ghz-views fix-1ghz-update-views fix-1ghz-checks fix-1ghz-bench-case: fix-1ghz-%: fix-1ghz-src
	$(FIX_1GHZ_MAKE) fix-$*

fix-eco-1ghz: fix-1ghz-src
	$(FIX_1GHZ_MAKE) fix-eco
