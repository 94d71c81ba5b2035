r13: the release build from a clean checkout of commit 6ad240c, routed clean in a second session
==================================================================================================

What ran
--------

Release 1.0 is one ``make signoff`` from a clean checkout, then ``signoff run signoff/dft_precoder.toml
--release`` on that build. Commit 6ad240c was cloned into an empty folder with an empty build folder, and ``make
final`` (synthesis to the routed, filled database and its GDS) started at 8 threads, with ``make signoff`` to
follow in the same checkout once it ended. For the first 45 min, and again during the detailed route's first
iteration, a CI run of the same or the next commit ran beside it.

Stage times
-----------

=========================  ==============  ====================  ==============
Stage (flow log)           r13 elapsed     r13 peak memory       r10 elapsed
=========================  ==============  ====================  ==============
synthesis (1_2_yosys)      15 min 21 s     0.8 GB                7 min 38 s
global placement (3_3)     15 min 49 s     2.6 GB                7 min 53 s
detailed placement (3_5)   9 min 12 s      1.6 GB                not taken
clock tree (4_1)           28 min 9 s      3.7 GB                15 min 48 s
global route (5_1)         32 min 16 s     6.0 GB                18 min 23 s
detailed route, 0th        1 h 8 min 29 s  47.6 GB (router)      1 h 58 min for
iteration                                                        all seven
=========================  ==============  ====================  ==============

Every stage took about twice r10's time (on another machine), including the clock tree, which ran with nothing
beside it. The detailed route's 0th iteration ended with 56,809 violations, as r10's did, and its CPU time was 8 h
19 min in 1 h 8 min (7.3 of 8 threads busy), with a peak of 47,608 MB as the router reports it, on a machine of 47 GiB with 32 GiB of swap.
In the first optimization iteration the router swapped: at 30% (43,635 violations, 28 min) it held 46.7 GB,
17.3 GB of swap were in use, pages moved in and out at 15 to 24 MB/s and the CPUs were half idle, and 40% had not
come 25 min later. At that pace the route could not end, nor ``make signoff`` follow it, within the working
session, so it was stopped at 15:51, and r13's global route served the model comparison r13m
(``runs/v2-model-compare.rst``).

Same results as r10
-------------------

The synthesis netlist and the floorplan database are byte for byte those of r10 (md5 of ``1_2_yosys.v``
092766631a7289b9814ef4ac347d0550, of ``2_1_floorplan.odb`` 01e54e4dfa12f04e230f194ed10c4856), and the detailed route's 0th iteration left the same count of violations, so
the run was taking r10's path. The ECO stage of this commit on r10 is run r12w.

Second session: the route resumed and finished
-----------------------------------------------

The machine kept the checkout and its build folder between the sessions. ``make final`` started again in the same
checkout at 18:05, alone on the machine, and make took the flow up from the global route (``5_1_grt.odb`` of the
first session), so the detailed route ran again from its start at 8 threads:

============================  ==================  ========================  ==============
Detailed route (5_2)          Violations after    Elapsed                   Router memory
============================  ==================  ========================  ==============
pin access, track assignment                      about 12 min              5.4 GB
0th iteration                 56,809              1 h 4 min 53 s            47.2 GB
1st                           9,723               1 h 20 min 47 s           45.1 GB
2nd                           7,657               1 h 3 min 47 s            43.8 GB
3rd                           239                 30 min 54 s               43.2 GB
4th to 6th                    13, 4, 0            under 5 min each          43.1 GB
whole stage                   0                   4 h 23 min 33 s           peak 48.97 GB
============================  ==================  ========================  ==============

The violations after each iteration are r10's, count for count (r10: 56,809 / 9,723 / 7,657 / 239 / 13 / 4 / 0,
in 1 h 58 min on its machine). From the 0th iteration's end the router held its whole 47 GiB of memory and up to
16 GB of swap, at 7.3 to 7.9 of 8 threads busy; the calibration runs of r13c (in the 0th iteration, about 5 GB), a
unit-test run (in the 1st) and, from the 4th iteration on, a CI run went beside it. The fill, the final report and the GDS merge then took 18 min, and ``make final`` ended with
status 0 at 22:54:55 (md5 of ``5_2_route.odb`` 0729574aaa23d6c7481ced2d537b5b3e). The flow's own count of the
final database: 434,738 instances with 235,611 fillers, 64,228.8 um2, 14 macros.

Before ``make signoff`` began, the checkout was moved by fast-forward from 6ad240c to commit c9011e6. Between
them nothing that ``make final`` or the ECO stage reads changed (``git diff --stat 6ad240c c9011e6 -- flow
constraints rtl design.json``: only ``flow/views.mk``); the views, the model calibration, the own checks and
``signoff/pending`` are those of c9011e6. ``make signoff`` started at 22:55:21. Its ECO stage (the Vt step of
``flow/eco_vt.tcl``) printed the setup rounds of r12w (``setup round 7: 65 endpoints miss, 116 cells one flavour
faster, worst -41.3 ps``); after the Vt swaps for hold and slew it left 32 setup endpoints, no hold
miss and 25 slew pins, as r12w, and 191,306 nets with wires (md5 of its ``6_1_fill.odb``
f13d179a765d57441807e45933def8cf; r12w's on r10 was 076f1cab776285aade3e1e885049471c, so the two databases differ
in bytes though the ECO's counts agree). ``make signoff`` then ran the sign-off command at 8 jobs and the views and
own checks beside it at 4 threads, and ended at 01:07:02 with status 2:

::

    SIGNOFF OPEN dft_precoder (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 10 passed, 2 failed (build/checks/summary.txt)
    FAIL check-index-fanout: INDEX FANOUT FAIL: 32 index registers drive more than 64 loads, the most 830
    FAIL rf-coupling: RF COUPLING FAIL: 4 endpoints newly failing setup at SS (worst -2.3 ps ...); SS setup WNS -41.3 to -42.2 ps
    PASS model-compare: MODEL COMPARE PASS: slow, typical, fast, hand-off models; no model slack more than 2.0 ps above flat
    PASS check-views: VIEWS PASS: 16 views, 416 ports with pins ... early models at slow, typical, fast

The views' calibration moved the raw models by 9.4 to 430.6 ps at SS, 6.9 to 328.9 ps at TT and 4.5 to 270.4 ps
at FF (the largest the resets'), and ``make model-compare`` then passed the late and early models at all three
corners in fresh sessions. The other own checks (four-state on both netlists, scan shift through 8 chains of 15,264
flops, Vt mix, utilization, clock skew, SRAM power, macros, views) passed. ``runs/signoff.csv`` is this run's
record. ``signoff run --release`` has not been run on this build.

What it means
-------------

- On this machine a clean build to the routed database takes about 6 h 30 min (1 h 46 min to the global route and
  4 h 24 min of detailed route), and ``make signoff`` adds the ECO stage, then the sign-off run with the views and
  own checks beside it (about 15, 50 and 30 min on r12's machine, twice that here). With ``signoff run
  --release`` after it, the release does not fit in one working session; it goes on from the build that this
  checkout holds.
- The detailed route holds about 47 GB from its 0th iteration on and peaks at 49 GB, more than this machine's 47
  GiB, so it runs partly in swap. It did end clean with nothing heavy beside it.
- The clean-checkout ``make signoff`` has run (SIGNOFF OPEN, setup and slew pending; two own checks fail as
  listed); ``signoff run --release`` on this build is still to run.
