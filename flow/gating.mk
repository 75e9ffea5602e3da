# the own gating check of release 1.4: on the workload, each macro clock rises exactly after a cycle whose
# ce_in was high. the testbench and macro models are release 1.4's copy, which are release 1.1's

GATING_NETLIST      ?= $(FLOW_WORK)/results/asap7/$(TOP)/metal_eco/6_final.v
GATING_BASE_NETLIST ?= $(FLOW_WORK)/results/asap7/$(TOP)/function_eco/6_final.v
GATING_WORK         ?= $(PROJECT_DIR)/build/gating
GATING_STANDIN       = $(GATING_WORK)/standin/6_final.v
GATING_SIM          ?= $(NETLIST_SIM)
GATING_TIME_LIMIT   ?= 900
# two macros whose access differs on the workload; the first is accessed more, so its gate then misses
# rises and the second's gives extra ones
GATING_SWAP         ?= u_ikey0 u_iptr1

CHECK_GATING = python3 scripts/check_gating.py --source $(POWER_SRC) --root $(PROJECT_DIR) --libs $(SLOW_LIBS) \
                 --time-limit $(GATING_TIME_LIMIT)
# a FAIL line for a macro with wrong edges: $(call gating_wrong,MACRO,MISSING,EXTRA), each a regular expression
gating_wrong = '^FAIL gating $(1): [0-9]+ of [0-9]+ checked edges wrong, $(2) missing, $(3) extra, '

.PHONY: check-gating check-gating-case check-gating-unjudged gating-standin

check-gating: power-src scripts/check_gating.py
	mkdir -p $(GATING_WORK)
	$(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --work $(GATING_WORK)/check \
	  > $(GATING_WORK)/check.log 2>&1; status=$$?; cat $(GATING_WORK)/check.log; exit $$status

check-gating-case: power-src scripts/check_gating.py scripts/gating_netlist.py
	mkdir -p $(GATING_WORK)/case_swap
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_BASE_NETLIST) --work $(GATING_WORK)/case_free \
	  > $(GATING_WORK)/case_free.log 2>&1
	test $$(grep -cE $(call gating_wrong,u_\w+,0,[1-9][0-9]*) $(GATING_WORK)/case_free.log) -eq 12
	grep -E $(call gating_wrong,u_\w+,0,[1-9][0-9]*) $(GATING_WORK)/case_free.log
	tail -n 1 $(GATING_WORK)/case_free.log | grep '^FAIL gating: '
	python3 scripts/gating_netlist.py --netlist $(GATING_NETLIST) --out $(GATING_WORK)/case_swap/swapped.v \
	  --swap $(GATING_SWAP)
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_WORK)/case_swap/swapped.v \
	  --work $(GATING_WORK)/case_swap > $(GATING_WORK)/case_swap.log 2>&1
	grep -E $(call gating_wrong,$(word 1,$(GATING_SWAP)),[1-9][0-9]*,[0-9]+) $(GATING_WORK)/case_swap.log
	grep -E $(call gating_wrong,$(word 2,$(GATING_SWAP)),[0-9]+,[1-9][0-9]*) $(GATING_WORK)/case_swap.log
	tail -n 1 $(GATING_WORK)/case_swap.log | grep '^FAIL gating: '

# each case that can't be judged fails, with its own line
check-gating-unjudged: power-src scripts/check_gating.py
	mkdir -p $(GATING_WORK)/unjudged
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_WORK)/unjudged/no_such_netlist.v \
	  --work $(GATING_WORK)/unjudged/missing > $(GATING_WORK)/unjudged/missing.log 2>&1
	grep '^FAIL gating: cannot read the inputs' $(GATING_WORK)/unjudged/missing.log
	! $(CHECK_GATING) --simulator tests/cases/gating/crash_sim.sh --netlist $(GATING_NETLIST) \
	  --work $(GATING_WORK)/unjudged/crash > $(GATING_WORK)/unjudged/crash.log 2>&1
	grep '^FAIL gating the simulation ended with exit -11' $(GATING_WORK)/unjudged/crash.log
	grep '^FAIL gating no report from the monitor' $(GATING_WORK)/unjudged/crash.log
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --time-limit 5 \
	  --work $(GATING_WORK)/unjudged/timeout > $(GATING_WORK)/unjudged/timeout.log 2>&1
	grep '^FAIL gating time-out' $(GATING_WORK)/unjudged/timeout.log
	! $(CHECK_GATING) --simulator $(GATING_SIM) --netlist $(GATING_NETLIST) --reset-edges 1000000 \
	  --work $(GATING_WORK)/unjudged/never_armed > $(GATING_WORK)/unjudged/never_armed.log 2>&1
	test $$(grep -c '^FAIL gating u_\w*: no cycle checked' $(GATING_WORK)/unjudged/never_armed.log) -eq 12

gating-standin: $(GATING_STANDIN)

$(GATING_STANDIN): $(GATING_BASE_NETLIST) scripts/gating_netlist.py
	mkdir -p $(@D)
	python3 scripts/gating_netlist.py --gate --netlist $(GATING_BASE_NETLIST) --out $@ > $(@D)/gating_netlist.log
	cat $(@D)/gating_netlist.log
