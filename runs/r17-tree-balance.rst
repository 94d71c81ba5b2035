r17: r16's placement with the tap rule of the clock balance
===========================================================

Why it ran
----------

Sign-off run r16s failed two clock items that r14 had passed: ``u_out_stage.reserved[3]`` was clocked 90.0 ps after
the mean of the port registers at SS (limit 50 ps), and two clock pins of the Winograd array saw 82.3 ps at TT
(limit 60 ps). Setup at SS was -84.8 ps against r14's -41.3 ps, and at r16's global route 71.5% of the TNS was
clock skew (run r16tg).

Cause
-----

r16's tree was read after the tree step (``4_1_cts.odb``), at SS with the placement estimate and the clock wires on
M5, as the flow times it. The latest register, ``u_wino_array.valid[5]``, and ``u_out_stage.reserved[3]`` sit on one
leaf whose driver ``clkbuf_5_7_0_clk_regs`` drove 32 loads, 88.8 fF, with 157.4 ps of slew; the leaf buffer behind
it took 141.7 ps, against 25 to 60 ps for a leaf buffer elsewhere, and both registers came at 642.6 ps. The same
held for ``clkbuf_5_3_0_clk_regs`` (31 loads, 148.0 ps). No other net of the tree was above 108 ps.

Both nets had taken the late branches of the balance step. The step reads each tap's arrival once a pass and moves
every late branch to the tap that then arrives nearest its target, so the branches of one pass all go to the same
early taps, and each one loads the driver that the next one counts on. Over the four passes the log moved branches
onto ``clknet_5_3_0_clk_regs`` 64 times and onto ``clknet_5_7_0_clk_regs`` 63 times (r15: at most 36 onto one
net), and the next pass found the branches on them late again.

Change
------

Commit 419c2ca: in each pass a tap takes at most two moved branches, none while its driver's slew at SS is above
50 ps at the start of the pass, and none on a delay buffer's net, since that BUFx4 is sized for one load
(``flow/cts_repair.tcl``, doc/spec.rst, Clocking). Nothing else changed: r17 starts from r16's placement
(``3_place.odb`` and every result before it were copied with their dates, and make ran from the tree step on).

Tree and global route
---------------------

``make grt NUM_CORES=8`` from 03:35; the tree step took 15 min and the global route with its repair 22 min.

============================================  ====================  ===================
Tree step and global route (flow's figures)   r16                   r17
============================================  ====================  ===================
balance: moves to another tap, passes 1 to 4  61, 113, 105, 133     20, 22, 23, 26
balance: target, largest expected error       548.3 ps, 49.0 ps     548.3 ps, 75.5 ps
SRAM clock against its registers, worst       32.8 ps               76.1 ps
tree net with the most slew (SS, estimate)    157.4 ps, 32 loads    103.0 ps, 11 loads
port registers' latest after their mean       81.5 ps               46.1 ps
setup after the tree's repair, TNS            -159.7 ps, -60.0 ns   -155.7 ps, -26.5 ns
cells added by the hold repair                13,397                13,324
global route overflow, resources              0, 29.23%             0, 29.22%
setup at global route, TNS                    -197.4 ps, -137.3 ns  -192.6 ps, -71.8 ns
hold at global route                          +24.8 ps              +24.8 ps
============================================  ====================  ===================

The port registers' figure comes from a probe script, not a committed check: the registers in the fan-out of the
data inputs and the fan-in of the outputs, without the clock gates, with the placement estimate at SS and no
derate (sign-off read 90.0 ps on routed r16). The tree net with 103.0 ps is the builder's own
``clkbuf_1_0_0_u_bank_xbar.u_group_serializer.lane_clock``, as on r16.

The breakdown of r17's global route (run r17tg, ``make setup-breakdown`` with the global-route estimate, 8
threads) halves the skew's share:

::

    worst slack -192.6 ps, TNS -70.78 ns, 2034 of 33149 endpoints fail
    all units    clock skew        1443    -120.5      58.7  skew -79.7 ps
                 logic depth        591    -192.6      41.3  22.7 logic stages
    u_wino_array clock skew         419    -120.5      21.0  skew -66.9 ps
                 logic depth        388    -192.6      31.9  23.8 logic stages

The worst paths run from ``g_row[1]`` of the Winograd array into ``u_rotate_11``, 23.8 logic stages: launch at
567.8 ps, capture at 497.8 ps, 22.3 ps of CRPR, so that 47.7 ps of the 192.6 ps is skew, most of it the 5% OCV
derates on about 500 ps of latency that the two gates do not share. The placement is r16's, whose repair after
placement had left -112.6 ps (r15: -15.1 ps), and that part of the loss the tree does not touch.

Two weaknesses show in these figures. Branches that find no open tap stay late, so the largest expected error rose
from 49.0 to 75.5 ps, and three SRAMs came 63 to 88 ps after their registers, which the hold repair at their pins
absorbs. And ``clknet_5_4_0_clk_regs``, which the walk counts as a leaf since it drives
``u_bank_xbar.bank_addr[12]`` directly besides the buffer of ``g_buf_a[0]``, took no moved branch but kept 8 loads
(r16: 4), with 75.9 ps at SS (r16: 55.0 ps). The wire to ``bank_addr[12]`` gives that pin 113.1 ps at SS and 96.5
ps at TT with the estimate (r16: 91.5 ps at SS with the estimate, 68.2 ps at TT routed). A faster driver does not
mend it: with a BUFx12 of the SL flavour in its place the pin still reads 85.6 ps at TT with the estimate.

Detailed route
--------------

From r17's global route, ``make final NUM_CORES=8`` ran the detailed route alone from 04:18 (the CI run of commit
419c2ca went beside its first half hour). It ended clean after six iterations, as r16's did:

============================  ==============================  ==============================
Detailed route (5_2)          r16                             r17
============================  ==============================  ==============================
violations after 0th to 5th   55,687 / 8,750 / 6,662 / 243 /  55,171 / 8,952 / 6,599 / 217 /
                              8 / 0                           8 / 0
elapsed, peak memory          2 h 26 min 31 s, 48.9 GB        2 h 30 min 42 s, 47.8 GB
wire, vias                    1,346,035 um, 1,999,017         1,345,628 um, 2,000,846
============================  ==============================  ==============================

Fill and the final report took 12 min, and ``make final`` ended at 06:56. A first ``make final`` at 04:17 started the tree step
again, since a comment in ``flow/cts_repair.tcl`` had been edited after the tree step and ORFS counts that hook
among the step's inputs; it was stopped within a minute, the hook's date set back and the tree step's results put
back from the global route's inputs. That start overwrote the tree step's own log, so the tree step's figures
above come from the output of ``make grt``.

ECO stage
---------

The Vt step of ``make signoff`` read r17's routed database with its extraction. Before it, 1,160 endpoints missed
setup at SS (r16: 2,064) and two endpoints stood under the step's hold margin. It took 6,715 cells one flavour
faster in 20 rounds, and two one flavour slower for hold:

::

    eco: SLVT 20593 of 190085 standard cells (10.83%) before the Vt step, room for 32630 more within 28%
    eco: setup round 1: 1160 endpoints miss, 4457 cells one flavour faster, worst -126.4 ps
    eco: setup round 20: 91 endpoints miss, 11 cells one flavour faster, worst -64.1 ps
    eco: hold round 1: 2 endpoints under the margin, 2 cells one flavour slower, worst 5.2 ps
    eco: SLVT 22413 of 190085 standard cells (11.79%) after the Vt step, limit 28%

From round 13 on the worst endpoint stayed at -64.1 ps, as r16's stayed at -84.8 ps from round 10: the cells on
those paths are already of the fastest flavour.

Sign-off run r17s
-----------------

``make signoff NUM_CORES=11 SIDE_CORES=4`` started at 06:57 on the checkout of commit 0f7dfb0, whose flow and
constraints are those of commit 419c2ca (the only later change is in the specification), with r17's flow folder
in place of r16's. The ECO stage and its GDS took 17 min, and the sign-off command then ran at 11 jobs with the
views and own checks beside it at 4 threads, to 08:06 (status 2, from the two listed own-check misses). Before the
command started, a probe with r17's SPEF (the same script as above, with the SDC's derates) had read the port
registers within 30.5 ps of their mean at SS and two clock pins over 60 ps at TT, so the port-skew row of
``signoff/pending`` was removed and the slew row named r17's pins.

::

    OPEN  slack        41 of 42 items passed, 1516 s
            fail setup/func/SS: -0.064057 ns (at least 0), u_wino_array.g_row[2].u_row.m2_imag_2[1]$_DFF_P_/QN to
            u_wino_array.g_row[2].u_row.out_imag[103]$_DFF_P_/D; 91 of 31646 endpoints miss, by 2.067 ns in all
    OPEN  clocks       14 of 16 items passed, 2151 s
            fail slew/func/TT: 87.992 ps (at most 60), u_bank_xbar.bank_addr[12]$_DFF_P_/CLK; 2 of 15268 pins over
            fail slew/shift/TT: 87.992 ps (at most 60), u_bank_xbar.bank_addr[12]$_DFF_P_/CLK; 2 of 15268 pins over
    PASS  routing      6 of 6 items passed, 3014 s
    SIGNOFF OPEN dft_precoder (not signed off): 26 passed; open: slack, clocks

Every other check passed: lock, size, design, bench (12 runs), structure, coverage, crossings (7 of 7),
equivalence, grid, placement, gate-level bench (24 of 24), mutants, LVS, power, DRC, macros, the register check,
IR drop, parasitics, electrical, corners, constraints, exceptions, SDC and goals.

======================================  ==============================  ==============================
Item                                    r17s (this run)                 r16s
======================================  ==============================  ==============================
setup at SS, TT, FF                     -64.1, +110.7, +162.5 ps        -84.8, +104.8, +158.4 ps
setup endpoints missing at SS           91 of 31,646, TNS -2.07 ns      131 of 31,646, TNS -3.96 ns
hold at SS, TT, FF (SRAM check derate)  +19.3, +18.9, +5.2 ps           +26.8, +19.0, +4.4 ps
slew over 0.32 ns                       none (worst 0.3144 ns at FF)    none
port skew of ``clk`` at SS, TT, FF      36.3, 31.0, 27.9 ps             90.0, 76.7, 71.1 ps
clock slew at TT                        88.0 ps, 2 pins over            82.3 ps, 2 pins over
IR drop, power                          2.10% (14.7 mV), 87.9 mW        2.36% (16.5 mV), 88.0 mW
M7 wire (RF-bus check's lengths)        4,791 um                        4,627 um
======================================  ==============================  ==============================

Against r14 (before the power-up repair: setup -41.3 ps on 32 endpoints, port skew 21.5 ps, clock slew 48.7 ps),
r17 passes port skew but is 22.8 ps slower at SS and still fails the clock slew item. The setup row of
``signoff/pending`` now names r17s, and ``make signoff`` wrote ``runs/signoff.csv`` from this run
(``--record``).

Own checks, beside the sign-off run: 10 passed, 2 failed, the two listed misses.

::

    PASS check-vt-final: VT PASS: SLVT 11.8% of 190085 standard cells (22413), limit 28%
    PASS scan-shift: SCAN SHIFT PASS: 8 chains, 15262 flops, longest 2156, 19370 bits shifted out as shifted in
    FAIL check-index-fanout: INDEX FANOUT FAIL: 32 index registers drive more than 64 loads, the most 810 (u_bank_xbar.u_group_serializer.lane_index[33])
    PASS clock-skew: CLOCK SKEW PASS: core_clk max 569.3 ps, min 440.0 ps, skew 129.3 ps; ring_clk max 134.7 ps, min 116.7 ps, skew 18.0 ps
    PASS model-compare: MODEL COMPARE PASS: slow, typical, fast, hand-off models; no model slack more than 2.0 ps above flat
    FAIL rf-coupling: RF COUPLING FAIL: 10 endpoints newly failing setup at SS (worst -0.6 ps at u_wino_array.g_row[1].u_row.out_imag[61]$_DFF_P_/D); SS setup WNS -64.1 to -64.6 ps, SS hold WNS 19.3 to 19.9 ps, FF setup WNS 162.5 to 162.4 ps, FF hold WNS 5.2 to 7.4 ps; largest loss 36.76 ps (setup at SS, g_buf_a[0].u_bank.u_ram/addr_in[7])

The four-state runs on both netlists, utilization (53.10%), SRAM power (lowest 2.837 mW), macros and the views (16
views) passed as well. ``make model-figures`` on r17's views gave the clock and port tables of the integration note.

The picture ``r17-route.png`` is the ECO stage's ``6_final.odb`` with its routing (``make layout-image
IMAGE_ROUTING=1``); the placement is r16's.

.. image:: r17-route.png

What was not done: no repair of the two clock pins, no second tree for the bank address register, no build of r17
from an empty build folder, no ECO of the power-up repair on r14's routed database, and no ``signoff run
--release`` on r17.
