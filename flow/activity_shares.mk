# each macro's access share in the activity of sign-off's power run, beside the gating check's counts.
# it can be included by the Makefile or run alone: make -f flow/activity_shares.mk activity-shares

PROJECT_DIR      ?= $(CURDIR)
ACTIVITY_DIR     ?= $(PROJECT_DIR)/build/signoff/ipe_power
ACTIVITY_GATING  ?= $(PROJECT_DIR)/build/gating/check.log
ACTIVITY_REPORTS ?= $(PROJECT_DIR)/build/power/reports
ACTIVITY_CASES    = tests/cases/activity_shares

.PHONY: activity-shares activity-shares-case activity-shares-1ghz

activity-shares: scripts/activity_shares.py
	mkdir -p $(ACTIVITY_REPORTS)
	python3 scripts/activity_shares.py $(ACTIVITY_DIR) --gating $(ACTIVITY_GATING) \
	  > $(ACTIVITY_REPORTS)/activity_shares.rpt; status=$$?; cat $(ACTIVITY_REPORTS)/activity_shares.rpt; exit $$status

# an activity line with one value, and a macro without its clock pin, must each fail on their own line
activity-shares-case: scripts/activity_shares.py
	mkdir -p $(ACTIVITY_REPORTS)
	! python3 scripts/activity_shares.py $(ACTIVITY_CASES)/unreadable \
	  > $(ACTIVITY_REPORTS)/activity_shares_unreadable.log
	grep -q '^FAIL .*/activity.tcl:8: cannot read' $(ACTIVITY_REPORTS)/activity_shares_unreadable.log
	! python3 scripts/activity_shares.py $(ACTIVITY_CASES)/missing_macro \
	  > $(ACTIVITY_REPORTS)/activity_shares_missing_macro.log
	grep -q '^FAIL .*/activity.tcl: u_filter1: no clk' $(ACTIVITY_REPORTS)/activity_shares_missing_macro.log

# release 1.5's sign-off activity beside its gating check
activity-shares-1ghz:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ACTIVITY_DIR=$(PROJECT_DIR)/build/signoff/ipe_1ghz_power \
	  ACTIVITY_GATING=$(PROJECT_DIR)/build/gating_1ghz/check.log ACTIVITY_REPORTS=$(PROJECT_DIR)/build/power_1ghz/reports \
	  activity-shares
