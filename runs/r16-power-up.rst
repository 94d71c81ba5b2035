r16: the layout after the power-up repair of the ring slave and the SRAM check derates
======================================================================================

Why it ran
----------

Three repairs change what the flow lays out and how sign-off times it, so the block was laid out once more from
synthesis:

- At power-up the ring slave's ``config_request`` reset only synchronously, two flops after the ring's reset
  synchronizer, and ``config_image`` has no reset. Until the third ``ring_clk`` edge the ring side could raise the
  request with an image that nobody wrote, and a core already out of reset took it, cleared ``image_needed`` and
  raised ``in_ready``. Commit 34ae900 clears ``config_request`` and ``status_request`` asynchronously from the
  synchronizer's output. Both flops are DFFASRHQNx1 and stay off the scan chains, as the synchronizer's do.
- ``-cell_delay`` derates only the SRAM's delay arcs, so its 50 ps input setup and hold checks were timed at the
  typical value at every corner. ``constraints/func.sdc`` and ``shift.sdc`` now add ``-cell_check 1.10`` on
  fakeram_256x64, early for hold and late for setup. An OpenSTA probe on one flop into ``we_in`` gave a hold
  requirement of 50.00 ps with the delay derate alone and 55.00 ps with the check derate.
- The ECO stage's Vt step had no bound on SL swaps. It now takes a step to SL only while SLVT cells stay within
  28% of the standard cells, counted as ``scripts/check_vt.py`` counts them, and the own checks measure the share
  on the delivered netlist (``make check-vt-final``).

Run r15, and why it stopped
---------------------------

r15 laid out the RTL of commit 34ae900 with ``make final`` at 8 threads from 19:54, at r10's pace:

=========================  ==============  ====================
Stage (flow log)           r15 elapsed     r15 peak memory
=========================  ==============  ====================
synthesis (1_2_yosys)      7 min 27 s      0.8 GB
global placement (3_3)     7 min 41 s      2.5 GB
detailed placement (3_5)   3 min 22 s      1.6 GB
clock tree (4_1)           13 min 55 s     3.7 GB
global route (5_1)         23 min 9 s      5.9 GB
=========================  ==============  ====================

Synthesis kept six flops of the asynchronous kind (DFFASRHQNx1), the four synchronizer flops and the two
requests, and the floorplan's scan swap replaced the other 15,262. The placement repair left -15.1 ps at SS on 4
endpoints. The global route ended without overflow at 27.91% of the resources, and its repair left setup at
-108.0 ps and hold at +12.5 ps with the global-route estimate (r14: -125.9 ps).

Meanwhile CI of commit 39e6f84 failed in ``make test-ring``: with the asynchronous clear alone, a ring reset that
cut a transfer short dropped the request at once while ``ring_reset`` was still low, so ``config_load`` could fire
at the next ring edge and change ``config_image`` while the core's synchronizer still passed the last high sample
of the request (``config holding register changed outside a load``, four times). Commit 2e37272 makes
``config_load`` wait for the synchronizer's output as well. r15 was stopped in the detailed route at 21:05, and r16
started at 21:09 on the RTL of commit 2e37272.

Layout r16
----------

r16 ran ``make final`` at 8 threads from 21:09 to 01:02 (3 h 53 min), beside CI for its first half hour:

=========================  ================  ====================  ================
Stage (flow log)           r16 elapsed       r16 peak memory       r14 elapsed
=========================  ================  ====================  ================
synthesis (1_2_yosys)      9 min 47 s        0.8 GB                7 min 10 s
global placement (3_3)     14 min 29 s       2.5 GB                8 min 20 s
detailed placement (3_5)   4 min 29 s        1.6 GB                4 min 50 s
clock tree (4_1)           21 min 9 s        3.8 GB                16 min 59 s
global route (5_1)         23 min 39 s       6.0 GB                21 min 42 s
detailed route (5_2)       2 h 26 min 31 s   48.9 GB               2 h 30 min 10 s
=========================  ================  ====================  ================

Synthesis gave 169,261 standard cells (SLVT 16.0%, 15,268 flops), against r10's 169,595. The new RTL moved the
placement far from r15's: the placement repair left -112.6 ps at SS on 110 endpoints (r15: -15.1 ps on 4), the
tree's repair -160.0 ps (r15: -91.7 ps), and the global route's repair -197.4 ps, TNS -137.3 ns, with hold at
+24.8 ps and no overflow at 29.23% of the resources (r15: -108.0 ps, TNS -42.8 ns). A setup breakdown of the
global route (run r16tg, ``make setup-breakdown`` with the global-route estimate) gives the cause:

::

    worst slack -197.4 ps, TNS -137.94 ns, 2828 of 33144 endpoints fail
    all units    clock skew        2158    -156.0      71.5  skew -119.9 ps
                 logic depth        656    -197.4      27.6  21.9 logic stages
    u_out_stage  clock skew         844    -130.9      30.1  skew -148.2 ps   (fifo_entry: 733, skew -164.1 ps)
    u_bank_xbar  clock skew         705    -123.8      23.7  skew -123.5 ps
    u_wino_array clock skew         468    -156.0      15.3  skew -82.5 ps

Most of the loss is clock skew of the new tree (r12v's 32 endpoints had a mean skew of -47.2 ps): the tree put
its latest sinks at 642.6 ps against 534.5 ps in r15. The detailed route ended clean after six iterations
(55,687, 8,750, 6,662, 243, 8, 0 violations; r14: 56,809, 9,723, 7,657, 239, 13, 4, 0) with 16 GB of swap in use
from the first iteration on.

ECO stage
---------

The Vt step ran on r16's routed database with its extraction. Before it, 2,064 endpoints missed setup at SS. In 20
rounds it took 9,748 cells one flavour faster and left 131 endpoints at -84.8 ps, with no hold violation under
its margin and no pin over its slew limit at either corner, so the hold and slew rounds swapped nothing. The SLVT
bound did not act:

::

    eco: SLVT 20546 of 189911 standard cells (10.82%) before the Vt step, room for 32629 more within 28%
    eco: setup round 20: 131 endpoints miss, 11 cells one flavour faster, worst -84.8 ps
    eco: SLVT 22875 of 189911 standard cells (12.05%) after the Vt step, limit 28%

Sign-off run r16s
-----------------

``make signoff NUM_CORES=11 SIDE_CORES=4`` started at 01:02 on the checkout of commit ae0dfcd (later commits
change documents, run records and ``signoff/pending`` only) and ended at 02:24 with status 2. The ECO stage and
its GDS took 17 min, then the sign-off command ran at 11 jobs with the views and own checks beside it at 4 threads:

::

    FAIL  electrical   13 of 14 items passed, 1311 s
            fail pending/slew/*/FF: nothing fails under the pending row dft_precoder:electrical:slew/*/FF: remove the row
    OPEN  slack        41 of 42 items passed, 1319 s
            fail setup/func/SS: -0.084807 ns (at least 0), u_wino_array.route_dft2[2]$_DFF_P_/QN to
            u_wino_array.g_row[2].u_row.base_imag_1[18]$_DFF_P_/D; 131 of 31646 endpoints miss, by 3.962 ns in all
    FAIL  clocks       11 of 16 items passed, 1988 s
            fail port_skew/func/SS/core_clk: 0.089967 ns (at most 0.05), u_out_stage.reserved[3]$_SDFF_PP0_/CLK at 0.578, mean 0.488
            fail slew/func/TT: 82.316 ps (at most 60), u_wino_array.g_row[1].u_row.out_imag[93]$_DFF_P_/CLK; 2 of 15268 pins over
    PASS  routing      6 of 6 items passed, 3514 s
    SIGNOFF FAIL dft_precoder (not signed off): 25 passed; failed: clocks, electrical; open: slack

Every other check passed: lock, size, design, structure, bench, placement, coverage, equivalence, crossings (7 of
7, with the two new asynchronous flops), mutants, gate-level bench (24 of 24, the ``power_up`` run on both
netlists from random starts and from all ones), grid, LVS, macros, DRC, parasitics, corners, power, the register
check, exceptions, constraints, SDC, IR drop and goals.

======================================  ========================================  ==============================
Item                                    r16s (this run)                           r14 (RTL before the repair)
======================================  ========================================  ==============================
setup at SS, TT, FF                     -84.8, +104.8, +158.4 ps                  -41.3, +135.2, +181.9 ps
setup endpoints missing at SS           131 of 31,646, TNS -3.96 ns               32 of 31,648, TNS -0.53 ns
hold at SS, TT, FF (SRAM check derate)  +26.8, +19.0, +4.4 ps                     +16.7, +15.7, +2.4 ps (none)
slew over 0.32 ns                       none                                      25 pins at FF
port skew, clock slew                   90.0 ps at SS, 82.3 ps at TT              21.5 ps, 48.7 ps
IR drop, power                          2.36% (16.5 mV), 88.0 mW                  1.93% (13.5 mV), 87.4 mW
M7 wire                                 4,627 um                                  7,273 um (r10s)
======================================  ========================================  ==============================

Hold meets at every corner with the SRAM's check derate, so item 2 of the repairs costs nothing at sign-off. The
slew row of ``signoff/pending`` had nothing left under it and was removed. Port skew and clock slew fail on r16's
tree alone; both stand in ``signoff/pending`` now with these figures, and the setup row names r16s. ``make
signoff`` wrote ``runs/signoff.csv`` from this run (``--record``).

Own checks, beside the sign-off run: 10 passed, 2 failed, the two listed misses.

::

    PASS check-vt-final: VT PASS: SLVT 12.0% of 189911 standard cells (22875), limit 28%
    PASS scan-shift: SCAN SHIFT PASS: 8 chains, 15262 flops, longest 2156, 19370 bits shifted out as shifted in
    FAIL check-index-fanout: INDEX FANOUT FAIL: 32 index registers drive more than 64 loads, the most 810 (u_bank_xbar.u_group_serializer.lane_index[33])
    PASS clock-skew: CLOCK SKEW PASS: core_clk max 590.7 ps, min 448.4 ps, skew 142.2 ps; ring_clk max 132.9 ps, min 114.0 ps, skew 18.9 ps
    PASS model-compare: MODEL COMPARE PASS: slow, typical, fast, hand-off models; no model slack more than 2.0 ps above flat
    FAIL rf-coupling: RF COUPLING FAIL: 8 endpoints newly failing setup at SS (worst -2.1 ps at u_bank_xbar.u_group_serializer.lane_imag[1]$_DFF_P_/D); SS setup WNS -84.8 to -84.2 ps

The four-state runs on both netlists, utilization (53.07%), SRAM power (lowest 2.837 mW), macros and the views
(16 views) passed as well.

The picture ``r16-route.png`` is the ECO stage's ``6_final.odb`` with its routing (``make layout-image
IMAGE_ROUTING=1``). The units sit where they sat on r10, so the loss is in the tree, not in the placement of the
array.

.. image:: r16-route.png

What was not done: no clock-tree repair for the port register and the two clock pins, no second layout with
another tree, and no ``signoff run --release`` on r16.

With the pending rows of commit b00683f, ``signoff run signoff/dft_precoder.toml --only clocks,electrical,slack -j
12`` on the same build (run r16p, 02:26 to 02:51) gave electrical PASS (13 of 13), slack OPEN (41 of 42) and
clocks OPEN (11 of 16): every failure of r16s now stands under a row that names it, and no row is left without a
failure. The other checks of r16s passed and read nothing that the rows change.
