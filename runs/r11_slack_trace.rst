r11: trace of the setup slack lost between r07 and r08
======================================================

Sign-off setup slack at core_clk 1.111 ns fell from +95.1 ps (r07, commit
d3468da) to +54.4 ps (r08, commit b89373a). Between the two commits the
clock cells were reserved for the tree, the tree got a repeated trunk, a
slew-bounded H-tree and ``BUFx16f`` buffers, hold repair moved to the scan
inputs with the chains re-stitched after the tree, the flip-flop threshold
became a setting, and the hold margins were measured. This run traces the
loss at global route, where every variant can be built in a few minutes.
Nothing was routed in detail, and the sign-off command was not run.

Each run is a git worktree of the named commit outside the repository, with
``build`` linked to ``/var/cache/trace/build-NAME``, built with ``make
NUM_CORES=4 synth floorplan place cts grt``. Every run and every timing
session used 4 threads. The recorded builds of r07 and r08 used 8, so the
databases here are rebuilds and not those of the records. The flow is
deterministic at a fixed thread count: two rebuilds of b89373a (``r08`` and
``r08-probe``) gave the same global-route database checksum.

Paths were timed with ``$(PNR_RUN)`` on each stage's saved database and SDC,
the SS libraries, ``tech/rc.tcl`` and the estimates from the saved global
routes (``report_checks -path_delay max -format full_clock_expanded -fields
{slew cap input_pins fanout}``), in the same way as the global-route tables
of the final checks. This one-corner session reads the worst slack up to
5.6 ps away from the flow's own stage summary (r07 +35.2 against +40.8 ps,
r08 -37.4 against -36.6 ps).

Cause
-----

The tree is not what cost the slack. On the 31 worst paths that b89373a and
the same commit with r07's tree share, r07's tree starts both clocks about
30 to 40 ps earlier, but the common trunk is shorter, so clock reconvergence
pessimism falls by 8.5 ps and the clock term (capture latency less launch
latency plus pessimism) changes by +1.2 ps on average. Over the 100 worst
paths, the clock term is -26.7 ps in r07 and -24.8 ps in r08. The loss lies
in the data paths, which are 28.6 ps longer on average over the same 100
paths (932.5 against 961.1 ps), in cell delay and not in wire.

The worst paths at global route are set in the last step of the stage. The
router repairs setup first and then hold, and every hold round ends with
detailed placement and an incremental global route, after which no setup
repair follows. In the rebuild of r08 the step cost 78 ps of worst slack
(+41.5 ps after setup repair, -36.6 ps at the end of the stage), against
21 ps in r07. Two paths show how. The pair that is worst at sign-off in r08,
``u_context.older[35]`` to ``u_refill.rready``, stood at +67.1 ps after the
setup repair and then took a hold cell of 109 ps, inserted at global route
by the generic hold repair, which is given no setup margin. The
worst endpoint, ``u_pipe_ikey2.a_data[123]``, had been repaired from
-34.8 ps to beyond the 200 worst, and after the incremental routes of the
hold rounds its one-load net carries 30.4 fF of wire between pins 38 um
apart. An ``a_data`` register of a bank pipeline, in a macro channel, is the
worst endpoint in 14 of the 22 global-route databases of this run.

.. code-block:: text

   build-r08, global route, u_context.older[35] to u_refill.rready
        1    0.60   32.02  108.98 1312.49 v hold12626/Y (HB4xp67_ASAP7_75t_R)
                    47.79    0.10 1339.65 ^ u_refill.rready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                    13.09    0.78 1405.68 ^ u_refill.rready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            15.03 1385.71   clock reconvergence pessimism
                                     2.06   slack (MET)
   build-r07, the same pair
                    44.28    0.10 1137.13 ^ u_refill.rready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                    23.82    1.50 1365.85 ^ u_refill.rready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                             4.79 1335.64   clock reconvergence pessimism
                                   160.97   slack (MET)
   build-r08, global route, worst endpoint
        1   30.93  257.53  152.94 1320.85 ^ _060997_/Y (AO32x2_ASAP7_75t_R)
                   281.08   43.07 1363.91 ^ u_pipe_ikey2.a_data[123]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                   -37.36   slack (VIOLATED)
   build-r08-probe, 200 worst endpoints   before setup repair   after setup repair   after hold repair
       u_pipe_ikey2.a_data[123]           -34.82                not listed           -36.61
       u_refill.rready                    +37.57                +67.10               +2.75

The hold cell ``hold12626`` is absent from the tree-stage database and
present after global route.

How far the last step reaches depends on the netlist and on where the cells
stand, so one build per variant says little. A single change of b89373a
moved the worst slack at global route by up to 91 ps, in either direction,
so every variant was built at three placement densities (``PLACE_DENSITY``
0.45, the setting, and 0.46 and 0.44 on the make command line). Over the
three, r08 is lower than r07 in every build, by 47 ps of worst slack and by
34 ps at the 50th endpoint on average. Only r07's don't-use list brings the
figures back to r07's. With it, synthesis gives r07's netlist exactly, the
placed netlist at 0.45 equals r07's, and the placed worst slack equals r07's
at each density. The netlist alone, with b89373a's
list for the repairs from the floorplan on, recovers about half. r07's tree
and r07's margins recover less, and not in every build. The reserved cells
themselves sit on almost no critical path (r07's 38 clock inverters on data
nets lie on 10 of its 400 worst paths, all through one inverter and none
below +84.6 ps), so the
reservation acts by changing what synthesis and the timing-driven placer and
repairs produce, not through the cells it removes.

Runs
----

The first table gives the worst path of each database. Latencies are the
clock arrivals at the launching and capturing register, and the data delay
runs from the launching clock pin to the endpoint, in ps. Placement times
with ideal clocks. "Pair A" rows time ``u_context.older[35]`` to
``u_refill.rready``. Every global-route row is at density 0.45.

================================= ======================================= ========= ======== ===================================== ======= ======== ======
Run (``build-`` folder)           Commit, change                          Stage     Worst    Endpoint                              Launch  Capture  Data
================================= ======================================= ========= ======== ===================================== ======= ======== ======
r07                               d3468da                                 placement +108.0   u_pipe_ikey3.a_data[27]               ideal   ideal    936.0
r08                               b89373a                                 placement +88.8    u_context.g_context[10].free          ideal   ideal    930.1
r07                               d3468da                                 grt       +35.2    u_pipe_fence1.a_data[29]              305.5   256.1    932.8
r08                               b89373a                                 grt       -37.4    u_pipe_ikey2.a_data[123]              340.2   314.4    1023.7
r07, pair A                       d3468da                                 grt       +161.0   u_refill.rready                       295.4   254.8    841.8
r08, pair A                       b89373a                                 grt       +2.1     u_refill.rready                       351.8   294.7    987.8
r08-dontuse07                     b89373a, r07's ``tech/dont_use.txt``    grt       +38.5    u_context.g_context[3].req_addr[1]    322.3   308.9    1016.4
r08-tree07                        b89373a, r07's tree script and buffers  grt       +19.5    u_pipe_ikey3.a_data[112]              310.4   288.0    991.6
r08-margins07                     b89373a, r07's ``tech/margins.tcl``     grt       +54.3    u_residency.g_port[0].pointer[2]      338.8   302.6    977.1
r08-dontuse07-margins07           b89373a, both of the above              grt       -39.7    u_pipe_ikey1.a_data[82]               332.2   285.4    1040.1
r08-holdkeep-density045           b89373a, hold repair keeps setup margin grt       -36.4    u_pipe_ikey2.a_data[123]              340.2   314.3    1022.8
================================= ======================================= ========= ======== ===================================== ======= ======== ======

r08-tree07 uses r07's tree script with b89373a's two lines that free the
clock cells for the tree builder, and ``BUFx24`` for root, H-tree and gate
root buffers. r08-dontuse07 keeps the reservation at the tree stage, where
the post-tree script reserves the clock cells itself. r08-holdkeep gives the
generic hold repair the stage's setup margin (45 ps at the tree, 20 ps at
global route). It keeps the hold cell off the rready path (pair A +64.6 ps)
but leaves the worst endpoint as it was.

The second table gives the flow's own worst slack at global route at the
three densities, the mean, the slack of the 50th endpoint (mean of the
three), and the worst slack after the global-route setup repair and before
the hold rounds (mean), in ps. The density runs are named by the variant
with ``-density046`` or ``-density044``, and r08-synth07 runs as
``r08-synth07-density045`` and so on.

=========================== =================================== ======= ========= ==============
Variant                     Worst at 0.45 / 0.46 / 0.44         Mean    50th      After setup
                                                                        endpoint  repair
=========================== =================================== ======= ========= ==============
r07 (d3468da)               +40.8 / +40.8 / +63.4               +48.3   79.9      56.3
r08 (b89373a)               -36.6 / +6.2 / +33.9                +1.2    46.2      37.6
r08-dontuse07               +37.8 / +29.7 / +68.3               +45.3   75.6      47.9
r08-synth07, netlist only   -6.4 / +44.1 / +43.1                +26.9   64.0      49.7
r08-tree07                  +19.6 / +45.3 / +28.0               +31.0   61.2      45.0
r08-margins07               +54.5 / -35.0 / +36.1               +18.5   54.7      48.6
r08-holdkeep                -36.6 / +6.6 / +5.7                 -8.1    45.7      43.9
=========================== =================================== ======= ========= ==============

r08-synth07 synthesizes with r07's don't-use list and runs the floorplan and
later stages with b89373a's. The hold rounds at global route cost 8 ps of
worst slack on average in r07 and 36 ps in r08, and from -1 to 87 ps in the
other builds.

Not run
-------

No build went past global route, so nothing here was routed in detail,
filled, taken through the ECO round or extracted, and the sign-off command
and the own checks were not run. The sign-off figures of r07 and r08 are
compared with none of these rebuilds. The pair ``u_context.older[35]`` to
``u_refill.rready`` was seen with a hold cell only in the rebuild at global
route, not in r08's sign-off report. The build r08-dontuse07 carries 28
clock inverters and one SLVT ``BUFx4`` on data nets at global route (counted
on the database), which the clock-only cell rule of the floorplan and scan
target check rejects, but the check was not run on it. Hold at FF was read
only from the stage summaries. Variant (c) changed the margins alone, and
r07's hold procedure without the pin-by-pin repair at the scan and macro
inputs was not built. Three densities bound the spread only roughly, and no
build used another thread count.
