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
