Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at
the SS corner with 5% OCV and 35 ps of uncertainty. Before the clock tree
the clocks are ideal, so hold is not reported. Area is the standard-cell
area without taps and macros. The records below the table give the cause
and the fix.

===== ============ ============================ ========== ========= ======= ====== ======== ===== ================= ============================
Run   Commit       Stage reached                Placed     WNS (ps)  TNS     Hold   Overflow DRC   Cell area (um2)   Record
===== ============ ============================ ========== ========= ======= ====== ======== ===== ================= ============================
r01   a5d4e83      global placement, 16 ctx     58,978     +119.4    0       n/a    n/a      n/a   8,229             First placement, 16 ctx
r02   a5d4e83      bench workload sweep         n/a        n/a       n/a     n/a    n/a      n/a   n/a               Choice of context count
r03   076698f      global placement, 13 ctx     51,435     +117.9    0       n/a    n/a      n/a   7,316             Placement at 13 contexts
===== ============ ============================ ========== ========= ======= ====== ======== ===== ================= ============================

"Placed" counts standard cells after placement, without taps and macros.
Clock tree, routing, extraction and DRC have not been run on a committed
configuration yet, so those columns are empty.
