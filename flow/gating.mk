# the own gating check: on the workload each macro clock rises exactly after a cycle whose ce_in was high, and
# with scan_en held high early in the first reset at every core_clk edge. the defaults are those of release 1.6,
# the hand-off at 900 MHz; the testbench and macro models come from its source copy

GATING_SOURCE        ?= $(FIX_SRC)
GATING_SOURCE_TARGET ?= fix-src
GATING_NETLIST       ?= $(FLOW_WORK)/results/asap7/$(TOP)/fix_eco/6_final.v
GATING_BASE_NETLIST  ?= $(FLOW_WORK)/results/asap7/$(TOP)/function_eco/6_final.v
GATING_WORK          ?= $(PROJECT_DIR)/build/gating
GATING_STANDIN        = $(GATING_WORK)/standin/6_final.v
GATING_SIM           ?= $(NETLIST_SIM)
GATING_TIME_LIMIT    ?= 900
GATING_STRETCH_EDGES ?= 10
# two macros whose access differs on the workload; the first is accessed more, so its gate then misses
# rises and the second's gives extra ones
GATING_SWAP          ?= u_ikey0 u_iptr1

# release 1.7, the hand-off at 1,000 MHz, against release 1.3's netlist
GATING_1GHZ = GATING_SOURCE=$(PROJECT_DIR)/build/fix_1ghz/src GATING_SOURCE_TARGET= \
  GATING_NETLIST=$(GRADE_WORK)/results/asap7/$(TOP)/fix_eco/6_final.v \
  GATING_BASE_NETLIST=$(GRADE_WORK)/results/asap7/$(TOP)/eco/6_final.v GATING_WORK=$(PROJECT_DIR)/build/gating_1ghz

CHECK_GATING = python3 scripts/check_gating.py --source $(GATING_SOURCE) --root $(PROJECT_DIR) --libs $(SLOW_LIBS) \
                 --time-limit $(GATING_TIME_LIMIT) --stretch-edges $(GATING_STRETCH_EDGES)
# a FAIL line for a macro with wrong edges: $(call gating_wrong,MACRO,MISSING,EXTRA), each a regular expression
gating_wrong = '^FAIL gating $(1): [0-9]+ of [0-9]+ checked edges wrong, $(2) missing, $(3) extra, '
stretch_wrong = '^FAIL stretch $(1): [0-9]+ of [0-9]+ shift edges wrong, $(2) missing, $(3) extra, '

.PHONY: check-gating check-gating-case check-gating-unjudged gating-standin check-gating-1ghz check-gating-1ghz-case

check-gating: $(GATING_SOURCE_TARGET) scripts/check_gating.py
	mkdir -p $(GATING_WORK)
	$(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --work $(GATING_WORK)/check \
	  > $(GATING_WORK)/check.log 2>&1; status=$$?; cat $(GATING_WORK)/check.log; exit $$status

check-gating-case: $(GATING_SOURCE_TARGET) scripts/check_gating.py scripts/gating_netlist.py
	mkdir -p $(GATING_WORK)/case_swap $(GATING_WORK)/case_tied
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_BASE_NETLIST) --work $(GATING_WORK)/case_free \
	  > $(GATING_WORK)/case_free.log 2>&1
	test $$(grep -cE $(call gating_wrong,u_\w+,0,[1-9][0-9]*) $(GATING_WORK)/case_free.log) -eq 12
	grep -E $(call gating_wrong,u_\w+,0,[1-9][0-9]*) $(GATING_WORK)/case_free.log
	! grep '^FAIL stretch ' $(GATING_WORK)/case_free.log
	tail -n 1 $(GATING_WORK)/case_free.log | grep '^FAIL gating: '
	python3 scripts/gating_netlist.py --netlist $(GATING_NETLIST) --out $(GATING_WORK)/case_swap/swapped.v \
	  --swap $(GATING_SWAP)
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_WORK)/case_swap/swapped.v \
	  --work $(GATING_WORK)/case_swap > $(GATING_WORK)/case_swap.log 2>&1
	grep -E $(call gating_wrong,$(word 1,$(GATING_SWAP)),[1-9][0-9]*,[0-9]+) $(GATING_WORK)/case_swap.log
	grep -E $(call gating_wrong,$(word 2,$(GATING_SWAP)),[0-9]+,[1-9][0-9]*) $(GATING_WORK)/case_swap.log
	tail -n 1 $(GATING_WORK)/case_swap.log | grep '^FAIL gating: '
	python3 scripts/gating_netlist.py --netlist $(GATING_NETLIST) --out $(GATING_WORK)/case_tied/tied.v --tie-scan
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_WORK)/case_tied/tied.v \
	  --work $(GATING_WORK)/case_tied > $(GATING_WORK)/case_tied.log 2>&1
	test $$(grep -cE $(call stretch_wrong,u_\w+,$(GATING_STRETCH_EDGES),0) $(GATING_WORK)/case_tied.log) -eq 12
	grep -E $(call stretch_wrong,u_\w+,$(GATING_STRETCH_EDGES),0) $(GATING_WORK)/case_tied.log
	! grep '^FAIL gating ' $(GATING_WORK)/case_tied.log
	tail -n 1 $(GATING_WORK)/case_tied.log | grep '^FAIL gating: '

# each case that can't be judged fails, with its own line
check-gating-unjudged: $(GATING_SOURCE_TARGET) scripts/check_gating.py
	mkdir -p $(GATING_WORK)/unjudged
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_WORK)/unjudged/no_such_netlist.v \
	  --work $(GATING_WORK)/unjudged/missing > $(GATING_WORK)/unjudged/missing.log 2>&1
	grep '^FAIL gating: cannot read the inputs' $(GATING_WORK)/unjudged/missing.log
	! $(CHECK_GATING) --simulator tests/cases/gating/crash_sim.sh --netlist $(GATING_NETLIST) \
	  --work $(GATING_WORK)/unjudged/crash > $(GATING_WORK)/unjudged/crash.log 2>&1
	grep '^FAIL gating the simulation ended with exit -11' $(GATING_WORK)/unjudged/crash.log
	grep '^FAIL gating no report from the monitor' $(GATING_WORK)/unjudged/crash.log
	grep '^FAIL stretch the simulation ended with exit -11' $(GATING_WORK)/unjudged/crash.log
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --time-limit 5 \
	  --work $(GATING_WORK)/unjudged/timeout > $(GATING_WORK)/unjudged/timeout.log 2>&1
	grep '^FAIL gating time-out' $(GATING_WORK)/unjudged/timeout.log
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --reset-edges 1000000 \
	  --work $(GATING_WORK)/unjudged/never_armed > $(GATING_WORK)/unjudged/never_armed.log 2>&1
	test $$(grep -c '^FAIL gating u_\w*: no cycle checked' $(GATING_WORK)/unjudged/never_armed.log) -eq 12
	grep '^FAIL stretch the core reset was held for [0-9]* rising core_clk edges' $(GATING_WORK)/unjudged/never_armed.log
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --stretch-edges 0 \
	  --work $(GATING_WORK)/unjudged/no_stretch > $(GATING_WORK)/unjudged/no_stretch.log 2>&1
	test $$(grep -c '^FAIL stretch u_\w*: no shift edge seen' $(GATING_WORK)/unjudged/no_stretch.log) -eq 12

gating-standin: $(GATING_STANDIN)

$(GATING_STANDIN): $(GATING_BASE_NETLIST) scripts/gating_netlist.py
	mkdir -p $(@D)
	python3 scripts/gating_netlist.py --gate --netlist $(GATING_BASE_NETLIST) --out $@ > $(@D)/gating_netlist.log
	cat $(@D)/gating_netlist.log

check-gating-1ghz: fix-1ghz-src
	$(MAKE) --no-print-directory check-gating $(GATING_1GHZ)

check-gating-1ghz-case: fix-1ghz-src
	$(MAKE) --no-print-directory check-gating-case $(GATING_1GHZ)
