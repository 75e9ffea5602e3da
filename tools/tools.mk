# synthesis, router, simulator and equivalence checker

SYNTH   ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck

# synthesis: $(SYNTH_RUN) OUT_DIR writes OUT_DIR/$(TOP).v and OUT_DIR/stages
SYNTH_RUN = $(SYNTH) $(PROJECT_DIR)/tools/synth.tcl

# router in batch, for the flow's own reports
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# equivalence of a netlist with the RTL: $(EQUIV_RUN) NETLIST WORK_DIR
EQUIV_RUN = $(PROJECT_DIR)/tools/equiv.sh

export SYNTH PNR_EXE SIM EQUIV

# four-state simulation of a file list: $(FOUR_STATE_SIM) FILE_LIST TOP [PLUSARGS], with SEED and SIM_THREADS
# from the environment
FOUR_STATE_SIM = $(PROJECT_DIR)/tools/sim_four_state.sh

# the router stamps the first line of each file that it writes with this, its name and its build; the
# committed views carry the project's own header in its place (scripts/view_header.py)
VIEW_STAMP = generated-by:

# zero-delay four-state simulation of a netlist bench: $(NETLIST_SIM) WORK_DIR TOPS FILE_LIST [PLUSARGS]
NETLIST_SIM = $(PROJECT_DIR)/tools/netlist_sim.sh
