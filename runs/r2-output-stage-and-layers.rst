r2: output stage without its clock gate, the frozen outline and global-route layers
=====================================================================================

Run
---

r2 takes the RTL of commit 9865303 through synthesis (s8), floorplan, placement, the clock tree and global route,
in ``build/flow_r2`` with 6 threads for placement and 8 for the tree. It has three changes against r1:

1. RTL (reason: the worst setup endpoint of r1 after the tree, -193.6 ps, and ``runs/r1-first-route.rst``). The
   output register loads under an enable instead of behind the clock gate ``u_out_gate``. ``out_ready`` fed that
   gate's enable directly, and the gate is clocked about 180 ps before the registers it gates, so the port's
   input delay left that much less. The bench run r2_function (``signoff run --only
   lock,design,bench,coverage,mutants``) gave the same figures as before: 4,149 cycles a symbol, latency 3,347
   cycles, no stall, coverage passed (1,119 points), mutants 28 of 30 and 17 of 20 in control.
2. Floorplan: the outline of the RTL freeze is set in sites and rows (``FROZEN_CORE_SITES`` = 5,403,
   ``FROZEN_CORE_ROWS`` = 828 in ``flow/floorplan.mk``), so that the layout keeps it whatever the cell count.
   ``make check-floorplan`` checks it (item ``outline``); it failed once with 820 rows set.
3. Global route: ``flow/grt_layers.tcl`` holds back more of M2 to M4 (0.50, 0.40, 0.30) and less of M5 and M6
   (0.15), so that wires climb. On r1's tree database, a test global route had no overflow, 29% less demand on M2
   and 64% and 73% more on M5 and M6, in 154 s.

Figures
-------

Flow reports, SS, flow constraints, as in ``runs/r1-first-route.rst``.

============================  ============================  ==========================
Step                          r2                            r1
============================  ============================  ==========================
synthesis                     169,070 cells, 15,279         169,315 cells (s4)
                              flops, 20,867.7 um2, SLVT
                              15.9%, 80 clock gates,
                              22.5 min
floorplan utilization         47.0% on the frozen outline   47% (sized by the flow)
placement, after its repair   -40.6 ps, TNS -1.06 ns,       -84.1 ps, TNS -20.9 ns,
                              84 endpoints (flow's          748 endpoints
                              estimate; 43 min)             (``make place-report``)
clock tree, setup             -94.2 ps, TNS -28.7 ns        -182.9 ps, TNS -60.5 ns
clock tree, hold              -147.8 ps before, +8.9 ps     +10.0 ps at global route
                              after 5,429 hold buffers      after 5,598
setup skew                    283 ps                        not taken
global route                  no overflow; M2 45.6%, M3     no overflow, 27.2%
                              38.7%, M4 37.6%, M5 18.1%,
                              M6 18.1%, M7 1.7%, all
                              27.4%; 1,561,651 um of wire
============================  ============================  ==========================

The placement figure of r2 is the flow's own estimate after its repair, not ``make place-report``; that report was
started and lost with the machine, as were the repair after global route and everything later. The setup figure
after the tree halved against r1; what is left is logic depth in the Winograd array (s7) and the gated branches.

A probe that was rejected
-------------------------

On r1's tree database, buffers were put ahead of the clock pins of the clock gates so that each gate's clock
arrives at the mean arrival of its registers less the free registers' median: 7 gates, 8 BUFx4 (27.8 ps a stage).
In the probe's own timing session, setup went from -153.6 to -180.7 ps and hold lost 16 ps, so the script was not
kept. The gated branches need gates cloned beside their register groups, not delay ahead of one gate.

Where the lane index path lies
------------------------------

The worst path of r1 at SS (-152 ps) starts at the serializer's gated ``lane_clock`` registers, which are clocked
about 143 ps early (their gate at 233 ps), and runs through a 10-bit multiply of ``base`` by ``pick_digit`` from
``write_select``.
