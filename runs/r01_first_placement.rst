r01: first full placement at 16 contexts
=========================================

The first complete RTL (commit a5d4e83, ``CONTEXTS`` 16) was synthesized at
the SS corner with LVT, RVT and SLVT cells and taken through the floorplan,
the scan swap, global placement, stitching and detailed placement with
``make synth floorplan place``.

====================================== ===========
Figure                                 Value
====================================== ===========
Synthesized cells (no macros)          53,524
Flip-flops                             11,652
Placed standard cells (no taps)        58,978
Taps                                   6,301
Utilization after placement            52.7 %
WNS / TNS at SS, ideal clocks          +119.4 ps / 0
Worst endpoint                         ``u_residency.g_port[1].pointer[1]``
Scan chains                            15 of 766 or 767, ring chain 159
====================================== ===========

Placement density 0.45 gave better timing than the stock 0.60 over three
placement seeds (mean WNS 87 ps against 38 ps), so 0.45 was kept.

An exploratory run through the flow's stock clock tree and hold repair,
which is not the planned tree and is not built from committed scripts,
added 753 clock buffers and 5,707 hold buffers (65,101 cells), with
latencies of 274 to 304 ps and 30 ps of skew. It was used only to size the
buffer allowance of the floorplan (930 um2).

The placed count is well above the planned 50,000, as finding R10 of the
design review expected, so the context count was measured next (r02).
