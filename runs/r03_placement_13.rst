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
context's ``free`` flag (894 ps of arrival against 1,012 ps required). From
``build/flow/reports/3_place_paths.rpt``:

.. code-block:: text

   Startpoint: u_residency.g_port[0].g_slot[6].slot_tag[0]$_SDFFE_PP0P_
   Endpoint: u_context.g_context[3].free$_SDFF_PP1_
      148.90  148.90 ^ ...slot_tag[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
       24.13  411.68 ^ rebuffer4793/Y (BUFx6f_ASAP7_75t_SL)
       67.00  891.22 ^ _082499_/Y (OAI21xp5_ASAP7_75t_L)
              893.93   data arrival time
      -35.00 1076.00   clock uncertainty
      -64.21 1011.79   library setup time
              117.87   slack (MET)

The placed and stitched netlist was proved equivalent to the RTL with scan held
off, and the floorplan check passed every item.

Not run: the clock tree, hold repair, routing and extraction. The placed
count before the clock tree is 51,435; the clock tree and hold repair will
add several thousand buffers (r01's exploratory run added about 6,500).
