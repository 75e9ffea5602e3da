# Shared flow settings at the level of the stock flow, included by each block's flow/config.mk before its
# own floorplan, pins, macros and grid; a block sets ADDITIONAL_LEFS and ADDITIONAL_LIBS for its memories
# and changes nothing here.
export PLATFORM = asap7

# cell lists of the technology set-up
TECH_CELLS ?= $(PROJECT_DIR)/tech/cells.mk
include $(TECH_CELLS)
export LAYER_PARASITICS_FILE ?= $(PROJECT_DIR)/tech/rc.tcl

# all three thresholds, synthesis at the slow corner, repair at both
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# slowest threshold voltage of the scan flops, R or L
export FLOP_VT        ?= R

# routing layers: signals on M2 to M7, clocks from M4, M8 and M9 for the supply
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export SKIP_REPORT_METRICS = 1
