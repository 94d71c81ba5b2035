r13: the release build from a clean checkout of commit 6ad240c, stopped in its detailed route
=============================================================================================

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

What it means
-------------

- On a machine of this speed a clean build to the routed database takes well over 4 h, and ``make signoff`` adds
  the ECO stage, the views and a sign-off run (about 15, 15 and 50 min on r12's machine). The release must start
  first in a session, with nothing beside the detailed route.
- The detailed route needs more memory than this machine's 47 GiB (r10 peaked at 48.9 GB), and with it in swap the
  route slows further. Whether fewer threads lower the peak enough has not been tried.
- Nothing of the release is signed or recorded: ``runs/signoff.csv`` is still that of r12s.
