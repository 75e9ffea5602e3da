r05: first whole sign-off run
=============================

``signoff run signoff/ipe.toml -j 8`` on the database of r04, both modes,
SS and FF with extracted parasitics and 5% OCV. It took 45 minutes.

.. code-block:: text

   PASS  placement, size, design, structure, grid, parasitics, equiv,
         electrical, slack (36 of 36), corners, lvs, coverage, macros,
         bench, routing, rtl, exceptions, clocks, constrained, sdc, drc,
         mutants, goals
   FAIL  crossings    3 of 5 items passed
   ERROR power        the workload test=workload fails on the final netlist:
                      BENCH FAIL 65052: scan_out ffff in functional mode
   ERROR ir           (the same)
   FAIL  gatesim      11 of 22 items passed (every final-netlist run, same cause)
   ERROR record       no runs/signoff.csv
   figures: setup_slack_ns=0.017424 hold_slack_ns=0.012179 cell_area_um2=8634.7
            wire_length_um=6.0209e+05 bench_cycles_per_lookup=9.73

Causes and fixes:

* The bench checked that ``scan_out`` is low in functional mode. That
  holds in the RTL, where the ports are tied low, but not once the chains are
  stitched, so every run on the final netlist failed, and with it the
  workload that gives the activity for power and IR. The check was removed
  and the interface chapter now says that ``scan_out`` has no meaning in
  functional mode.
* The qualified crossing named the staging registers by their RTL wire
  names. The netlist holds them as ``u_ring.g_order[*].slot`` and
  ``u_ring.g_base[*].*_byte``, which the check drafted as unlisted. The
  entry now names those.
* The record check needs ``runs/signoff.csv``, which a run with
  ``--record`` writes.

The router's 15 markers of r04 did not fail the routing or DRC check.
