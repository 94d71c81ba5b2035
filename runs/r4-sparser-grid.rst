r4: a power grid with half the via stacks
==========================================

Run
---

r4 repeats r3 from the power grid on, in ``build/flow_r4`` with the synthesis and floorplan of r3, 12 threads,
with two changes:

1. Power grid: the M9 stripe pairs stand 56 M7 periods (10.75 um) apart instead of 28, so the stacks from the
   rails to M9 are half as many. Reason: the grid of r3 had 42,331 stacks with pads on M4 to M8, one every
   5.4 um along each rail, and the first detailed-route iteration of r3 left 66,265 violations, M2 end-of-line
   keep-outs and M6 spacing first (``runs/r3-layout.rst``).
2. The tree step reorders scan chain ends onto the port registers' clock (``flow/chain_end_clock.tcl``), now in
   the flow itself.

Figures
-------

Flow reports at SS with the flow constraints.

=====================================  ==============================  ==============================
Step                                   r4                              r3
=====================================  ==============================  ==============================
placement, after repair                -84.0 ps, TNS -6.3 ns, 366      -75.7 ps, TNS -7.8 ns, 418
                                       endpoints                       endpoints
tree, setup before and after repair    -166.4 ps, -118.4 ps            -160.4 ps, -141.2 ps
tree, hold                             -191.3 ps before, -22.1 ps      -150.9 ps before, -19.4 ps
                                       after 14,250 buffers            after 13,850 buffers
global route                           no overflow, 28.6%,             no overflow, 29.3%,
                                       1,641,211 um                    1,660,102 um
after its repair                       setup -162.2 ps, TNS -69.1 ns;  setup -164.5 ps, TNS -91.0 ns;
                                       hold +25.0 ps, 610 buffers      hold +2.6 ps, 607 buffers
first detailed-route iteration         57,086 violations, 28.9 min     66,265 violations, 32.4 min
=====================================  ==============================  ==============================

In the tree step, 2 of the 8 chain ends moved: ``u_bank_xbar.bank_addr[13]`` (503.8 ps) and ``[14]`` (534.2 ps),
against a port mean of 457.9 ps, to Winograd-row flops at 464.2 and 462.2 ps. On the tree database every core
port register lies within 50 ps of the mean (own probe), and ``make scan-shift`` passed on all 8 chains (15,270
flops, 19,378 bits).

Supply drop
-----------

Sign-off's ``ir`` check needs routed nets, so the two grids were compared on the placed databases with the flow's
own analysis (``analyze_power_grid``, TT libraries, the tools' default activity, 0.55 to 0.56 W, far above the
88 mW of the workload run): r3 VDD worst 77.9 mV (11.1%) and average 3.3 mV, r4 worst 147 mV and average 7.5 mV.
The sparser grid about doubles the drop. Scaled from sign-off's 0.61% on the grid of r1 (the grid of r3), that is
about 1.2 to 1.4% against the specification's 3%; sign-off on a routed r4 decides.

Detailed route
--------------

The first iteration left 57,086 violations against 66,265 in r3 (-14%), in 28.9 minutes against 32.4, at the
same peak of 47.7 GB. By layer the grid's share fell: metal spacing on M6 5,435 against 11,182, shorts on M6 359
against 647, and M3 to M5 fewer too. M2 did not change: 22,161 end-of-line keep-outs, 8,023 rechecks, 3,423
end-of-line and 3,339 shorts, about 37,000 of the 57,086. These lie in the cells' pin access on M2, not at the
stacks, and are the next cause to work on. The route was stopped after the first iteration, since at about an
hour an iteration a full route did not fit in the session, and its memory was needed.

The sparser grid is kept (``flow/pdn.tcl``). Sign-off's ``ir`` on the next routed layout decides whether its drop
stays within the specification's 3%.

``r4-global-route.png`` is the global-route database of r4, cells coloured by unit, from ``make layout-image
IMAGE_DB=build/flow_r4/results/asap7/dft_precoder/base/5_1_grt.odb IMAGE=runs/r4-global-route.png``.
