r14: the release build again, from a clean checkout of commit e48e704
=====================================================================

Why it ran
----------

The build of r13 (``runs/r13-release.rst``) did not survive: the machine was replaced between sessions, and
its checkout and build folder were gone, so ``signoff run --release`` could not run on it. Release 1.0 needs
``make signoff`` from a clean checkout and the release run on that same build, so the whole build ran again.
Commit e48e704 was cloned into an empty folder with an empty build folder, and ``make final`` started at 8
threads at 03:02 on a new machine of 15 cores and 47 GiB, with a swap file of 32 GiB.

Stage times
-----------

=========================  ==============  ====================  ==============  ==============
Stage (flow log)           r14 elapsed     r14 peak memory       r13 elapsed     r10 elapsed
=========================  ==============  ====================  ==============  ==============
synthesis (1_2_yosys)      7 min 10 s      0.8 GB                15 min 21 s     7 min 38 s
global placement (3_3)     8 min 20 s      2.6 GB                15 min 49 s     7 min 53 s
detailed placement (3_5)   4 min 50 s      1.6 GB                9 min 12 s      not taken
clock tree (4_1)           16 min 59 s     3.7 GB                28 min 9 s      15 min 48 s
global route (5_1)         21 min 42 s     6.0 GB                32 min 16 s     18 min 23 s
=========================  ==============  ====================  ==============  ==============

This machine runs at about r10's pace, twice r13's. The synthesis netlist and the floorplan database are byte for
byte those of r10 and r13 (md5 of ``1_2_yosys.v`` 092766631a7289b9814ef4ac347d0550, of ``2_1_floorplan.odb``
01e54e4dfa12f04e230f194ed10c4856). The global route ended without overflow at 27.47% of the resources (r10:
27.5%), and its repair left -125.9 ps at SS with the global-route estimate.

A CI run of commit be915ca (a clean clone, ``env -i`` with an empty HOME and a minimal PATH) went beside the
placement and the clock tree and passed in 1,617 s. An earlier try of the same kind on commit 01df0f2 stopped in
``make ci-flow`` after 366 s, because the Makefile set ``FLOW_HOME`` without exporting it and
``flow/setup_platform.sh`` found it unset. Commit be915ca exports it.

Detailed route and final stage
------------------------------

The detailed route ran alone at 8 threads and ended clean. Its violations after each iteration are r10's and
r13's, count for count:

============================  ==================  ========================  ==============
Detailed route (5_2)          Violations after    Elapsed                   Router memory
============================  ==================  ========================  ==============
pin access, track assignment                      about 10 min              5.5 GB
0th iteration                 56,809              33 min 32 s               46.7 GB
1st                           9,723               55 min 26 s               43.1 GB
2nd                           7,657               32 min 46 s               42.9 GB
3rd                           239                 15 min 34 s               42.6 GB
4th to 6th                    13, 4, 0            under 2 min each          42.6 GB
whole stage                   0                   2 h 30 min 10 s           peak 48.9 GB
============================  ==================  ========================  ==============

From the 0th iteration on the router held the machine's whole memory and up to 16 GB of swap, with 7.1 of 8
threads busy over the stage. The routed database is r13's byte for byte (md5 of ``5_2_route.odb``
0729574aaa23d6c7481ced2d537b5b3e). Fill and the final report took 12 min, and ``make final`` ended with status 0
at 06:48 after 3 h 44 min 30 s, with a peak of 48.9 GB.

make signoff
------------

Before ``make signoff`` the checkout was moved by fast-forward from e48e704 to commit be915ca. Between them only
the Makefile's ``export FLOW_HOME`` and a comment in ``scripts/write_views.tcl`` changed outside the documents
(``git diff --stat e48e704 be915ca -- flow constraints rtl design.json scripts Makefile signoff``), so nothing that
the flow to the ECO stage reads changed. ``make signoff`` started at 06:48 and ended at 08:06 with status 2, after
1 h 17 min 52 s and a peak of 16.1 GB. Make merged the base variant's GDS once more (under a minute, the same size), then ran the ECO
stage, whose Vt step printed r13's figures (setup 32 endpoints, hold none, slew 25 pins, worst setup -41.3 ps) and
wrote a ``6_1_fill.odb`` equal to r13's (md5 f13d179a765d57441807e45933def8cf). The sign-off command then ran at 8
jobs, and the views and own checks beside it at 4 threads:

::

    SIGNOFF OPEN dft_precoder (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        38 of 39 items passed, 1500 s
    PASS  crossings    7 of 7 items passed, 1151 s
    PASS  routing      6 of 6 items passed, 3274 s
    own checks: 10 passed, 2 failed (build/checks/summary.txt)
    FAIL check-index-fanout: INDEX FANOUT FAIL: 32 index registers drive more than 64 loads, the most 830 (u_bank_xbar.u_group_serializer.lane_index[23])
    FAIL rf-coupling: RF COUPLING FAIL: 4 endpoints newly failing setup at SS (worst -2.3 ps at u_wino_array.g_row[2].u_row.r_real[18]$_DFF_P_/D); SS setup WNS -41.3 to -42.2 ps, ...

======================================  ========================================  ==============================
Item                                    r14 (this run)                            r12s (ECO of bf69af0 on r10)
======================================  ========================================  ==============================
setup at SS, TT, FF                     -41.3, +135.2, +181.9 ps                  the same
setup endpoints missing at SS           32 of 31,648, TNS -0.53 ns                the same
hold at SS, TT, FF                      +16.7, +15.7, +2.4 ps                     the same
slew over 0.32 ns                       none at SS and TT, 25 pins at FF          1 pin at SS, 26 at FF
                                        (worst 0.3249 ns)                         (worst 0.3276 ns)
port skew, clock slew                   21.5 ps at SS, 48.7 ps                    the same
IR drop, power                          1.93% (VSS, 13.5 mV), 87.4 mW             the same
======================================  ========================================  ==============================

The slack and electrical items fail under their rows in ``signoff/pending``, whose figures now name this run. The
record check wrote 16 figures, and ``runs/signoff.csv`` came out equal to the committed file byte for byte. The
views passed ``make check-views`` (16 views) and ``make model-compare`` at SS, TT and FF, and the calibration moved
the raw models by 9.4 to 430.6 ps at SS, 6.9 to 328.9 ps at TT and 4.5 to 270.4 ps at FF, as in r13. ``make
model-figures`` on these views gave the tables of the integration note (Clocks and port timing). The other own
checks (four-state on both netlists, scan shift through 8 chains of 15,264 flops, Vt mix, utilization, clock skew,
SRAM power, macros, views and the model comparison) passed.

signoff run --release
---------------------

``signoff run signoff/dft_precoder.toml --release -j 12 --out build/signoff/release`` ran on the same build
from 08:16 to 09:01, alone on the machine. The clean checkout has no lock beside it, so for this run the lock
folder of the project's specification was linked beside the checkout, outside the repository, and the lock
check compared it (2 of 2 items). Under the release bars no pending row may stand, so the two open items fail:

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  electrical   11 of 13 items passed, 1085 s
    FAIL  slack        38 of 39 items passed, 1091 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL dft_precoder (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The failures are the listed setup miss at SS (-41.3 ps, 32 endpoints) and the 25 slew pins at FF, with the same
figures as in ``make signoff``, and every other check passed, the record check against ``runs/signoff.csv``
included. Release 1.0 therefore stands as run, at commit be915ca, and is not signed off.
