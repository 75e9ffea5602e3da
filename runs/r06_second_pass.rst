r06: second pass to GDS and whole sign-off
==========================================

Commit c86ac40 (refill classifies stray beats on acceptance, 0.432 um gap
between macro pairs, RC table refitted with the router's extraction):
``make place cts grt route finish eco views`` on 8 threads (about ten
minutes), ``make checks``, and ``signoff run signoff/ipe.toml -j 8
--record`` (35 minutes), which wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, crossings (5 of 5),
         bench, lvs, parasitics, electrical, slack (36 of 36), corners,
         power, macros, routing, coverage, ir, rtl, gatesim (22 of 22),
         exceptions, clocks, constrained, sdc, goals
   FAIL  drc          rule/V6.S.1-2-3: 4 of 'Min. spacing between V6 : 45nm'
                      at (188.68, 30.16) in ipe, ...
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   figures: setup_slack_ns=0.055953 hold_slack_ns=0.008872 power_mw=69.004
            ir_drop_pct=1.62 clock_latency_ns=0.309 clock_skew_ns=0.043
            placed_cells=63961 utilisation_pct=56.6 cell_area_um2=8970.2

============================================ =============== ===============
Figure                                       r04 / r05       r06
============================================ =============== ===============
Setup slack at SS (sign-off)                 +17.4 ps        +56.0 ps
Hold slack at FF (sign-off)                  +12.2 ps        +8.9 ps
Insertion delay, largest sink at SS (own)    340.2 ps        364.3 ps
Skew at SS (own)                             54.0 ps         46.7 ps
GR against extracted, median / p95 (own)     6.09 / 10.60 %  1.40 / 5.13 %
Hold buffers                                 8,819           9,941
Instances without taps and fill              61,375          63,961
Router markers                               15              12
Sign-off checks failed                       5               2
============================================ =============== ===============

The M4 spacing markers between macro pairs are gone with the gap. The
twelve V6 markers remain: below three pointer macros the core grid and the
macro grid both place M6-M7 vias on the same M6 strap, 8 nm apart, and the
DRC deck finds four of them in its sampled windows.

The new mutant survivor is in the refill fix itself: a pointer burst marked
accepted on any address handshake changes only how stray beats on that ID
are classified between its key burst and its pointer address, which no
bench run sends. It needs a directed run.

The largest insertion delay rose over the 350 ps cap. The tap report shows
taps standing up to 92 um from their farthest clock gate, against the
planned 40 um, and r06 carries 1,100 more hold buffers and 1,060 more
repair buffers than r04 under the heavier wire estimates of the refitted
table. The cause has not been isolated further.

The buffers and hold cells of r06 take about 1,810 um2, against the 930
um2 allowance in the outline, so the outline to freeze at 54% is larger
than the current one (about 252 x 158 um with this allowance). The RTL is
not frozen yet.
