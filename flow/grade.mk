# Release 1.2: release 1.1's function implemented anew at 1,000 MHz on the same outline and pins
# (specification, "Release 1.2: the 1,000 MHz grade"). rtl/, tb/, constraints/ and the flows of releases 1.0
# and 1.1 stay as they are. The grade's sources are release 1.1's patched copy with the constraint patch in
# grade/, and its layout runs the block's flow targets in a work folder of its own, with its own settings.

GRADE_SRC  = $(PROJECT_DIR)/build/grade/src
GRADE_WORK = $(PROJECT_DIR)/build/flow_1ghz
GRADE_PATCHES = grade/constraints.patch
GRADE_PERIOD_NS = 1.0
GRADE_SIGNOFF_CONFIG = signoff/ipe_1ghz.toml

.PHONY: grade-src grade-flow grade-place grade-early grade-views grade-checks grade-update-views

# release 1.1's patched copy with the grade's constraints, and a design description that names it
grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(ECO_SRC)/design.json $(GRADE_PATCHES) scripts/eco_source.py
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb constraints sim) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix build/grade/src --plusargs $(ECO_PLUSARGS) \
	  --clock core_clk=$(GRADE_PERIOD_NS) > $@.tmp && mv $@.tmp $@

# the block's flow targets on the grade's sources, work folder and settings
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(GRADE_WORK) FLOW_CONFIG=$(PROJECT_DIR)/flow/config_1ghz.mk \
  RTL_FILES="$(addprefix $(GRADE_SRC)/rtl/,$(notdir $(RTL_FILES)))" SDC=$(GRADE_SRC)/constraints/ipe_func.sdc \
  SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_SPEF_DIR=$(PROJECT_DIR)/build/signoff/ipe_1ghz/parasitics \
  BASE_VIEWS_ONLY=1 $(GRADE_SETTINGS)

grade-place: grade-src
	$(GRADE_MAKE) synth floorplan place

grade-flow: grade-src
	$(GRADE_MAKE) synth floorplan place cts grt route finish eco

grade-grt: grade-src
	$(GRADE_MAKE) synth floorplan place cts grt

grade-route: grade-src
	$(GRADE_MAKE) synth floorplan place cts grt route finish eco

# the worst path of every endpoint below PATH_SLACK_LIMIT_PS at a stage, sorted into classes
PATH_STAGE ?= place
PATH_SLACK_LIMIT_PS ?= 50
PATH_STAGE_DB = $(if $(filter place,$(PATH_STAGE)),3_place,$(if $(filter cts,$(PATH_STAGE)),4_cts,5_1_grt))
grade-path-classes:
	mkdir -p $(GRADE_WORK)/paths
	DATABASE=$(GRADE_WORK)/results/asap7/$(TOP)/base/$(PATH_STAGE_DB).odb STAGE=$(PATH_STAGE) \
	SDC=$(GRADE_SRC)/constraints/ipe_func.sdc LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SLACK_LIMIT_PS=$(PATH_SLACK_LIMIT_PS) \
	OUT=$(GRADE_WORK)/paths/$(PATH_STAGE).csv PROJECT_DIR=$(PROJECT_DIR) \
	  $(PNR_RUN) flow/path_classes.tcl > $(GRADE_WORK)/paths/$(PATH_STAGE).log 2>&1 \
	  || { tail -20 $(GRADE_WORK)/paths/$(PATH_STAGE).log; exit 1; }
	python3 scripts/path_classes.py $(GRADE_WORK)/paths/$(PATH_STAGE).csv | tee $(GRADE_WORK)/paths/$(PATH_STAGE).rpt

# hand-off views, committed copies and own checks of release 1.2, by the block's targets in the grade's folder
GRADE_VIEWS = $(GRADE_WORK)/views
grade-views: grade-src
	$(GRADE_MAKE) views

grade-update-views: grade-views
	mkdir -p views/1ghz
	cp $(addprefix $(GRADE_VIEWS)/,$(HANDOFF_VIEWS)) views/1ghz/

grade-checks: grade-views
	$(GRADE_MAKE) checks
