# Release 1.1: the functional ECO on the routed database of release 1.0 (specification, "Release 1.1:
# the install bit"). rtl/, tb/, constraints/ and the base flow stay as they are; the patches in eco/ are
# applied to a copy under build/, which signoff/ipe_eco.toml describes.

ECO_SRC   = $(PROJECT_DIR)/build/eco/src
ECO_WORK  = $(PROJECT_DIR)/build/eco
ECO_PATCHES = eco/rtl.patch eco/constraints.patch eco/tb.patch eco/tb_survivors.patch
# bench runs and bench files that the patched testbench adds
ECO_PLUSARGS = eco/plusargs
ECO_BENCH_FILES =

.PHONY: eco-src eco-synth function-eco eco-views eco-update-views eco-checks independent-checks mutant-replay \
        mutant-replay-case

# the patched copy: sources, bench, constraints and memory models, and a design description that names them.
# It depends on the block's own files, also under a grade's make call, whose RTL_FILES and SDC name its copy
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard constraints/*.sdc) design.json $(ECO_PATCHES) $(ECO_PLUSARGS) \
                        scripts/eco_source.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix build/eco/src --plusargs $(ECO_PLUSARGS) \
	  $(if $(ECO_BENCH_FILES),--bench-files $(ECO_BENCH_FILES)) > $@.tmp && mv $@.tmp $@

# synthesis of the patched copy, with the base's script, libraries and settings
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))
ECO_SYNTH = $(ECO_WORK)/synth

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/design.json tools/synth.tcl
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(ECO_RTL_FILES)" SYNTH_SDC=$(ECO_SRC)/constraints/ipe_func.sdc NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_RUN) $(ECO_SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) > $(ECO_SYNTH)/synth_cells.rpt

print-%:
	@echo '$($*)'

# the changed endpoints and their new cones, from the two synthesized netlists
$(ECO_WORK)/eco_data.tcl: $(ECO_SYNTH)/$(TOP).v $(SYNTH_DIR)/$(TOP).v scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(SYNTH_DIR)/$(TOP).v --new $(ECO_SYNTH)/$(TOP).v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --lib $(SLOW_LIBS) $(MACRO_LIBS) --tcl $@.tmp > $(ECO_WORK)/eco_patch.rpt
	mv $@.tmp $@
	cat $(ECO_WORK)/eco_patch.rpt

# the ECO stage on the routed database of release 1.0 (flow/function_eco.tcl), then its GDS
FUNCTION_ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/function_eco
ECO_REPORTS = $(ECO_WORK)/reports
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 5

function-eco: $(FUNCTION_ECO_RESULTS)/6_final.gds

$(FUNCTION_ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/eco_data.tcl flow/function_eco.tcl \
                                     flow/timing_tables.tcl flow/clock_cells.tcl
	rm -rf $(FUNCTION_ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(FUNCTION_ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/asap7/$(TOP)/function_eco
	DATABASE=$(ECO_RESULTS)/6_final.odb OUT=$(FUNCTION_ECO_RESULTS) REPORTS=$(ECO_REPORTS) ECO_DATA=$(ECO_WORK)/eco_data.tcl \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" RCX_RULES=$(RCX_RULES) \
	SDC=$(ECO_SRC)/constraints/ipe_func.sdc FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	SCAN_CHAINS=$(STAGE_REPORTS)/4_cts_scan_chains.rpt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DONT_USE_CELLS="$(DONT_USE)" CLOCK_CELLS="$(call tech_cell,CLOCK_CELLS)" \
	FLOP_VT=$(FLOP_VT) PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_RUN) flow/function_eco.tcl > $(ECO_REPORTS)/function_eco.log 2>&1 \
	  || { tail -30 $(ECO_REPORTS)/function_eco.log; exit 1; }
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=function_eco do-gds
	cat $(ECO_REPORTS)/function_eco.rpt | grep -v '^  '

# hand-off views, tables and own checks of release 1.1, by the base's targets on the ECO database
ECO_VIEWS  = $(ECO_WORK)/views
ECO_CHECKS = $(ECO_WORK)/checks
ECO_SDC_FILES = $(addprefix $(ECO_SRC)/constraints/,$(notdir $(SDC_FILES)))
ECO_FINAL = FINAL_RESULTS=$(FUNCTION_ECO_RESULTS) VIEWS=$(ECO_VIEWS) CHECKS=$(ECO_CHECKS) \
  VIEW_SDC_FILES="$(ECO_SDC_FILES)" CHECK_SDC=$(ECO_SRC)/constraints/ipe_func.sdc \
  SCAN_CHAINS_REPORT=$(FUNCTION_ECO_RESULTS)/scan_chains.rpt STAGE_MARGINS=0 \
  SIGNOFF_SPEF_DIR=$(PROJECT_DIR)/build/signoff/ipe_eco/parasitics

eco-views: $(FUNCTION_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(ECO_FINAL) BASE_VIEWS_ONLY=1 views

# make views writes the hand-off views of release 1.1 too; BASE_VIEWS_ONLY=1 keeps to the base's
ifneq ($(BASE_VIEWS_ONLY),1)
views: eco-views
endif

# the committed views of release 1.1, copied from the ones just built
eco-update-views: eco-views
	mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS)/,$(HANDOFF_VIEWS)) views/eco/

eco-checks: eco-views
	$(MAKE) --no-print-directory $(ECO_FINAL) checks

ECO_SIGNOFF_CONFIG = signoff/ipe_eco.toml

# checks that need none of the signed-off layouts (the two stage-margin runs lay out their own), with a tally
# line. A check with a row make:CHECK in signoff/pending is a listed miss: its failure is printed and counted
# apart, and it fails the tally if it passes, since its row must then go
INDEPENDENT_CHECKS = tech-check stage-margins grade-stage-margins bench-four-state eco-reset-x eco-mutants eco-mutants-case \
                     eco-mutants-proof mutant-replay mutant-replay-case check-read-capture check-read-capture-case
independent-checks:
	@passed=0; failed=0; missed=0; \
	for check in $(INDEPENDENT_CHECKS); do \
	  echo "== $$check"; \
	  listed=$$(grep -s "^make:$$check[[:space:]]" signoff/pending); \
	  if $(MAKE) --no-print-directory NUM_CORES=4 $$check; then \
	    if [ -n "$$listed" ]; then failed=$$((failed + 1)); echo "-- $$check: FAILED, passes but is listed in signoff/pending"; \
	    else passed=$$((passed + 1)); echo "-- $$check: passed"; fi; \
	  elif [ -n "$$listed" ]; then missed=$$((missed + 1)); echo "-- $$check: failed, a listed miss (signoff/pending)"; \
	  else failed=$$((failed + 1)); echo "-- $$check: FAILED"; fi; \
	done; \
	echo "independent checks: $$passed passed, $$failed failed, $$missed listed misses"; test $$failed -eq 0

# the survivors of the sign-off mutant draws, each replayed on the patched copy against the patched bench
mutant-replay: eco-src
	scripts/mutant_replay.sh $(sort $(wildcard tests/cases/mutant_replay/*.patch))

# a patch that changes nothing functional must survive, and the replay must then fail
mutant-replay-case: eco-src
	! REPLAY_DIR=$(ECO_WORK)/mutant_replay_case scripts/mutant_replay.sh tests/cases/mutant_replay_unchanged.patch \
	  > $(ECO_WORK)/mutant_replay_case.log 2>&1
	grep "^SURVIVED" $(ECO_WORK)/mutant_replay_case.log

.PHONY: eco-reset-x eco-mutants eco-mutants-case eco-mutants-proof

# four-state reset check of the patched copy, which also reads STATUS after the resets. The base bad
# input and a copy whose install synchronizer has its input left open must fail.
eco-reset-x: eco-src
	RESET_X_DIR=$(ECO_WORK)/reset_x SIM=$(FOUR_STATE_SIM) scripts/reset_x_check.sh --source $(ECO_SRC)
	! RESET_X_DIR=$(ECO_WORK)/reset_x SIM=$(FOUR_STATE_SIM) scripts/reset_x_check.sh --source $(ECO_SRC) --bad-input
	rm -rf $(ECO_WORK)/reset_x_open && cp -r $(ECO_SRC) $(ECO_WORK)/reset_x_open
	patch -s -p1 -d $(ECO_WORK)/reset_x_open < tests/cases/reset_x_install_open.patch
	! RESET_X_DIR=$(ECO_WORK)/reset_x_open/work SIM=$(FOUR_STATE_SIM) scripts/reset_x_check.sh --source $(ECO_WORK)/reset_x_open

# every mutant of the ECO's RTL lines is caught by a bench run or proved equivalent
eco-mutants: eco-src
	scripts/eco_mutants.sh

# a comment-only mutant must survive, so the harness fails while the unmutated copy passes
eco-mutants-case: eco-src
	! ECO_MUTANT_DIR=$(ECO_WORK)/mutants_case scripts/eco_mutants.sh --cases tests/cases/eco_mutant_inert \
	    > $(ECO_WORK)/mutants_case.log 2>&1
	cat $(ECO_WORK)/mutants_case.log
	grep -q "^PASS base" $(ECO_WORK)/mutants_case.log
	grep -qx "SURVIVED comment_only" $(ECO_WORK)/mutants_case.log

# the equivalence proof of the acknowledge delay's reset value, and the same proof on a mutant that
# moves the STATUS bit, which must fail
eco-mutants-proof: eco-src
	scripts/eco_mutants.sh --proof ack_delay_reset_high
	! scripts/eco_mutants.sh --proof ack_delay_reset_high --with tests/cases/eco_mutants/status_bit_six.patch
