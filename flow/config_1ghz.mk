# Release 1.2, the 1,000 MHz speed grade: the block's settings (flow/config.mk), with the changes that the
# specification's section "Release 1.2: the 1,000 MHz grade" argues from the path reports. The outline, pins,
# macros and grid are release 1.0's.
include $(PROJECT_DIR)/flow/config.mk

# every signal pin where release 1.1 has it, from the table that make grade-pins writes
export IO_CONSTRAINTS = $(PROJECT_DIR)/grade/pins.tcl
