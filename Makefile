PROJECT_DIR := $(CURDIR)
.DEFAULT_GOAL := all
include tools/tools.mk

# the block: its name, sources, constraints, memories and work folder; flow/config.mk holds its
# floorplan, pins, macros and grid, constraints/ its clocks and budgets, signoff/ its limits
TOP       = ipe
NUM_CORES ?= 6
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
SDC       ?= $(PROJECT_DIR)/constraints/ipe_func.sdc
SDC_FILES  = $(wildcard $(dir $(SDC))*.sdc)
SIGNOFF_CONFIG = signoff/ipe.toml
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# the technology set-up and the shared flow settings, which every block includes unchanged
include flow/shared.mk

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(MACRO_LEFS) $(CELL_LEFS)

.PHONY: all synth floorplan place picture routed-picture readme-picture equiv check-floorplan check-floorplan-case early ci-flow ci reset-x \
        bench-four-state model handoff clean-flow
all: ci-flow

STAMP_WORDS_synth = $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE)
$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_FILES) $(DONT_USE_FILE) tools/synth.tcl
$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(DONT_USE_FILE) $(RC_FILE) flow/config.mk flow/shared_config.mk \
                         $(filter-out $(PROJECT_DIR)/flow/config.mk,$(FLOW_CONFIG)) $(FLOORPLAN_INPUTS) \
                         flow/core_size.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/post_pdn.tcl
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha flow/scan_stitch.tcl

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR) $(REPORTS)
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC) NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_RUN) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_counts.py $@ --lef $(CELL_LEFS) $(MACRO_LEFS) > $(REPORTS)/synth_cells.rpt
	cat $(REPORTS)/synth_cells.rpt

# floorplan, macros, taps, power grid and scan flip-flops
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS) $(REPORTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	echo "source $(SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	cp $(FLOW_REPORTS)/core_size.rpt $(REPORTS)/

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb flow/export.tcl
	STAGE=2_floorplan $(EXPORT) > $(REPORTS)/2_floorplan_export.log 2>&1 \
	  || { tail -20 $(REPORTS)/2_floorplan_export.log; exit 1; }

# global placement, scan stitching, repair and legalization
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) place
	cp $(FLOW_REPORTS)/scan_chains.rpt $(REPORTS)/

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb flow/export.tcl
	STAGE=3_place $(EXPORT) > $(REPORTS)/3_place_export.log 2>&1 \
	  || { tail -20 $(REPORTS)/3_place_export.log; exit 1; }
	cat $(REPORTS)/3_place_summary.rpt

# a picture of the layout with the macros outlined and the pins marked by group; openroad draws the layout
# and lists the marks, which ImageMagick then draws over it
IMAGEMAGICK = command -v convert > /dev/null || { apt-get update -qq && apt-get install -y -qq imagemagick; }
draw_picture = DEF=$(1) IMAGE=$(2) ANNOTATION=$(2:.png=.mvg) LEFS="$(CELL_LEFS) $(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init flow/picture.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
  convert $(2) -draw "$$(cat $(2:.png=.mvg))" $(2)

picture: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(RESULTS)/3_place.def flow/picture.tcl
	$(IMAGEMAGICK)
	$(call draw_picture,$(RESULTS)/3_place.def,$@,$(REPORTS)/picture.log)

# the routed layout after the ECO round, with its wires
routed-picture: $(REPORTS)/6_final.png

$(REPORTS)/6_final.png: $(FLOW_WORK)/results/asap7/$(TOP)/eco/6_final.def flow/picture.tcl
	$(IMAGEMAGICK)
	$(call draw_picture,$<,$@,$(REPORTS)/routed_picture.log)

# the small picture in the README: the routed picture scaled down
readme-picture: $(REPORTS)/6_final.png
	$(IMAGEMAGICK)
	mkdir -p doc/images
	convert $< -resize 560x -colors 48 -strip doc/images/ipe_layout.png

# the stitched netlist against the RTL
equiv: $(FLOW_WORK)/equiv/passed

$(FLOW_WORK)/equiv/passed: $(RESULTS)/3_place.def $(STAMPS)/synth.sha tools/equiv.sh
	rm -f $@
	EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	EQUIV_STAGES=$(SYNTH_DIR)/stages NUM_CORES=$(NUM_CORES) \
	  $(EQUIV_RUN) $(RESULTS)/3_place.v $(FLOW_WORK)/equiv
	touch $@

check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) --config flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def

# the check must reject its known-bad case
check-floorplan-case:
	! $(CHECK_FLOORPLAN) --config tests/cases/floorplan_bad/config.mk \
	  --floorplan tests/cases/floorplan_bad/placed.def --placed tests/cases/floorplan_bad/placed.def

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

ci-flow: synth floorplan place check-floorplan equiv early

# every check of a landing, with a tally line
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci_steps.sh

# no control output unknown after reset, and the check rejects its bad input
reset-x:
	SIM=$(FOUR_STATE_SIM) scripts/reset_x_check.sh
	! SIM=$(FOUR_STATE_SIM) scripts/reset_x_check.sh --bad-input

# bench run random at seed 3 in four states over eight scheduling seeds, and its bad input (the core reset
# pin back on the clock edge) must fail
bench-four-state:
	SIM=$(FOUR_STATE_SIM) scripts/four_state_run.sh
	! SIM=$(FOUR_STATE_SIM) scripts/four_state_run.sh --bad-input

model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/murphi/run.sh


clean-flow:
	rm -rf $(FLOW_WORK)

# hand-off views
handoff: views

# clock tree, routing, ECO, views, own checks and sign-off
include flow/backend.mk
include flow/function_eco.mk
include flow/power_eco.mk
include flow/fix_eco.mk
include flow/gating.mk
include flow/read_capture.mk
include flow/activity_shares.mk
include flow/grade.mk
