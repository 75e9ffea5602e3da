r02: choice of the context count
================================

The rule is to take, within 8 to 24, the context count nearest 50,000
placed instances among the counts that meet the throughput bar of 10
cycles per lookup. Every count of 12 or more places above 50,000, so the
smallest count that meets the bar is the nearest.

The bench's workload run was repeated with the top-level parameter set to
each count (a copy of the bench with ``ipe #(.CONTEXTS(n))``, four-state
simulator, ``+test=workload +seed=s +period_ns=1.111``, seeds 1 to 8 for 12
to 14, seeds 1 and 2 for the others). The figure is the steady-state cycles
per lookup with every key found in the third run probed.

======== ============================================= ========== ============
Contexts Cycles per lookup, by seed                    Worst      Bar met
======== ============================================= ========== ============
10       11.67, 11.36                                  11.67      no
11       10.83, 10.47                                  10.83      no
12       10.15, 9.79, 10.20, 9.82, 10.22, 10.12,       10.22      no
         9.79, 10.04
13       9.75, 9.41, 9.76, 9.41, 9.80, 9.69, 9.40,     9.80       yes
         9.55
14       9.52, 9.17, 9.52, 9.18, 9.51, 9.41, 9.17,     9.52       yes
         9.29
16       9.12, 9.01                                    9.12       yes
======== ============================================= ========== ============

Twelve contexts miss the bar in five of eight seeds, so ``CONTEXTS`` is set
to 13. The margin is small (9.80 at worst against 10), which agrees with
the plan's note that the rate turns latency-bound below about 12 keys. At
13 contexts synthesis gives 46,929 cells (r03), against 53,524 at 16.
