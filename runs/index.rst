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
r04   cef1492      GDS, own checks              61,375     +0.8 own  0       +13.2  316 soft 15    8,635             First pass to GDS, 13 ctx
r05   cef1492      whole sign-off on r04        61,375     +17.4     0       +12.2  316 soft 0     8,635             First whole sign-off
r06   c86ac40      GDS and whole sign-off       63,961     +56.0     0       +8.9   219 soft 4     8,970             Second pass and sign-off
r07   d3468da      make signoff, clean clone    62,811     +95.1     0       +13.6  101 soft 0     8,955             Freeze and sign-off pass
r08   b89373a      make signoff, clean clone    56,425     +54.4     0       +13.5  359 soft 0     8,204             Closure and sign-off pass
r09   5884c2f      make signoff and --release   56,425     +54.4     0       +13.5  359 soft 0     8,204             Release 1.0
r10   a22228f      make signoff --release, ECO  56,586     +54.9     0       +13.5  359 soft 0     8,216             Release 1.1
r11   b89373a      global route, 22 rebuilds    n/a        +1.2 mean n/a     n/a    n/a      n/a   n/a               Slack trace r07 to r08
r12   2d92ac4      1 GHz, whole sign-off        57,975     +53.0     0       +12.1  n/a      n/a   n/a               Grade runs r12 to r15
r13   53e7c8a      1 GHz, whole sign-off        59,222     +61.3     0       +12.2  n/a      0     8,486             Grade runs r12 to r15
r13m  53e7c8a      1 GHz, hold margins          n/a        n/a       n/a     n/a    n/a      n/a   n/a               Grade runs r12 to r15
r14   2fa46f7      1 GHz, global route, ECO     n/a        +37.0 own 0       n/a    n/a      n/a   n/a               Grade runs r12 to r15
r15   138cfb2      1 GHz, 500/450/610 ps        n/a        +6.3      0       +9.0   n/a      0     8,475             Grade runs r12 to r15
r16   fec2224      make signoff --release, 3    59,222     +61.3     0       +12.2  n/a      0     8,486             Release 1.2
r17   ae7589d      1 GHz, 500/450/610, GR       n/a        -0.0 own  0       +16.3  n/a      n/a   n/a               Grade runs r17 to r21
r18   4c0394c      1 GHz, GR trials t1 to t4    n/a        +27.6 own 0       +17.9  n/a      n/a   n/a               Grade runs r17 to r21
r19   4c0394c      1 GHz, t1, slack and clocks  n/a        +39.6     0       +14.1  n/a      n/a   n/a               Grade runs r17 to r21
r19b  dce5e28      1 GHz, t1, slack and clocks  n/a        +58.5     0       +14.6  n/a      n/a   n/a               Grade runs r17 to r21
r20   7303263      1 GHz, trials t5 to t8       n/a        +35.8 own 0       +13.3  n/a      n/a   n/a               Grade runs r17 to r21
r21   fbf418c      1 GHz, whole sign-off        58,560     +55.9     0       +12.5  n/a      0     8,294             Grade runs r17 to r21
r22   bd3a4e1      make signoff --release, 3    58,560     +55.9     0       +12.5  n/a      0     8,294             Release 1.3
r23   4cfd3df      Release 1.4, whole sign-off  56,586     +54.9     0       +13.4  n/a      0     8,216             Runs r23 and r24: release 1.4
r24   90d4717      make signoff --release, 4    56,586     +54.9     0       +13.4  n/a      0     8,216             Runs r23 and r24: release 1.4
r25   8814df6      Release 1.5, whole sign-off  58,560     +55.9     0       +12.3  n/a      0     8,294             Runs r25 and r26: release 1.5
r26   8814df6      make signoff --release, 5    58,560     +55.9     0       +12.3  n/a      0     8,294             Runs r25 and r26: release 1.5
r27   f64290d      bench workload, 8 ctx, hold  n/a        n/a       n/a     n/a    n/a      n/a   n/a               Context hold at 8 contexts
r28   b537c85      Releases 1.6, 1.7, sign-off  56,662     +54.9     0       +13.4  n/a      0     8,221             Runs r28 and r29: 1.6, 1.7
r28m  b537c85      stage-margin runs, 2 flows   n/a        n/a       n/a     n/a    n/a      n/a   n/a               Runs r28 and r29: 1.6, 1.7
r29   b537c85      make signoff --release, 5    56,662     +54.9     0       +13.4  n/a      0     8,221             Runs r28 and r29: 1.6, 1.7
===== ============ ============================ ========== ========= ======= ====== ======== ===== ================= ============================

"Placed" counts standard cells after placement, without taps and macros.
From r04 on, "Placed" counts every instance of the final netlist without
taps and fill, WNS and hold are sign-off slack at SS and FF (r04 gives the
flow's own extraction), overflow counts gcell edges over the adjusted
capacity with free tracks left, and DRC counts markers of the sign-off deck
in its sampled windows (r04 gives the router's own count).
Row r10 gives release 1.1, the functional ECO on the routed database of
release 1.0. Release 1.0, rebuilt in the same run, gave r09's row again. The
overflow is that of release 1.0's global route, since the ECO routes only its
own nets, incrementally.
Rows r12 to r15 are the 1,000 MHz grade (release 1.2) before its release
run; r13m is run r13-margins, and r15 ran on commit 138cfb2 with the port
budgets of its record. They share one record, "Runs r12 to r15: the
1,000 MHz grade". Row r16 gives release 1.2; releases 1.0 and 1.1, rebuilt
in the same run, gave the rows of r09 and r10 again.
Rows r17 to r21 take the grade to the requirements' port delays (release
1.3), and share the record "Runs r17 to r21: the grade at the requirements'
port delays". The global-route figures of r18 and the ECO figures of r20
are those of the adopted trial (t1 and t7). Row r22 gives release 1.3;
releases 1.0 and 1.1, rebuilt in the same run, gave the rows of r09 and r10
again.
Rows r23 and r24 give release 1.4, the metal-only change on release 1.1's
routed database, and share the record "Runs r23 and r24: release 1.4".
Releases 1.0, 1.1 and 1.3, rebuilt in run r24, gave the rows of r09, r10
and r21 again.
Rows r25 and r26 give release 1.5, the metal-only change on release 1.3's
routed database, and share the record "Runs r25 and r26: release 1.5".
Releases 1.0, 1.1, 1.4 and 1.3, rebuilt in run r26, gave the rows of r09,
r10, r24 and r21 again.
Row r27 measures the cycles that a context is held on the bench's workload
run at 8 contexts, for the rate floor of the specification.
Rows r28 and r29 give releases 1.6 and 1.7, the functional ECO on the routed
databases of releases 1.4 and 1.5, and share the record "Runs r28 and r29:
releases 1.6 and 1.7"; the figures of r28 are release 1.6's (release 1.7:
58,641 placed, +55.9 ps, +12.3 ps, 8,299 um2). Row r28m is the pair of
stage-margin measuring runs. Releases 1.0, 1.1, 1.3, 1.6 and 1.7, rebuilt
in run r29 with the databases of releases 1.4 and 1.5, gave the rows of
r09, r10, r21 and r28 again.
