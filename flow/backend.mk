# the block's clock tree, routing, ECO, views and own checks; the cells, the RC table and the margins come
# from the technology set-up through flow/shared.mk

# registers of one gate in a region of the core that get a copy of the gate there; 0 copies none
CLOCK_GATE_COPY_MIN ?= 8
CLOCK_TREE_TAPS ?= 32
# the gates that a tap may drive
CLOCK_TAP_MAX_SINKS ?= 16
# leaf clusters of the tree builder
CLOCK_LEAF_SINKS ?= 64
CLOCK_LEAF_DIAMETER_UM ?= 100
CLOCK_TREE_MAX_SKEW ?= 50
CLOCK_TREE_MAX_SLEW ?= 60
CLOCK_GATE_ROOT_BUFFER ?= $(CLOCK_HTREE_BUFFER)
# the clock gate that every gate of the netlist becomes, strong enough for a leaf tree or a macro clock pin
CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_SL
# 0 leaves hold unrepaired before routing and in the ECO, for measuring the stage margins
HOLD_REPAIR ?= 1
# a block's own stage margins, which may raise the generated ones and never lower them
BLOCK_MARGINS ?=
# 1 keeps the stage's setup margin in the last hold repair pass of each stage, which otherwise may spend
# setup slack down to zero
HOLD_KEEPS_SETUP_MARGIN ?= 0
# input ports (patterns, colon-separated) whose capture registers leaf balancing leaves undelayed within the
# window around the mean
CLOCK_INPUT_PORTS ?=
CLOCK_PORT_WINDOW ?= 45
# 1 gives a leaf whose sinks lie on both sides of a macro a second leaf buffer on the far side
CLOCK_LEAF_MACRO_SPLIT ?= 0
# 1 moves each buffer of the tree builder that drives only clock buffers to the centroid of its loads
CLOCK_TREE_BUFFERS_CENTRED ?= 0
CTS_SETTINGS = \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(PROJECT_DIR)/flow/cts.tcl \
  POST_CTS_TCL=$(PROJECT_DIR)/flow/post_cts.tcl \
  BACKEND_SDC=$(SDC) \
  CLOCK_TREE_PORT=core_clk \
  CLOCK_RING_PORT=ring_clk \
  CLOCK_TREE_TAPS=$(CLOCK_TREE_TAPS) \
  CLOCK_GATE_COPY_MIN=$(CLOCK_GATE_COPY_MIN) \
  CLOCK_REPEATER_UM=$(CLOCK_REPEATER_UM) \
  CLOCK_TAP_MAX_SINKS=$(CLOCK_TAP_MAX_SINKS) \
  CLOCK_LEAF_SINKS=$(CLOCK_LEAF_SINKS) \
  CLOCK_LEAF_DIAMETER_UM=$(CLOCK_LEAF_DIAMETER_UM) \
  CLOCK_ROOT_BUFFER=$(CLOCK_HTREE_BUFFER) \
  CLOCK_HTREE_BUFFER=$(CLOCK_HTREE_BUFFER) \
  CLOCK_TAP_BUFFER=$(call tech_cell,CLOCK_ROOT_BUFFER) \
  CLOCK_GATE_ROOT_BUFFER=$(CLOCK_GATE_ROOT_BUFFER) \
  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
  CLOCK_MACRO_BUFFER=BUFx12f_ASAP7_75t_L \
  CLOCK_TREE_MAX_SKEW=$(CLOCK_TREE_MAX_SKEW) \
  CLOCK_TREE_MAX_SLEW=$(CLOCK_TREE_MAX_SLEW) \
  CLOCK_SKEW_WINDOW=50 \
  CLOCK_SKEW_STEP=15 \
  CLOCK_SKEW_BUFFER=BUFx16f_ASAP7_75t_L \
  CTS_BUF_LIST="$(CLOCK_BUFFERS)" \
  HOLD_BUF_CELL=$(HOLD_BUFFER) \
  HOLD_REPAIR=$(HOLD_REPAIR) \
  HOLD_KEEPS_SETUP_MARGIN=$(HOLD_KEEPS_SETUP_MARGIN) \
  CLOCK_INPUT_PORTS="$(CLOCK_INPUT_PORTS)" \
  CLOCK_PORT_WINDOW=$(CLOCK_PORT_WINDOW) \
  CLOCK_LEAF_MACRO_SPLIT=$(CLOCK_LEAF_MACRO_SPLIT) \
  CLOCK_TREE_BUFFERS_CENTRED=$(CLOCK_TREE_BUFFERS_CENTRED) \
  BLOCK_MARGINS=$(BLOCK_MARGINS)

# global and detailed route
ROUTE_SETTINGS = \
  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/global_route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/post_global_route.tcl \
  CLOCK_TRUNK_LAYERS=M6-M7 \
  NET_LAYERS_TCL=$(PROJECT_DIR)/tools/net_layers.tcl \
  SKIP_INCREMENTAL_REPAIR=1 \
  MAX_REPAIR_ANTENNAS_ITER_GRT=5 \
  MAX_REPAIR_ANTENNAS_ITER_DRT=5 \
  FILL_CELLS="$(FILL_CELLS)"

BACKEND_SETTINGS = $(CTS_SETTINGS) $(ROUTE_SETTINGS)

ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/eco
STAGE_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/base
# the final database that views and checks read, and where they go; release 1.1 sets these to its own
FINAL_RESULTS ?= $(ECO_RESULTS)
VIEWS       ?= $(FLOW_WORK)/views
CHECKS      ?= $(FLOW_WORK)/checks
VIEW_SDC_FILES ?= $(SDC_FILES)
CHECK_SDC   ?= $(SDC)
SCAN_CHAINS_REPORT ?= $(STAGE_REPORTS)/4_cts_scan_chains.rpt
# 0 where the stage databases behind the final one are not this flow's (the functional ECO)
STAGE_MARGINS ?= 1
SIGNOFF_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(TOP)/parasitics
SCAN_SIM ?= $(PROJECT_DIR)/tools/scan_sim.sh

.PHONY: cts equiv-cts grt route finish eco views update-views check-liberty compare-spef reference-registers tables checks \
        power-groups ir-map check-cases stage-margins tech-check signoff view-period view-period-case

# clock tree, then setup and hold repair against the built tree
cts: $(RESULTS)/4_cts.odb

STAMP_WORDS_cts = $(BACKEND_SETTINGS)
$(STAMPS)/cts.sha: flow/cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/timing_tables.tcl flow/clock_tree_edits.tcl \
                   flow/hold_repair.tcl flow/clock_cells.tcl tech/cells.mk tech/margins.tcl tech/rc.tcl $(BLOCK_MARGINS)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) $(BACKEND_SETTINGS) do-cts
	cat $(STAGE_REPORTS)/clock_tree.rpt $(STAGE_REPORTS)/4_cts_summary.rpt

# the tree stage's netlist against the RTL with the sign-off equivalence check, since the gate copies first
# appear here; the configuration is the sign-off one with the tree stage's DEF
$(RESULTS)/4_cts.def: $(RESULTS)/4_cts.odb flow/export.tcl
	STAGE=4_cts $(EXPORT) > $(REPORTS)/4_cts_export.log 2>&1 || { tail -20 $(REPORTS)/4_cts_export.log; exit 1; }

equiv-cts: $(RESULTS)/4_cts.def $(SIGNOFF_CONFIG)
	sed -e 's|^def = .*|def = "$(RESULTS)/4_cts.def"|' -e '/^gds = /d' $(SIGNOFF_CONFIG) > $(FLOW_WORK)/ipe_tree_stage.toml
	signoff run $(FLOW_WORK)/ipe_tree_stage.toml --only equiv -j $(NUM_CORES) --out $(FLOW_WORK)/signoff_tree_stage

# global route with its repairs and antenna repair
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/post_global_route.tcl tools/net_layers.tcl
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) $(BACKEND_SETTINGS) do-5_1_grt
	cat $(STAGE_REPORTS)/5_1_grt_summary.rpt

# detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) $(BACKEND_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, report and GDS
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) $(BACKEND_SETTINGS) do-finish
	$(ORFS) $(BACKEND_SETTINGS) do-gds

# ECO round on the routed database, with the sign-off extraction where there is one
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds flow/eco.tcl flow/clock_cells.tcl $(BLOCK_MARGINS)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/$(TOP)/eco
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	DATABASE=$(RESULTS)/6_final.odb OUT=$(ECO_RESULTS) REPORTS=$(REPORTS) \
	SPEF_DIR=$(SIGNOFF_SPEF_DIR) SPEF_SLOW=SS SPEF_FAST=FF TAP_CELL=$(TAP_CELL) \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" RCX_RULES=$(RCX_RULES) \
	SDC=$(SDC) FILL_CELLS="$(FILL_CELLS)" HOLD_BUF_CELL=$(HOLD_BUFFER) HOLD_REPAIR=$(HOLD_REPAIR) \
	DONT_USE_CELLS="$(DONT_USE)" CLOCK_CELLS="$(call tech_cell,CLOCK_CELLS)" PROJECT_DIR=$(PROJECT_DIR) \
	BLOCK_MARGINS=$(BLOCK_MARGINS) HOLD_KEEPS_SETUP_MARGIN=$(HOLD_KEEPS_SETUP_MARGIN) \
	  $(PNR_RUN) flow/eco.tcl > $(REPORTS)/eco.log 2>&1 || { tail -30 $(REPORTS)/eco.log; exit 1; }
	$(ORFS) $(BACKEND_SETTINGS) FLOW_VARIANT=eco do-gds
	grep -E '^(setup|hold|repaired)' $(REPORTS)/eco_summary.rpt

# hand-off views of the final database (flow/views.tcl), each corner and mode in a session of its own:
#   $(TOP).gds            layout, the standard cells' layouts merged (the kit's memories have none)
#   $(TOP).lef            abstract, pins on the floorplan's edges, supply straps on M9
#   $(TOP)_slow.lib       Liberty at SS, written with only the SS libraries loaded
#   $(TOP)_fast.lib       Liberty at FF, written with only the FF libraries loaded
#   $(TOP).v              netlist without taps, fill and decap cells
#   $(TOP)_slow.spef      parasitics for SS (the kit's one extraction model and via resistances, as in sign-off)
#   $(TOP)_fast.spef      parasitics for FF, the same extraction
#   $(TOP)_func.sdc       constraints of each mode, every variable and procedure resolved, read against the
#   $(TOP)_shift.sdc      netlist view alone
# The Liberty views and the SDC are written from the constraints without set_driving_cell, which would count
# the clock port's driver into every arc. The abstract and the two Liberty views are committed in views/
# (make update-views), and sign-off's rebuilt check compares them with the ones built here.
VIEW_HEADER = generated by make views (flow/views.tcl) from the final routed database; do not edit
HANDOFF_VIEWS = $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib
KIT_RC = $(PLATFORM_DIR)/setRC.tcl
# kit: the router's extraction with the kit's rules and via resistances, which releases 1.0 and 1.1 keep.
# matched: sign-off's extractor (openroad) on the final DEF with the same rules and via resistances, which
# gives sign-off's parasitics (integration notes, Hand-off views)
VIEW_EXTRACTION ?= kit
# 1 reads the parasitics before the constraints, so that the SDC's reference registers are picked on the
# extracted clock tree, as sign-off picks them
VIEW_REFERENCE_AFTER_PARASITICS ?= 0
# 1 gives each output's tables in the Liberty views the load that the hand-off SDC puts on the port, timed
# flat in the view's session (scripts/view_load_axis.py)
VIEW_CHECKED_LOADS ?= 0

views: $(VIEWS)/$(TOP).gds

$(VIEWS)/$(TOP).gds: $(FINAL_RESULTS)/6_final.gds flow/views.tcl flow/view_extraction.tcl scripts/view_header.py \
                     scripts/view_load_axis.py $(VIEW_SDC_FILES) $(KIT_RC)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/sdc
	for file in $(VIEW_SDC_FILES); do grep -v '^ *set_driving_cell' $$file > $(VIEWS)/sdc/$$(basename $$file); done
	if [ "$(VIEW_EXTRACTION)" = matched ]; then \
	  LEFS="$(CELL_LEFS) $(MACRO_LEFS)" DEF=$(FINAL_RESULTS)/6_final.def LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  KIT_RC=$(KIT_RC) RCX_RULES=$(RCX_RULES) OUT=$(VIEWS)/$(TOP)_slow.spef \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/view_extraction.tcl > $(VIEWS)/view_extraction.log 2>&1 \
	    || { tail -30 $(VIEWS)/view_extraction.log; exit 1; }; \
	fi
	for view in slow:func fast:func slow:shift; do \
	  corner=$${view%:*}; mode=$${view#*:}; \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; \
	  if [ $$corner = fast ]; then libs="$(FAST_LIBS) $(MACRO_LIBS)"; fi; \
	  DATABASE=$(FINAL_RESULTS)/6_final.odb VIEWS=$(VIEWS) CORNER=$$corner MODE=$$mode LIBS="$$libs" \
	  RCX_RULES=$(RCX_RULES) KIT_RC=$(KIT_RC) TOP=$(TOP) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  VIEW_EXTRACTION=$(VIEW_EXTRACTION) VIEW_REFERENCE_AFTER_PARASITICS=$(VIEW_REFERENCE_AFTER_PARASITICS) \
	  VIEW_CHECKED_LOADS=$(VIEW_CHECKED_LOADS) \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS)/views_$${corner}_$$mode.log 2>&1 \
	    || { tail -30 $(VIEWS)/views_$${corner}_$$mode.log; exit 1; }; \
	done
	python3 scripts/view_header.py --stamp "$(VIEW_STAMP)" --header "$(VIEW_HEADER)" \
	  $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS) $(TOP)_func.sdc $(TOP)_shift.sdc)
	cp $(FINAL_RESULTS)/6_final.gds $@
	ls -l $(VIEWS)

# the committed abstract and Liberty views, copied from the ones just built
update-views: $(VIEWS)/$(TOP).gds
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) views/

# the Liberty views against flat timing of the routed block, each side and corner in a fresh session, and the
# same check on a fast view that holds the slow delays, which must fail. With VIEW_CHECKED_LOADS, every table of
# an output must also hold the load that the hand-off SDC puts on it, which a view with one such table short and
# an SDC with an unreadable set_load must fail
LIBERTY_CHECK = $(CHECKS)/liberty
LIBERTY_TOLERANCE_PS = 1.0
LIBERTY_APART = core_rst_n ring_rst_n
LOAD_AXIS_CASES = tests/cases/view_load_axis
liberty_session = SIDE=$(1) CORNER=$(2) LIBS="$(3)" VIEW_LIB=$(4) DATABASE=$(FINAL_RESULTS)/6_final.odb \
  SPEF=$(VIEWS)/$(TOP)_$(2).spef SDC=$(VIEWS)/$(TOP)_func.sdc WRAPPER=$(LIBERTY_CHECK)/wrapper.v \
  WRAPPER_TOP=$(TOP)_liberty_top WORK=$(5) OUT=$(5)/$(1)_$(2).csv $(PNR_RUN) flow/liberty_check.tcl \
  > $(5)/$(1)_$(2).log 2>&1 || { tail -20 $(5)/$(1)_$(2).log; exit 1; }
check-liberty: $(VIEWS)/$(TOP).gds flow/liberty_check.tcl scripts/check_liberty.py scripts/view_load_axis.py \
               $(wildcard $(LOAD_AXIS_CASES)/*)
	rm -rf $(LIBERTY_CHECK) && mkdir -p $(LIBERTY_CHECK)/bad
	python3 scripts/check_liberty.py wrapper --top $(TOP) $(VIEWS)/$(TOP).v > $(LIBERTY_CHECK)/wrapper.v
	$(call liberty_session,flat,slow,$(SLOW_LIBS) $(MACRO_LIBS),,$(LIBERTY_CHECK))
	$(call liberty_session,flat,fast,$(FAST_LIBS) $(MACRO_LIBS),,$(LIBERTY_CHECK))
	$(call liberty_session,model,slow,,$(VIEWS)/$(TOP)_slow.lib,$(LIBERTY_CHECK))
	$(call liberty_session,model,fast,,$(VIEWS)/$(TOP)_fast.lib,$(LIBERTY_CHECK))
	$(call liberty_session,model,fast,,$(VIEWS)/$(TOP)_slow.lib,$(LIBERTY_CHECK)/bad)
	cp $(LIBERTY_CHECK)/flat_fast.csv $(LIBERTY_CHECK)/bad/
	python3 scripts/check_liberty.py compare $(LIBERTY_CHECK)/bad --corners fast --tolerance $(LIBERTY_TOLERANCE_PS) \
	  --apart $(LIBERTY_APART) > $(LIBERTY_CHECK)/bad/compare.log; test $$? -eq 1
	grep -q '^FAIL fast max_arrival' $(LIBERTY_CHECK)/bad/compare.log
	python3 scripts/view_load_axis.py check $(LOAD_AXIS_CASES)/ipe_slow.lib --sdc $(LOAD_AXIS_CASES)/ipe_func.sdc \
	  > $(LIBERTY_CHECK)/bad/load_axis.log; test $$? -eq 1
	grep -q '^FAIL load axis: scan_out\[1\] ' $(LIBERTY_CHECK)/bad/load_axis.log
	! grep -q '^FAIL load axis: scan_out\[0\] ' $(LIBERTY_CHECK)/bad/load_axis.log
	! python3 scripts/view_load_axis.py check $(LOAD_AXIS_CASES)/ipe_slow.lib --sdc $(LOAD_AXIS_CASES)/unparsed.sdc \
	  > $(LIBERTY_CHECK)/bad/load_axis_unparsed.log 2>&1
	grep -q 'unparsed.sdc:2: cannot read' $(LIBERTY_CHECK)/bad/load_axis_unparsed.log
	status=0; \
	python3 scripts/check_liberty.py compare $(LIBERTY_CHECK) --tolerance $(LIBERTY_TOLERANCE_PS) --apart $(LIBERTY_APART) \
	  > $(LIBERTY_CHECK)/compare.log || status=1; \
	cat $(LIBERTY_CHECK)/compare.log; \
	if [ "$(VIEW_CHECKED_LOADS)" = 1 ]; then \
	  python3 scripts/view_load_axis.py check $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib --sdc $(VIEWS)/$(TOP)_func.sdc \
	    || status=1; \
	else echo "NOT RUN load axes: VIEW_CHECKED_LOADS is 0, so the views keep the driver's axes"; fi; \
	exit $$status

# the hand-off SPEF against sign-off's of the same database at SS: total capacitance and resistance, and the setup
# slack of every endpoint, timed with each SPEF in a session of its own. sign-off's parasitics come from a sign-off
# run on this database, which this target never starts. a copy of the hand-off SPEF with every resistor a quarter
# higher must fail
SPEF_CHECK = $(CHECKS)/spef
SPEF_CAPACITANCE_TOLERANCE = 10
SPEF_RESISTANCE_TOLERANCE = 10
SPEF_SLACK_TOLERANCE_PS = 20
spef_session = DATABASE=$(FINAL_RESULTS)/6_final.odb SDC=$(CHECK_SDC) LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SPEF=$(1) \
  OUT=$(2).csv PROJECT_DIR=$(PROJECT_DIR) $(PNR_RUN) flow/spef_paths.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
compare_spef = python3 scripts/compare_spef.py --handoff $(1) --handoff-paths $(2).csv \
  --signoff $(SIGNOFF_SPEF_DIR)/SS.spef --signoff-paths $(SPEF_CHECK)/signoff_paths.csv \
  --capacitance-tolerance $(SPEF_CAPACITANCE_TOLERANCE) --resistance-tolerance $(SPEF_RESISTANCE_TOLERANCE) \
  --slack-tolerance $(SPEF_SLACK_TOLERANCE_PS)
compare-spef: $(VIEWS)/$(TOP).gds flow/spef_paths.tcl flow/timing_tables.tcl scripts/compare_spef.py \
              tests/cases/spef_resistance_bad.awk
	rm -rf $(SPEF_CHECK) && mkdir -p $(SPEF_CHECK)/bad
	test -s $(SIGNOFF_SPEF_DIR)/SS.spef || { echo "FAIL no sign-off parasitics: $(SIGNOFF_SPEF_DIR)/SS.spef"; exit 1; }
	$(call spef_session,$(SIGNOFF_SPEF_DIR)/SS.spef,$(SPEF_CHECK)/signoff_paths)
	$(call spef_session,$(VIEWS)/$(TOP)_slow.spef,$(SPEF_CHECK)/handoff_paths)
	awk -f tests/cases/spef_resistance_bad.awk $(VIEWS)/$(TOP)_slow.spef > $(SPEF_CHECK)/bad/$(TOP)_slow.spef
	$(call spef_session,$(SPEF_CHECK)/bad/$(TOP)_slow.spef,$(SPEF_CHECK)/bad/handoff_paths)
	$(call compare_spef,$(SPEF_CHECK)/bad/$(TOP)_slow.spef,$(SPEF_CHECK)/bad/handoff_paths) \
	  > $(SPEF_CHECK)/bad/compare.log; test $$? -eq 1
	grep -q '^FAIL resistance' $(SPEF_CHECK)/bad/compare.log
	$(call compare_spef,$(VIEWS)/$(TOP)_slow.spef,$(SPEF_CHECK)/handoff_paths) > $(SPEF_CHECK)/compare.log; \
	  status=$$?; cat $(SPEF_CHECK)/compare.log; exit $$status

# the slow Liberty view's minimum period of core_clk against VIEW_PERIOD_PS, by default the core period of the
# check SDC, and the setup slack of every endpoint in flat timing with the hand-off SPEF, in a session of its own
VIEW_PERIOD_CHECK = $(CHECKS)/view_period
VIEW_PERIOD_PS ?= $(shell sed -n 's/^set core_period *//p' $(CHECK_SDC))
view-period: $(VIEWS)/$(TOP).gds flow/spef_paths.tcl flow/timing_tables.tcl scripts/check_view_period.py
	rm -rf $(VIEW_PERIOD_CHECK) && mkdir -p $(VIEW_PERIOD_CHECK)
	test -n "$(VIEW_PERIOD_PS)" || { echo "FAIL no period limit: VIEW_PERIOD_PS is empty"; exit 1; }
	$(call spef_session,$(VIEWS)/$(TOP)_slow.spef,$(VIEW_PERIOD_CHECK)/handoff_paths)
	python3 scripts/check_view_period.py --liberty $(VIEWS)/$(TOP)_slow.lib --clock core_clk \
	  --limit-ps $(VIEW_PERIOD_PS) --paths $(VIEW_PERIOD_CHECK)/handoff_paths.csv

# the period check must fail on release 1.1's committed slow view against the grade's 1,000 ps, on a table with
# a negative slack, on a view without a minimum period, on a table without endpoints and on one with a line
# that cannot be read
VIEW_PERIOD_CASES = tests/cases/view_period
view_period_case = python3 scripts/check_view_period.py --liberty $(1) --limit-ps $(2) --paths $(VIEW_PERIOD_CASES)/$(3) \
  > $(CHECKS)/cases/view_period/$(4).log; test $$? -eq 1
view-period-case: scripts/check_view_period.py
	rm -rf $(CHECKS)/cases/view_period && mkdir -p $(CHECKS)/cases/view_period
	$(call view_period_case,views/eco/$(TOP)_slow.lib,1000,paths_negative.csv,period)
	grep '^FAIL period: core_clk needs 1074.22 ps' $(CHECKS)/cases/view_period/period.log
	grep '^FAIL slack: 1 of 3 rows below 0 ps' $(CHECKS)/cases/view_period/period.log
	$(call view_period_case,views/eco/$(TOP)_slow.lib,1111,paths_negative.csv,slack)
	grep '^FAIL slack: 1 of 3 rows below 0 ps, the worst -12.40 ps' $(CHECKS)/cases/view_period/slack.log
	! grep '^FAIL period' $(CHECKS)/cases/view_period/slack.log
	$(call view_period_case,$(VIEW_PERIOD_CASES)/no_period.lib,1111,paths_negative.csv,no_period)
	grep '^FAIL liberty: .*no minimum period for core_clk' $(CHECKS)/cases/view_period/no_period.log
	$(call view_period_case,views/eco/$(TOP)_slow.lib,1111,paths_empty.csv,empty)
	grep '^FAIL paths: .*no endpoints' $(CHECKS)/cases/view_period/empty.log
	! grep '^FAIL \(period\|liberty\|slack\)' $(CHECKS)/cases/view_period/empty.log
	$(call view_period_case,views/eco/$(TOP)_slow.lib,1111,paths_unparsed.csv,unparsed)
	grep '^FAIL paths: .*:3: cannot read' $(CHECKS)/cases/view_period/unparsed.log
	! grep '^FAIL \(period\|liberty\|slack\)' $(CHECKS)/cases/view_period/unparsed.log

# clock arrival at the reference registers that the hand-off SDC names, at SS and FF in a session each with the
# hand-off parasitics, beside the clock pins' earliest and latest sink in the Liberty views
REFERENCE_REGISTERS = $(CHECKS)/reference_registers
reference-registers: $(VIEWS)/$(TOP).gds flow/reference_registers.tcl
	rm -rf $(REFERENCE_REGISTERS) && mkdir -p $(REFERENCE_REGISTERS)
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS) $(MACRO_LIBS)"; \
	  if [ $$corner = fast ]; then libs="$(FAST_LIBS) $(MACRO_LIBS)"; fi; \
	  DATABASE=$(FINAL_RESULTS)/6_final.odb CORNER=$$corner LIBS="$$libs" SDC=$(CHECK_SDC) \
	  HANDOFF_SDC=$(VIEWS)/$(TOP)_func.sdc SPEF=$(VIEWS)/$(TOP)_$$corner.spef VIEW_LIB=$(VIEWS)/$(TOP)_$$corner.lib \
	  VIEW_REFERENCE_AFTER_PARASITICS=$(VIEW_REFERENCE_AFTER_PARASITICS) OUT=$(REFERENCE_REGISTERS)/$$corner.csv \
	    $(PNR_RUN) flow/reference_registers.tcl > $(REFERENCE_REGISTERS)/$$corner.log 2>&1 \
	    || { tail -20 $(REFERENCE_REGISTERS)/$$corner.log; exit 1; }; \
	done
	awk 'FNR > 1 || NR == 1' $(REFERENCE_REGISTERS)/slow.csv $(REFERENCE_REGISTERS)/fast.csv > $(REFERENCE_REGISTERS).csv
	column -t -s , $(REFERENCE_REGISTERS).csv | tee $(REFERENCE_REGISTERS).rpt

# endpoint, path and clock tables of the final database on the views' parasitics
tables: $(VIEWS)/$(TOP).gds flow/final_tables.tcl flow/timing_tables.tcl flow/clock_stages.tcl
	rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	DATABASE=$(FINAL_RESULTS)/6_final.odb OUT=$(CHECKS) SDC=$(CHECK_SDC) \
	SPEF_SLOW=$(VIEWS)/$(TOP)_slow.spef SPEF_FAST=$(VIEWS)/$(TOP)_fast.spef \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_RUN) flow/final_tables.tcl > $(CHECKS)/final_tables.log 2>&1 \
	  || { tail -30 $(CHECKS)/final_tables.log; exit 1; }
	DATABASE=$(FINAL_RESULTS)/6_final.odb OUT=$(CHECKS) SDC=$(CHECK_SDC) SPEF_SLOW=$(VIEWS)/$(TOP)_slow.spef \
	SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) flow/clock_stages.tcl > $(CHECKS)/clock_stages.log 2>&1 \
	  || { tail -30 $(CHECKS)/clock_stages.log; exit 1; }

# the project's own checks on the final database
# insertion budget at SS by stage, ps: pin to tap, tap to gate, gate to register (2 ps are kept in reserve)
CLOCK_STAGE_BUDGET ?= 228 10 110
# (the stage margins are judged by make stage-margins, on a flow without post-route repair)
checks: tables flow/liberty_check.tcl scripts/check_liberty.py scripts/check_clock_tree.py scripts/check_clock_stages.py scripts/check_vt_share.py \
        scripts/check_floorplan.py scripts/check_correlation.py scripts/check_scan_shift.py \
        scripts/compare_spef.py
	status=0; \
	python3 scripts/check_clock_tree.py $(CHECKS)/clock_sinks.csv || status=1; \
	python3 scripts/check_clock_stages.py $(CHECKS)/clock_stages.csv $(CHECKS)/clock_tree_nets.csv \
	  --budget $(CLOCK_STAGE_BUDGET) || status=1; \
	python3 scripts/check_vt_share.py $(VIEWS)/$(TOP).v || status=1; \
	$(CHECK_FLOORPLAN) --final $(FINAL_RESULTS)/6_final.def || status=1; \
	python3 scripts/check_correlation.py $(CHECKS)/global_route_paths.csv $(CHECKS)/worst_paths.csv || status=1; \
	if [ "$(STAGE_MARGINS)" = 1 ]; then \
	  python3 scripts/check_block_margins.py --generated tech/margins.tcl $(BLOCK_MARGINS) || status=1; \
	else echo "NOT RUN block margins: no stage databases behind $(FINAL_RESULTS)"; fi; \
	python3 scripts/check_scan_shift.py --netlist $(VIEWS)/$(TOP).v --chains $(SCAN_CHAINS_REPORT) \
	  --work $(CHECKS)/scan --libs $(SLOW_LIBS) --simulator $(SCAN_SIM) || status=1; \
	$(MAKE) --no-print-directory check-liberty || status=1; \
	$(MAKE) --no-print-directory compare-spef || status=1; \
	$(MAKE) --no-print-directory view-period || status=1; \
	exit $$status

# power by group at SS on the final database, with its extraction
power-groups: $(VIEWS)/$(TOP).gds flow/power_groups.tcl
	mkdir -p $(CHECKS)
	DATABASE=$(FINAL_RESULTS)/6_final.odb SDC=$(CHECK_SDC) SPEF_SLOW=$(VIEWS)/$(TOP)_slow.spef SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) flow/power_groups.tcl > $(CHECKS)/power_groups.log 2>&1 || { tail -30 $(CHECKS)/power_groups.log; exit 1; }
	grep -A 10 '^Group' $(CHECKS)/power_groups.log

# static drop by rail and bin of the core from a sign-off output folder, with the current per bin by kind of
# instance; IR_MAP_BEFORE names a second output folder to compare with, and each folder needs its configuration
# for the macros' added power. the bad case must fail on a line it cannot read and on a missing rail
IR_MAP_DIR ?= $(PROJECT_DIR)/build/signoff/$(TOP)
IR_MAP_CONFIG ?= $(SIGNOFF_CONFIG)
IR_MAP_BEFORE ?=
IR_MAP_BEFORE_CONFIG ?=
IR_MAP_BINS ?= 12x8
ir-map: scripts/ir_map.py
	mkdir -p $(CHECKS)/ir_map
	! python3 scripts/ir_map.py tests/cases/ir_map_bad --nets VDD > $(CHECKS)/ir_map/bad_line.log
	grep -q '^FAIL .*VDD.voltage.csv:5: cannot read' $(CHECKS)/ir_map/bad_line.log
	! python3 scripts/ir_map.py tests/cases/ir_map_bad --nets VSS > $(CHECKS)/ir_map/bad_file.log
	grep -q '^FAIL .*VSS.voltage.csv: no such file' $(CHECKS)/ir_map/bad_file.log
	python3 scripts/ir_map.py $(IR_MAP_BEFORE) $(IR_MAP_DIR) $(addprefix --config ,$(IR_MAP_BEFORE_CONFIG) $(IR_MAP_CONFIG)) \
	  --lef $(MACRO_LEFS) --bins $(IR_MAP_BINS) > $(CHECKS)/ir_map/ir_map.txt; \
	  status=$$?; cat $(CHECKS)/ir_map/ir_map.txt; exit $$status

# each check must fail on its bad case
check-cases:
	rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases
	! python3 scripts/ir_map.py tests/cases/ir_map_bad --nets VDD > $(CHECKS)/cases/ir_map_line.log
	grep -q '^FAIL .*VDD.voltage.csv:5: cannot read' $(CHECKS)/cases/ir_map_line.log
	! python3 scripts/ir_map.py tests/cases/ir_map_bad --nets VSS > $(CHECKS)/cases/ir_map_file.log
	grep -q '^FAIL .*VSS.voltage.csv: no such file' $(CHECKS)/cases/ir_map_file.log
	$(MAKE) --no-print-directory view-period-case
	! python3 scripts/check_block_margins.py --generated tech/margins.tcl tests/cases/block_margins_lower.tcl \
	  > $(CHECKS)/cases/block_margins.log
	grep -q '^FAIL hold at grt' $(CHECKS)/cases/block_margins.log
	! python3 scripts/path_classes.py tests/cases/path_classes_unparsed.csv > $(CHECKS)/cases/path_classes.log 2>&1
	grep -q ':3: cannot read' $(CHECKS)/cases/path_classes.log
	cp -r $(TECH_DIR) $(CHECKS)/cases/tech_edited
	sed -i -f tests/cases/tech_hand_edit.sed $(CHECKS)/cases/tech_edited/margins.tcl
	! cmp -s $(TECH_DIR)/margins.tcl $(CHECKS)/cases/tech_edited/margins.tcl
	! python3 scripts/check_tech.py --generated $(TECH_DIR) --committed $(CHECKS)/cases/tech_edited \
	  > $(CHECKS)/cases/tech.log
	grep -q '^FAIL margins.tcl' $(CHECKS)/cases/tech.log
	! python3 scripts/check_clock_tree.py tests/cases/clock_skew_bad.csv
	! python3 scripts/check_clock_stages.py tests/cases/clock_slew_bad/stages.csv tests/cases/clock_slew_bad/nets.csv
	! $(CHECK_FLOORPLAN) --final tests/cases/clock_cell_bad.def > $(CHECKS)/cases/clock_cells.log
	grep -q "^FAIL  .*, 2 on data nets" $(CHECKS)/cases/clock_cells.log
	! python3 scripts/check_vt_share.py tests/cases/vt_share_bad.v
	! python3 scripts/check_correlation.py tests/cases/correlation_bad/global_route.csv tests/cases/correlation_bad/extracted.csv
	python3 scripts/check_stage_margin.py --margins tech/margins.tcl --extracted tests/cases/stage_margin_bad/extracted.csv \
	  --stage cts=tests/cases/stage_margin_bad/cts.csv > $(CHECKS)/cases/stage_margin_setup.log; test $$? -eq 1
	grep '^FAIL setup at cts' $(CHECKS)/cases/stage_margin_setup.log
	! grep '^FAIL hold' $(CHECKS)/cases/stage_margin_setup.log
	python3 scripts/check_stage_margin.py --margins tech/margins.tcl --extracted tests/cases/stage_margin_bad_hold/extracted.csv \
	  --stage cts=tests/cases/stage_margin_bad_hold/cts.csv --stage grt=tests/cases/stage_margin_bad_hold/grt.csv \
	  > $(CHECKS)/cases/stage_margin_hold.log; test $$? -eq 1
	grep '^FAIL hold at cts' $(CHECKS)/cases/stage_margin_hold.log
	grep '^FAIL hold at grt' $(CHECKS)/cases/stage_margin_hold.log
	! grep '^FAIL setup' $(CHECKS)/cases/stage_margin_hold.log
	! python3 scripts/stage_margins.py --margins tech/margins.tcl --allowance $(MARGIN_ALLOWANCE) \
	  --extracted tests/cases/stage_margin_bad/extracted.csv --stage cts=tests/cases/stage_margin_bad/cts.csv \
	  > $(CHECKS)/cases/stage_margins_setup.log
	grep '^FAIL setup at cts: [0-9]* ps needed, 45 ps in use' $(CHECKS)/cases/stage_margins_setup.log
	! grep '^FAIL hold' $(CHECKS)/cases/stage_margins_setup.log
	! python3 scripts/stage_margins.py --margins tech/margins.tcl --allowance $(MARGIN_ALLOWANCE) \
	  --extracted tests/cases/stage_margin_bad_hold/extracted.csv --stage cts=tests/cases/stage_margin_bad_hold/cts.csv \
	  --stage grt=tests/cases/stage_margin_bad_hold/grt.csv > $(CHECKS)/cases/stage_margins_hold.log
	grep '^FAIL hold at cts: [0-9]* ps needed, 14 ps in use' $(CHECKS)/cases/stage_margins_hold.log
	grep '^FAIL hold at grt: [0-9]* ps needed, 18 ps in use' $(CHECKS)/cases/stage_margins_hold.log
	! grep '^FAIL setup' $(CHECKS)/cases/stage_margins_hold.log
	! python3 scripts/check_scan_shift.py --netlist tests/cases/scan_broken/ipe.v \
	  --chains tests/cases/scan_broken/scan_chains.rpt --work $(CHECKS)/cases/scan --libs $(SLOW_LIBS) \
	  --simulator $(SCAN_SIM)

# the measuring run of the stage margins: the flow in a work folder of its own with hold left unrepaired before
# routing and no post-route repair (no ECO round), its routed database timed on sign-off's extraction. The
# stage-margin check (scripts/check_stage_margin.py) fails when an endpoint that met a stage's setup or hold
# margin fails after extraction; the measurement (scripts/stage_margins.py) fails when the margin that it
# measures exceeds the one in use. The allowance is argued in the technology chapter
MARGIN_WORK = $(PROJECT_DIR)/build/flow-margins
MARGIN_ALLOWANCE = 7
MARGIN_STAGES = --stage cts=$(MARGIN_WORK)/reports/asap7/$(TOP)/base/4_cts_endpoints.csv \
  --stage grt=$(MARGIN_WORK)/reports/asap7/$(TOP)/base/5_1_grt_endpoints.csv
stage-margins:
	$(MAKE) FLOW_WORK=$(MARGIN_WORK) HOLD_REPAIR=0 FINAL_RESULTS=$(MARGIN_WORK)/results/asap7/$(TOP)/base \
	  VIEW_EXTRACTION=matched BASE_VIEWS_ONLY=1 synth floorplan place cts grt route finish views tables
	status=0; \
	python3 scripts/check_stage_margin.py --margins tech/margins.tcl $(BLOCK_MARGINS) \
	  --extracted $(MARGIN_WORK)/checks/endpoints.csv $(MARGIN_STAGES) > $(MARGIN_WORK)/stage_margin_check.rpt \
	  || status=1; \
	cat $(MARGIN_WORK)/stage_margin_check.rpt; \
	python3 scripts/stage_margins.py --margins tech/margins.tcl $(BLOCK_MARGINS) --allowance $(MARGIN_ALLOWANCE) \
	  --extracted $(MARGIN_WORK)/checks/endpoints.csv $(MARGIN_STAGES) > $(MARGIN_WORK)/stage_margins.rpt \
	  || status=1; \
	cat $(MARGIN_WORK)/stage_margins.rpt; \
	exit $$status

# from a clean checkout to GDS: releases 1.0, 1.1 and 1.3 (the grade) with their views, the databases of releases
# 1.4 and 1.5 that the hand-offs start from, and the hand-offs, release 1.6 at 900 MHz and release 1.7 at
# 1,000 MHz, with their views. Then the sign-off command on releases 1.0, 1.1, 1.6, 1.3 and 1.7, each followed by
# the own checks of its database; the checks that need no layout run beside them (independent-checks).
# SIGNOFF_ARGS passes options such as -j 8 --record
SIGNOFF_ARGS ?=
INDEPENDENT_LOG = $(PROJECT_DIR)/build/independent_checks.log
signoff:
	$(MAKE) ci-flow
	$(MAKE) cts grt route finish eco views eco-src function-eco eco-views
	$(MAKE) power-src power-synth metal-eco fix-src fix-synth fix-eco fix-views
	$(MAKE) grade-flow grade-views
	$(MAKE) power-1ghz-src power-1ghz-synth metal-eco-1ghz fix-1ghz-src fix-1ghz-synth fix-eco-1ghz fix-1ghz-views
	rm -f $(INDEPENDENT_LOG) $(INDEPENDENT_LOG).rc
	status=0; \
	{ $(MAKE) --no-print-directory independent-checks > $(INDEPENDENT_LOG) 2>&1; echo $$? > $(INDEPENDENT_LOG).rc; } & \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	signoff run $(FIX_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) fix-checks power-kinds check-gating check-gating-case check-gating-unjudged activity-shares || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) grade-checks || status=1; \
	signoff run $(POWER_1GHZ_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) fix-1ghz-checks power-1ghz-kinds check-gating-1ghz check-gating-1ghz-case activity-shares-1ghz || status=1; \
	wait; cat $(INDEPENDENT_LOG); \
	test "$$(cat $(INDEPENDENT_LOG).rc 2>/dev/null)" = 0 || status=1; \
	exit $$status
