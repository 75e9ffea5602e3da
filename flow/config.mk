export DESIGN_NAME     = ipe
export DESIGN_NICKNAME = ipe

# the technology set-up and the shared settings; what follows is this block's own
include $(PROJECT_DIR)/flow/shared_config.mk

# netlist, constraints and memories
export SYNTH_NETLIST_FILES ?= $(FLOW_WORK)/synth/ipe.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/ipe_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
export PRE_FLOORPLAN_TCL       = $(PROJECT_DIR)/flow/core_size.tcl
export CORE_UTILIZATION_TARGET = 0.54
export CORE_ASPECT_TARGET      = 1.6
# repair, clock tree and hold buffers measured on the routed run r06 (repair 429, tree 479, hold 1,011,
# resizing 24 um2)
export CORE_BUFFER_AREA_UM2    = 1945
export CORE_MARGIN_UM          = 2.16
# outline frozen with the RTL, as core_size.tcl derives it from the scan netlist and the allowance above
export CORE_WIDTH_UM           = 254.124
export CORE_HEIGHT_UM          = 159.030
export POST_FLOORPLAN_TCL      = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS          = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H             = M4
export IO_PLACER_V             = M5

# macros, with row keep-outs small enough to leave the channel rows 14 um wide for taps
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_CHANNEL_UM     = 15
export MACRO_EAST_MARGIN_UM = 15
export MACRO_PAIR_GAP_UM    = 0.432
export MACRO_PLACE_HALO     = 0.4 0.54
export MACRO_ROWS_HALO_X    = 0.4
export MACRO_ROWS_HALO_Y    = 0.54

# power grid
export PDN_TCL      = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/post_pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS_CORE    = 15
export PLACE_DENSITY       = 0.45
