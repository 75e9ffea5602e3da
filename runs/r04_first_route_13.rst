r04: first pass to GDS at 13 contexts
=====================================

The scripts of commit cef1492 (the back end and the macro placement) on the r03
placement: ``make place cts grt route finish eco views``, then ``make
checks`` on 4 threads and a whole ``signoff run signoff/ipe.toml`` on 8
(r05). The back end took about five minutes.

Clock tree
----------

The root buffer beside the south-west pin drives the M6/M7 trunk and H-tree
to 16 taps, every gated net is built by the tree builder below its tap, the
macro clocks hang on the register tree, and leaf buffers balance the rest.
The whole clock network is SLVT, because with LVT the insertion delay came
to about 377 ps against the 350 ps cap in the back end's trial runs.

From ``make checks`` (``scripts/check_clock_tree.py``), at SS on the
extracted database:

.. code-block:: text

   clock      group    sinks   min_ps   max_ps  skew_ps
   core_clk   all      10506    286.3    340.2     54.0
   core_clk   free       647    294.3    317.9     23.7
   core_clk   gated     9847    286.3    340.2     54.0
   core_clk   macro       12    296.6    314.5     17.9
   ring_clk   all        159     96.2    122.2     26.0
   PASS clock skew and insertion delay

Figures by stage
----------------

================================= ============ ============ ===============
Figure                            Clock tree   Global route Final (own RC)
================================= ============ ============ ===============
Setup WNS at SS                   +17.5 ps     +54.4 ps     +0.8 ps
Hold WNS at FF                    +24.8 ps     +15.9 ps     +13.2 ps
Clock buffers                     1,013        1,300        1,300
Hold buffers (HB4xp67)            8,397        8,819        8,819
Repair buffers                    4,466        4,465        4,465
SLVT share                        1.8 %        2.3 %        2.3 %
================================= ============ ============ ===============

Global routing left 316 gcell edges over the adjusted capacity, all with
free tracks (no hard overflow). The router left 15 markers: 12 V6 cut
spacing markers on VDD vias below three pointer macros, and 3 M4 spacing
markers where the backs of neighbouring macro pairs stand 20 nm apart.

The final netlist holds 61,375 instances, without taps and fill.
Most of the hold buffers sit in front of scan inputs, which the 25 ps hold
margin of the clock-tree stage asks for.

Own checks
----------

========================================== ======================== ========
Check                                      Figure                   Result
========================================== ======================== ========
Skew and insertion delay at SS             54.0 ps, 340.2 ps        pass
SLVT share of instances                    2.3 %                    pass
GR against extracted delay, 1,000 paths    median 6.09 %, p95 10.60 % fail
Endpoints passing their tree margin        0 of 22,794 fail later   pass
Scan shift through all 16 chains           699/700 core, 159 ring   pass
========================================== ======================== ========

The correlation fails because the global-route estimates run about 5.5%
low: the fitted RC table's capacitance is short of extraction on this
block. Scaling every layer's capacitance by 1.15 gave a median of 1.9% and
a 95th percentile of 6.2% in a back-end trial, so the fit is being redone
from the extraction itself rather than scaled.
