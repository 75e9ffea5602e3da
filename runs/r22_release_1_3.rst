Run r22: release 1.3
====================

Run r22 built releases 1.0, 1.1 and 1.3 with ``make signoff NUM_CORES=8
SIGNOFF_ARGS="-j 8 --release"`` from a clean clone of commit bd3a4e1, with an
empty HOME, in 5,484 s, and ``make signoff`` exited 0. The sign-off command
ended::

    SIGNOFF PASS ipe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ipe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ipe_1ghz: 31 passed; not applicable: antenna, levels, faults

No configuration has a row in ``tb/pending`` or ``signoff/pending``, so all
three ran under the release bars, and ``record`` passed on each (16 of 16
items), on ``ipe_1ghz`` against run r21's rows. The independent checks
passed (9 of 9), the hold-margin measuring run on the grade's new settings
among them. The own checks passed on all three databases, the stage margins
on releases 1.0 and 1.3 only, since the functional ECO of release 1.1 has no
stage databases of its own, as in r10. On release 1.3::

    slow     setup_slack     564     7            -0.04  axi_rresp[1]
    fast     setup_slack     564     7            -0.03  axi_rresp[1]
    ipe_slow.lib: 130 outputs, 1040 tables, 0 without the checked load
    minimum period of core_clk: 944.18 ps, limit 1000.00 ps  PASS
    worst setup slack: +55.72 ps at u_refill.in_valid$_SDFF_PP0_/D, 0 of 23361 rows negative  PASS

Releases 1.0 and 1.1 gave the figures of runs r09, r10 and r16 again, and
release 1.3 those of run r21.

Release 1.3 beside releases 1.2 and 1.1
---------------------------------------

Release 1.3 and release 1.1 are from this run, release 1.2 from run r16.
Slack, latency, skew, port registers, power and IR are the sign-off
command's; insertion, clock-net slew and the SLVT share are the own checks'
at SS on the extracted database; the class figures and hold cells come from
``make grade-stage-report PATH_STAGE=final`` on run r21's database, which
this run rebuilt to the same sign-off figures.

===================================== =================== =================== ===================
Figure                                Release 1.1         Release 1.2         Release 1.3
===================================== =================== =================== ===================
``core_clk`` period                   1.111 ns            1.000 ns            1.000 ns
Port budgets, request/result/AXI      500/450/610 ps      450/405/549 ps      500/450/610 ps
Setup slack at SS                     +54.9 ps            +61.3 ps            +55.9 ps
Hold slack at FF                      +13.5 ps            +12.2 ps            +12.5 ps
Worst AXI input path                                      +61.3 ps            +56.6 ps
Worst request input path                                                      +97.8 ps
Worst AXI output path                                                         +58.6 ps
Worst register path                                                           +55.8 ps
Hold cells, 100 worst input paths                                             119, 1.19 a path
Mean clock latency at SS (sign-off)   278.3 ps            290.5 ps            296.5 ps
Latest sink at SS (own)               333.7 ps            341.7 ps            345.9 ps
Clock skew at SS (sign-off)           51.9 ps             46.7 ps             52.5 ps
Worst clock-net slew at SS (own)      54.6 ps             55.3 ps             59.1 ps
Port registers from the mean          19.6 ps             15.6 ps             26.4 ps
SLVT share                            3.6 %               7.9 %               8.0 %
Power, bench workload                 68.1 mW             76.6 mW             76.0 mW
Static IR drop                        0.91 %              1.17 %              1.20 %
Placed instances                      56,586              59,222              58,560
Cell area                             8,216.2 um2         8,485.6 um2         8,293.8 um2
Liberty views against flat timing     0.46 ps             1.25 ps (missed)    0.04 ps
===================================== =================== =================== ===================

The empty cells were not measured on those releases' databases, which were
not rebuilt at their commits. Run r17 gives release 1.2's flow at the new
budgets (-4.8 ps on the AXI inputs at global route, 328 hold cells on the
200 worst input paths). The changes and what each gained are in the
specification (Release 1.3, Results) and in the record of runs r17 to r21.

Not run
-------

No gate-level simulation with delays and no chip-level flat timing with the
views were run. Release 1.2 was not rebuilt; its constraints fail the
present limits by design (design review G13).
