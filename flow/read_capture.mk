# Release 1.4 keeps rdata after a cycle without an access, where release 1.1 gave X, so the bench alone no longer
# shows a U capture that misses its read. A monitor bound into every bank pipeline tests the rule itself, on
# both releases.

READ_CAPTURE_WORK = $(POWER_WORK)/read_capture
READ_CAPTURE_CASES = u_capture_late u_capture_extra

# each simulator run keeps two threads busy, so two runs at a time stay within four
read_capture = READ_CAPTURE_DIR=$(READ_CAPTURE_WORK)/$(1) SIM=$(FOUR_STATE_SIM) SIM_THREADS=1 JOBS=2 \
  scripts/read_capture.sh $(2)

.PHONY: check-read-capture check-read-capture-case

check-read-capture: $(POWER_SRC)/design.json $(ECO_SRC)/design.json
	@status=0; \
	$(call read_capture,power,$(POWER_SRC)) || status=1; \
	echo; \
	$(call read_capture,eco,$(ECO_SRC)) || status=1; \
	exit $$status

# a copy of release 1.4 with a case patch must fail on the monitor's own line (exit 1; 2 means it could not run)
read_capture_case = rm -rf $(READ_CAPTURE_WORK)/$(1)_src && mkdir -p $(READ_CAPTURE_WORK) && \
  cp -r $(POWER_SRC) $(READ_CAPTURE_WORK)/$(1)_src && \
  patch -s -p1 -d $(READ_CAPTURE_WORK)/$(1)_src --no-backup-if-mismatch < tests/cases/read_capture/$(1).patch && \
  { $(call read_capture,$(1),$(READ_CAPTURE_WORK)/$(1)_src) > $(READ_CAPTURE_WORK)/$(1).log; \
    status=$$?; cat $(READ_CAPTURE_WORK)/$(1).log; test $$status -eq 1; } && \
  grep -q '^FAIL read capture .*: no read edge of u_[a-z]*[0-9] in the cycle before' $(READ_CAPTURE_WORK)/$(1).log && \
  grep -q '^FAIL read capture: ' $(READ_CAPTURE_WORK)/$(1).log

# the late capture breaks the bench too; the extra one must fail on the monitor alone
check-read-capture-case: $(POWER_SRC)/design.json $(READ_CAPTURE_CASES:%=tests/cases/read_capture/%.patch)
	$(call read_capture_case,u_capture_late)
	$(call read_capture_case,u_capture_extra)
	! grep '^FAIL run ' $(READ_CAPTURE_WORK)/u_capture_extra.log
