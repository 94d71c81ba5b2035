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

=========================  ==============  ====================  ==============
Stage (flow log)           r16 elapsed     r16 peak memory       r14 elapsed
=========================  ==============  ====================  ==============
synthesis (1_2_yosys)      9 min 47 s      0.8 GB                7 min 10 s
global placement (3_3)     14 min 29 s     2.5 GB                8 min 20 s
detailed placement (3_5)   4 min 29 s      1.6 GB                4 min 50 s
clock tree (4_1)           21 min 9 s      3.8 GB                16 min 59 s
global route (5_1)         23 min 39 s     6.0 GB                21 min 42 s
detailed route (5_2)       2 h 26 min 31 s 48.9 GB               2 h 30 min 10 s
=========================  ==============  ====================  ==============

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
