# Releases 1.4 and 1.5: each macro clock gated by the macro's access, as a metal-only ECO on a routed database
# (specification, "Release 1.4: macro clocks gated by their access" and "Release 1.5"). Release 1.4 starts from
# release 1.1, release 1.5 from release 1.3; the patch in eco/ is applied to a copy of the start's sources. The
# defaults below are release 1.4's; the power-1ghz-* targets run the same rules with release 1.5's values in
# the grade's work folder.

POWER_WORK  ?= $(PROJECT_DIR)/build/power
POWER_SRC    = $(POWER_WORK)/src
POWER_BASE_SRC ?= $(ECO_SRC)
POWER_SRC_ARGS ?=
POWER_PATCHES = eco/macro_clock_gate.patch
POWER_SIGNOFF_CONFIG ?= signoff/ipe_power.toml
POWER_SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff/ipe_power
POWER_VIEWS_COPY ?= views/power
METAL_ECO_START ?= $(FUNCTION_ECO_RESULTS)
METAL_ECO_SCAN_CHAINS ?= $(METAL_ECO_START)/scan_chains.rpt
METAL_ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/metal_eco
POWER_REPORTS = $(POWER_WORK)/reports

.PHONY: power-src power-synth metal-eco-plan metal-eco power-views power-update-views power-checks route-changes-case \
        power-kinds power-kinds-case clock-neighbours clock-neighbours-case

# the start's patched copy with the gate enables, and a design description that names it
power-src: $(POWER_SRC)/design.json

$(POWER_SRC)/design.json: $(POWER_BASE_SRC)/design.json $(POWER_PATCHES) scripts/eco_source.py
	rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	cp -r $(addprefix $(POWER_BASE_SRC)/,rtl tb constraints sim) $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do patch -s -p1 -d $(POWER_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix $(patsubst $(PROJECT_DIR)/%,%,$(POWER_SRC)) \
	  --plusargs $(ECO_PLUSARGS) $(POWER_SRC_ARGS) > $@.tmp && mv $@.tmp $@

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

# the metal-only stage (flow/metal_eco.tcl) on the start's routed database; metal-eco-plan stops before routing
# and gives each gate's enable timing with the new connection on the placement estimate, and the clock nets
# near each new wire
metal_eco_run = mkdir -p $(1) $(POWER_REPORTS) && \
	DATABASE=$(METAL_ECO_START)/6_final.odb OUT=$(1) REPORTS=$(POWER_REPORTS) PLAN_ONLY=$(2) \
	KEEP_ACCESS_WIRES=$(METAL_ECO_KEEP_ACCESS_WIRES) \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" RCX_RULES=$(RCX_RULES) \
	SDC=$(POWER_SRC)/constraints/ipe_func.sdc FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_RUN) flow/metal_eco.tcl > $(POWER_REPORTS)/metal_eco$(3).log 2>&1 \
	  || { tail -30 $(POWER_REPORTS)/metal_eco$(3).log; exit 1; }

metal-eco-plan: $(METAL_ECO_START)/6_final.gds $(POWER_SRC)/design.json flow/metal_eco.tcl
	$(call metal_eco_run,$(POWER_WORK)/plan,1,_plan)
	mv $(POWER_REPORTS)/metal_eco.rpt $(POWER_REPORTS)/metal_eco_plan.rpt
	cat $(POWER_REPORTS)/metal_eco_plan.rpt
	$(CLOCK_NEIGHBOURS) --plan $(POWER_REPORTS)/metal_eco_plan.rpt > $(POWER_REPORTS)/clock_neighbours_plan.rpt \
	  || { cat $(POWER_REPORTS)/clock_neighbours_plan.rpt; exit 1; }
	cat $(POWER_REPORTS)/clock_neighbours_plan.rpt

# the clock nets near each new connection, with their slew before and after, and the latest sink; the start's
# tables come from its own checks, the release's from power-checks. A plan without a connection must fail
METAL_ECO_START_CHECKS ?= $(ECO_CHECKS)
CLOCK_NEIGHBOURS = python3 scripts/clock_neighbours.py --def $(METAL_ECO_START)/6_final.def --within-um 0.5 \
  --nets $(METAL_ECO_START_CHECKS)/clock_tree_nets.csv --sinks $(METAL_ECO_START_CHECKS)/clock_sinks.csv
clock-neighbours:
	$(CLOCK_NEIGHBOURS) --plan $(POWER_REPORTS)/metal_eco.rpt --nets-after $(POWER_CHECKS)/clock_tree_nets.csv \
	  --sinks-after $(POWER_CHECKS)/clock_sinks.csv > $(POWER_REPORTS)/clock_neighbours.rpt; \
	  status=$$?; cat $(POWER_REPORTS)/clock_neighbours.rpt; exit $$status

clock-neighbours-case: scripts/clock_neighbours.py
	mkdir -p $(POWER_REPORTS)
	! python3 scripts/clock_neighbours.py --def tests/cases/route_changes/start_clock.def \
	  --plan tests/cases/clock_neighbours/plan_without_places.rpt --nets tests/cases/clock_neighbours/clock_tree_nets.csv \
	  --sinks tests/cases/clock_neighbours/clock_sinks.csv > $(POWER_REPORTS)/clock_neighbours_case.log
	grep -q "^FAIL .*plan_without_places.rpt: no 'places' line" $(POWER_REPORTS)/clock_neighbours_case.log
	python3 scripts/clock_neighbours.py --def tests/cases/route_changes/start_clock.def \
	  --plan tests/cases/clock_neighbours/plan.rpt --nets tests/cases/clock_neighbours/clock_tree_nets.csv \
	  --sinks tests/cases/clock_neighbours/clock_sinks.csv > $(POWER_REPORTS)/clock_neighbours_good.log
	grep -q '^  clk_leaf ' $(POWER_REPORTS)/clock_neighbours_good.log

metal-eco: $(METAL_ECO_RESULTS)/6_final.gds

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_START)/6_final.gds $(POWER_SRC)/design.json flow/metal_eco.tcl \
                                  flow/timing_tables.tcl scripts/route_changes.py
	rm -rf $(METAL_ECO_RESULTS) && mkdir -p $(FLOW_WORK)/logs/asap7/$(TOP)/metal_eco
	$(call metal_eco_run,$(METAL_ECO_RESULTS),0,)
	cp $(METAL_ECO_SCAN_CHAINS) $(METAL_ECO_RESULTS)/scan_chains.rpt
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=metal_eco do-gds
	python3 scripts/route_changes.py $(METAL_ECO_START)/6_final.def $(METAL_ECO_RESULTS)/6_final.def \
	  --max-nets $(METAL_ECO_MAX_NETS) --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes.rpt \
	  || { cat $(POWER_REPORTS)/route_changes.rpt; exit 1; }
	grep -v '^  ' $(POWER_REPORTS)/metal_eco.rpt
	grep -v '^net ' $(POWER_REPORTS)/route_changes.rpt

# the specification's bound on rerouted nets (Release 1.4, The metal-only change)
METAL_ECO_MAX_NETS ?= 60
# release 1.4 routes each access net anew as a whole; release 1.5 keeps its wire and adds the enable's
# connection, since its first run moved 67 neighbours of the long access net of u_ikey2 (specification, Release 1.5)
METAL_ECO_KEEP_ACCESS_WIRES ?= 0

# the wiring check (scripts/route_changes.py) must fail on a case that moves a cell, widens a strap on M9 and
# reroutes a net onto M8, and on one that moves a clock wire alone, and pass on an unchanged layout
route-changes-case: scripts/route_changes.py
	mkdir -p $(POWER_REPORTS)
	! python3 scripts/route_changes.py tests/cases/route_changes/start.def tests/cases/route_changes/changed.def \
	  --max-nets 1 --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes_case.log
	grep -q '^FAIL component moved: u_b ' $(POWER_REPORTS)/route_changes_case.log
	grep -q '^FAIL special net VDD changed' $(POWER_REPORTS)/route_changes_case.log
	grep -q '^FAIL net n2 on M8' $(POWER_REPORTS)/route_changes_case.log
	python3 scripts/route_changes.py tests/cases/route_changes/start.def tests/cases/route_changes/start.def \
	  --max-nets 0 --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes_same.log
	! python3 scripts/route_changes.py tests/cases/route_changes/start_clock.def tests/cases/route_changes/changed_clock.def \
	  --max-nets 1 --held-layers M8 M9 --top-layer M7 > $(POWER_REPORTS)/route_changes_clock.log
	grep -q '^FAIL clock net clk_leaf changed' $(POWER_REPORTS)/route_changes_clock.log
	tail -n 1 $(POWER_REPORTS)/route_changes_clock.log | grep -qx 'FAIL 1 faults'

# hand-off views, tables and own checks of release 1.4, by the base's targets on the ECO database, with the
# grade's view settings (sign-off's extraction, reference registers after it, each output's checked load)
POWER_VIEWS  = $(POWER_WORK)/views
POWER_CHECKS = $(POWER_WORK)/checks
POWER_FINAL = FINAL_RESULTS=$(METAL_ECO_RESULTS) VIEWS=$(POWER_VIEWS) CHECKS=$(POWER_CHECKS) \
  VIEW_SDC_FILES="$(addprefix $(POWER_SRC)/constraints/,$(notdir $(SDC_FILES)))" \
  CHECK_SDC=$(POWER_SRC)/constraints/ipe_func.sdc SCAN_CHAINS_REPORT=$(METAL_ECO_RESULTS)/scan_chains.rpt \
  STAGE_MARGINS=0 SIGNOFF_SPEF_DIR=$(POWER_SIGNOFF_OUT)/parasitics \
  VIEW_EXTRACTION=matched VIEW_REFERENCE_AFTER_PARASITICS=1 VIEW_CHECKED_LOADS=1

power-views: $(METAL_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $(POWER_FINAL) BASE_VIEWS_ONLY=1 views

power-update-views: power-views
	mkdir -p $(POWER_VIEWS_COPY)
	cp $(addprefix $(POWER_VIEWS)/,$(HANDOFF_VIEWS)) $(POWER_VIEWS_COPY)/

power-checks: power-views
	$(MAKE) --no-print-directory $(POWER_FINAL) checks

# power by kind of the start and the metal-only release from their sign-off folders, with each macro's clock-pin
# share of cycles; the bad case has a line that cannot be read
POWER_BEFORE_DIR ?= $(PROJECT_DIR)/build/signoff/ipe_eco
POWER_BEFORE_CONFIG ?= $(ECO_SIGNOFF_CONFIG)
POWER_AFTER_DIR ?= $(POWER_SIGNOFF_OUT)
power-kinds: scripts/power_kinds.py
	mkdir -p $(POWER_REPORTS)
	python3 scripts/power_kinds.py $(POWER_BEFORE_DIR) $(POWER_AFTER_DIR) \
	  --config $(POWER_BEFORE_CONFIG) $(POWER_SIGNOFF_CONFIG) > $(POWER_REPORTS)/power_kinds.rpt; \
	  status=$$?; cat $(POWER_REPORTS)/power_kinds.rpt; exit $$status

power-kinds-case: scripts/power_kinds.py
	mkdir -p $(POWER_REPORTS)
	! python3 scripts/power_kinds.py tests/cases/power_kinds --config $(ECO_SIGNOFF_CONFIG) > $(POWER_REPORTS)/power_kinds_case.log
	grep -q '^FAIL .*instances.tsv:3: cannot read' $(POWER_REPORTS)/power_kinds_case.log

# release 1.5: the same rules on release 1.3, in the grade's work folder (GDS merge with the grade's settings), at
# the grade's period: make power-1ghz-src, -synth, metal-eco-1ghz-plan, metal-eco-1ghz, power-1ghz-views,
# -update-views, -checks and -kinds, and clock-neighbours-1ghz. The rerouted-net bound is release 1.4's
POWER_1GHZ_MAKE = $(GRADE_MAKE) POWER_WORK=$(PROJECT_DIR)/build/power_1ghz POWER_BASE_SRC=$(GRADE_SRC) \
  POWER_SRC_ARGS="--clock core_clk=$(GRADE_PERIOD_NS)" METAL_ECO_START=$(GRADE_WORK)/results/asap7/$(TOP)/eco \
  METAL_ECO_SCAN_CHAINS=$(GRADE_WORK)/reports/asap7/$(TOP)/base/4_cts_scan_chains.rpt METAL_ECO_START_CHECKS=$(GRADE_WORK)/checks \
  POWER_SIGNOFF_CONFIG=signoff/ipe_1ghz_power.toml POWER_SIGNOFF_OUT=$(PROJECT_DIR)/build/signoff/ipe_1ghz_power \
  METAL_ECO_KEEP_ACCESS_WIRES=1 POWER_VIEWS_COPY=views/1ghz_power POWER_BEFORE_DIR=$(GRADE_SIGNOFF_OUT) POWER_BEFORE_CONFIG=$(GRADE_SIGNOFF_CONFIG)
POWER_1GHZ_SIGNOFF_CONFIG = signoff/ipe_1ghz_power.toml

.PHONY: power-1ghz-src power-1ghz-synth metal-eco-1ghz-plan metal-eco-1ghz power-1ghz-views power-1ghz-update-views \
        power-1ghz-checks power-1ghz-kinds clock-neighbours-1ghz
power-1ghz-src: grade-src
	$(POWER_1GHZ_MAKE) power-src

power-1ghz-synth power-1ghz-views power-1ghz-update-views power-1ghz-checks power-1ghz-kinds: power-1ghz-%: power-1ghz-src
	$(POWER_1GHZ_MAKE) power-$*

clock-neighbours-1ghz: power-1ghz-src
	$(POWER_1GHZ_MAKE) clock-neighbours

metal-eco-1ghz-plan: power-1ghz-src
	$(POWER_1GHZ_MAKE) metal-eco-plan

metal-eco-1ghz: power-1ghz-src
	$(POWER_1GHZ_MAKE) metal-eco

# the new enable wires of the two fence gates (yellow) beside the tap net of the fence channel (cyan), drawn from
# release 1.5's routed DEF for the specification (Release 1.5, Clock nets near the new wires)
CHANGE_PICTURE = $(PROJECT_DIR)/build/power_1ghz/picture
CHANGE_PICTURE_AREA = 62 153 90 162
CHANGE_PICTURE_DEF = $(GRADE_WORK)/results/asap7/$(TOP)/metal_eco/6_final.def
.PHONY: power-1ghz-picture
power-1ghz-picture: flow/change_picture.tcl scripts/change_overlay.py
	$(IMAGEMAGICK)
	mkdir -p $(CHANGE_PICTURE) doc/images
	DEF=$(CHANGE_PICTURE_DEF) IMAGE=$(CHANGE_PICTURE)/fences.png AREA="$(CHANGE_PICTURE_AREA)" RESOLUTION=0.01 \
	LEFS="$(CELL_LEFS) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/change_picture.tcl \
	  > $(CHANGE_PICTURE)/picture.log 2>&1 || { tail -20 $(CHANGE_PICTURE)/picture.log; exit 1; }
	python3 scripts/change_overlay.py $(GRADE_WORK)/results/asap7/$(TOP)/eco/6_final.def $(CHANGE_PICTURE_DEF) \
	  --area $(CHANGE_PICTURE_AREA) --resolution 0.01 --clock-nets clock_tap_10_out > $(CHANGE_PICTURE)/overlay.mvg
	convert $(CHANGE_PICTURE)/fences.png -draw "$$(cat $(CHANGE_PICTURE)/overlay.mvg)" -resize 800x \
	  -font DejaVu-Sans-Bold -pointsize 16 -fill black -draw "text 40,150 'u_fence0'" -draw "text 680,150 'u_fence1'" \
	  -fill '#00e0ff' -draw "text 240,140 'clock_tap_10_out'" -fill '#ffe000' \
	  -draw "text 250,18 'new enable wires, at both ends'" -colors 64 -strip doc/images/ipe_1ghz_power_fences.png
