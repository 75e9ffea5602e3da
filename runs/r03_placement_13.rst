r03: placement at 13 contexts
=============================

``CONTEXTS`` 13 (r02), ``make synth floorplan place check-floorplan equiv``
on 6 threads.

====================================== =============== ===============
Figure                                 r01 (16)        r03 (13)
====================================== =============== ===============
Synthesized cells (no macros)          53,524          46,929
Flip-flops                             11,652          10,653
Core (derived at 54 %)                 252.8 x 158.0   247.8 x 155.0
Placed standard cells (no taps)        58,978          51,435
Taps                                   6,301           6,171
Cell area (no taps, macros) um2        8,229           7,316
Utilization after placement            52.7 %          52.4 %
WNS / TNS at SS, ideal clocks          +119.4 / 0 ps   +117.9 / 0 ps
Core scan chains                       766 to 767      699 to 700
Ring scan chain                        159             159
====================================== =============== ===============

The worst path runs from a residency slot tag through the miss decision to a
context's ``free`` flag (894 ps of arrival against 1,012 ps required). The
placed and stitched netlist was proved equivalent to the RTL with scan held
off, and the floorplan check passed every item.

Not run: the clock tree, hold repair, routing and extraction. The placed
count before the clock tree is 51,435; the clock tree and hold repair will
add several thousand buffers (r01's exploratory run added about 6,500).
