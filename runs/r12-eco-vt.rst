r12: the ECO's route in a session of its own (r12e), and Vt swaps on the routed r10 (r12v)
==========================================================================================

Cause
-----

The ECO stage on r10 (run r11e) had repaired setup to -45.2 ps with estimated wires, but its result failed
sign-off's routing rules (39,361 M2 minimum-area markers) and DRC (54,044 V1 enclosures), and its router had
stalled at 8,292 violations. The final DEF of that result held none of the 341,048 patch rectangles of r10's
(``runs/r11-eco.rst``, Cause of the rule markers).

Change 1: the route of the repair in a session of its own
---------------------------------------------------------

Commit 087a2f3 splits the ECO stage. ``flow/eco.tcl`` repairs and writes ``6_0_eco.odb``, in which every signal net
keeps its guides and has no wires. ``flow/eco_route.tcl`` then loads it in a new session and routes the whole
block from the guides, with the arguments of the flow's own route stage. The router's incremental mode is no
longer used.

Run r12e
~~~~~~~~

``make -o eco/6_0_eco.odb eco-stage`` at 8 threads, from commit 087a2f3. The repaired database was r11e's result,
copied as ``6_0_eco.odb``: the same netlist, placement and guides that ``flow/eco.tcl`` writes, since the repair
part of the script is that of r11e. The route session removed its fill and the wires of all 192,383 nets. The
repair itself was not run again.

::

    eco: route from guides, 192383 nets had wires
    [INFO DRT-0199]   Number of violations = 57348.
    [INFO DRT-0199]   Number of violations = 10045.
    [INFO DRT-0199]   Number of violations = 7665.
    [INFO DRT-0199]   Number of violations = 350.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:00:52, elapsed time = 01:57:24, memory = 43923.10 (MB), peak = 47777.62 (MB)
    eco: routed setup violations 443, hold violations 1, slew violations 0, capacitance violations 0

The router ended clean after six iterations, as r10's own route did after seven (56,809 / 9,723 / 7,657 / 239 /
13 / 4 / 0), in 1 h 57 min. The route session, the final report and the GDS took 2 h 19 min 30 s, at up to
48.9 GB, with 7.7 GB of the router in swap. The stage's own timing after the route: setup -88.3 ps, TNS -6.01 ns,
443 endpoints; hold -5.2 ps at one endpoint.

The result still lacks the patches. A probe session counted the wire opcodes of the first 20,000 signal nets in
each database (``odb::dbWireDecoder``): r10's own route (``5_2_route.odb``, and the same in its final database) has
41,344 rectangles and 684,993 points, r12e's final database none and 266,284. A probe with KLayout merged the M2
and M3 shapes of each GDS and counted the polygons under the minimum area of the technology LEF (0.000666 um2):

=========================  ==================  ==================
Polygons under min. area   r10 (own route)     r12e
=========================  ==================  ==================
M2                         0 of 857,388        172,190 of 860,380
M3                         19,004 of 593,753   29,241 of 597,012
=========================  ==================  ==================

So the router in these ECO sessions writes no patch shapes at all, incremental or not, while the flow's own
route stage writes them. Both sessions load the same technology (the same minimum areas on M1 to M5), pass the
same router arguments, and print the same log, line for line with the numbers left out, from reading the
technology to the start of routing. The cause was not found. A route without the patches is not a sign-off
result, so r12e was not taken to sign-off, and the probes are not committed scripts. The next attempt is to run
the flow's own route stage (``do-5_2_route``) on the repaired database in a flow variant of its own.

Change 2: Vt swaps on the routed database
-----------------------------------------

``flow/eco_vt.tcl`` mends setup and hold on a routed database with its own extraction by Vt swaps alone. The
platform's L, R and SL abstracts of each of its 212 cells differ only in the name and the Vt implant layers
(compared macro by macro with the name and the ``LVTN``/``RVTN``/``SLVTN`` and ``P`` layers taken out), so the
wires and the extraction stay valid and nothing is routed again. By default it runs on the flow's own route
(``ECO_REPAIR`` = 0), since the route after the repair lacks the patches; ``ECO_REPAIR=1`` runs it on that route.
The step fails if a cell changed beyond its flavour or a net lost its wires.

Its first runs used the resizer's Vt move (``repair_timing -sequence vt_swap``) for setup and a rule of its own for
hold: each cell of a path under a 2 ps hold margin goes one flavour slower where all its data pins keep 60 ps of
setup slack. Three runs on r12e's route (a flow variant ``ecovt``, not kept) and two on r10's found these faults,
each fixed before the next run:

- A swap marks its nets for the global router, which crashed (signal 11 in ``grt::addDirtyNet``) unless its
  incremental mode is open. The step opens it, and never closes it: a probe that swapped 20 cells of r10 found
  their 40 nets with wires after the swaps and none after ``global_route -end_incremental``.
- A slack query after ``find_timing_paths`` left the found paths dangling (signal 6 in ``sta::Path::prevArc``). The
  step reads all path points before it asks for any slack.
- A path's points include the launch clock's path through the tree, so the hold rounds slowed clock buffers, and
  setup fell to -1,493.4 ps. Clock-network pins are now left out.
- The resizer's Vt move gave 28 hold buffers (``HB4xp67_ASAP7_75t_R``, which are not to be used) another cell of
  their footprint, ``BUFx4_ASAP7_75t_SL``, and the step's flavour check failed on them.
- The resizer's Vt move re-estimates the swapped cells' nets by the global router, and that destroys their wires.
  On r10 it took setup from -135.7 to -42.4 ps (TNS -37.19 to -0.60 ns, 1,364 to 40 endpoints) with 2,546 swaps,
  but those nets were timed by the estimate, and 6,381 of r10's 191,306 nets lost their wires: the final report's
  extraction of the first run held 184,925 nets, and ``make setup-breakdown`` stopped on a port net without
  parasitics. The sign-off run started on that result was stopped after 11 minutes. In the second run the step's
  new count of nets with wires failed it (``eco: 184925 nets with wires, 191306 before the Vt step``), which is
  that check seen failing on a bad database.

The step therefore no longer uses the resizer. Setup has a rule of its own like hold's: each cell on the worst path
into an endpoint that misses setup goes one flavour faster (R to L, L to SL) where all its data pins keep 10 ps of
hold slack, in rounds on the new timing, up to 20 rounds. Both rules swap by ``swapMaster`` alone, with the
extraction kept for every net.

Run r12v
~~~~~~~~

``make eco-stage`` at 8 threads, from commit bf69af0, on r10's final database and its final report's SPEF. The
step, the final report and the GDS took 14 min 18 s, at up to 6.4 GB.

::

    eco: routed, before the Vt step setup violations 1364, hold violations 0, slew violations 27, capacitance violations 0
    eco: setup round 1: 1364 endpoints miss, 5782 cells one flavour faster, worst -71.1 ps
    eco: setup round 2: 293 endpoints miss, 848 cells one flavour faster, worst -51.3 ps
    eco: setup round 5: 93 endpoints miss, 168 cells one flavour faster, worst -41.2 ps
    eco: setup round 20: 32 endpoints miss, 2 cells one flavour faster, worst -41.3 ps
    eco: 8017 swaps to a faster flavour for setup
    eco: 0 swaps to a slower flavour for hold
    eco: after the Vt swaps for hold setup violations 32, hold violations 0, slew violations 27, capacitance violations 0
    eco: 191306 nets with wires, 191306 before the Vt step
    eco: cells by flavour: L 133897 R 259960 SL 40867

(rounds 3, 4 and 6 to 19 left out). The final report's extraction holds all 191,306 nets again, and the final DEF
is the size of r10's (229.0 MB).

=================================  ==============  ==============
The stage's own timing             r10             r12v
=================================  ==============  ==============
setup, worst                       -135.7 ps       -41.3 ps
setup, TNS                         -37.19 ns       -0.53 ns
setup endpoints that miss          1,364           32
hold, worst                        +2.4 ps         +2.4 ps
slew violations (both corners)     27              27
=================================  ==============  ==============

From round 5 the worst path stayed at -41.3 ps: by the rule, its cells are SL already or keep less than 10 ps of
hold slack, or their swaps no longer shorten it; which of these holds for each cell was not read. The slews are untouched, since the rule swaps only cells on paths that
miss setup.

Sign-off run r12s
-----------------

``signoff run signoff/dft_precoder.toml -j 8 --record --out build/signoff/r12s`` on r12v's result, 49 min 44 s:

::

    OPEN  electrical   9 of 13 items passed, 950 s
            fail slew/func/SS: 1 pins over; worst _269121_/A 0.3238 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 26 pins over; worst _260094_/C 0.3276 ns (at most 0.32), _260096_/C 0.3275 ns (at most 0.32) [open: ...]
    OPEN  slack        38 of 39 items passed, 955 s
            fail setup/func/SS: -0.041342 ns (at least 0), u_wino_array.dft9_3[1]$_DFF_P_/QN to u_wino_array.g_column[1].u_column.diff_real_1[21]$_DFF_P_/D; 32 of 31648 endpoints miss, by 0.5292 ns in all [open: ...]
    PASS  lvs          7 of 7 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  clocks       16 of 16 items passed, 1548 s
    PASS  ir           2 of 2 items passed, 2255 s
    PASS  routing      6 of 6 items passed, 2966 s
    SIGNOFF OPEN dft_precoder (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(lines shortened, the shift mode's slew lines left out). Every failing item stands under a pending row, so the
verdict is OPEN, the first run of this block with no failure outside ``signoff/pending``. ``runs/signoff.csv`` now
holds r12s (setup -0.041342 ns, power 87.3995 mW).

============================  ===========================  ===========================
Sign-off figure               r10s (r10 before the ECO)    r12s (r10 after the Vt step)
============================  ===========================  ===========================
setup at SS                   -135.7 ps, TNS -37.47 ns,    -41.3 ps, TNS -0.53 ns,
                              1,364 endpoints              32 endpoints
setup at TT and FF            +101.8, +166.6 ps            +135.2, +181.9 ps
hold at SS, TT and FF         +16.7, +15.7, +2.4 ps        +16.7, +15.7, +2.4 ps
slew over 0.32 ns             1 (SS) and 26 (FF) pins      1 (SS) and 26 (FF) pins
port skew at SS, clock slew   21.5 ps, 48.6 ps             21.5 ps, 48.7 ps
routing, DRC, LVS             passed                       passed (DRC: 258 rules)
IR drop VDD, VSS              1.71%, 1.93%                 1.71%, 1.93%
power                         87.2 mW                      87.4 mW
============================  ===========================  ===========================

The wires are r10's, so routing and LVS pass as on r10, and the GDS, streamed again with the new flavours, passes
the deck. Leakage at TT rose from 2.129 mW (r10s) to 2.163 mW, 0.034 of the 0.19 mW by which total power grew.

Setup breakdown r12t
--------------------

``make setup-breakdown`` on r12v's final database and SPEF: -41.3 ps, TNS -0.53 ns, 32 endpoints, all in the
Winograd array. Clock skew makes 45.8% of the TNS (20 endpoints, mean skew -47.2 ps: -91.5 ps on the four of
column 1, -70.6 ps on the four of ``u_rotate_11``), and logic depth 54.2% (12 endpoints, about 25 logic stages;
7 in row 2, 3 in row 0, 2 in row 1). 20 of the 32 would pass with zero skew. The bank read keeps +314.9 ps
(buf_a) and +403.1 ps (buf_b).

Own checks
----------

``scripts/own_checks.sh`` with ``NUM_CORES=4`` on r12v (build/checks/r12c): eight passed and two failed, as on
r10. The four-state runs, the scan shift (8 chains, 15,264 flops), the Vt share of synthesis (15.1% SLVT),
utilization, the clock skew check (port skew 27.6 ps, gate group means 412.9 to 445.9 ps, as on r10), the SRAM
power and the macro check passed. The index fan-out check fails as before (830 loads). ``make rf-coupling`` fails:
with the bus on the reserved tracks, 4 endpoints newly miss setup at SS by up to 2.3 ps (r10: 15 by up to 2.7
ps), SS setup goes from -41.3 to -42.2 ps, and FF hold from +2.4 to +2.5 ps; the largest loss is 30.4 ps at an
SRAM address pin. ``make views`` wrote the hand-off views of r12v in 14 min, and ``make check-views`` passed them.

What it means
-------------

- The Vt step is the first ECO of this block whose result sign-off takes: it took setup from -135.7 to -41.3 ps and
  the failing endpoints from 1,364 to 32, with hold, clocks, routing, DRC and LVS as on r10.
- The 41.3 ps that are left lie in the Winograd array, half by skew and half by logic depth, where the Vt rule
  stalled.
- The repair with useful skew cannot be used until its route keeps its patches. The next attempt is the flow's own
  route stage on the repaired database.
- The slews are untouched. Their drivers are the next candidates for the Vt rule.

Checks of the stage
-------------------

The Vt step's two checks were each seen failing on a bad database in these runs: the flavour check on the 28 hold
buffers that the resizer's move had given another cell (third run on r12e's route), and the count of nets with
wires on the 6,381 nets that lost theirs (second run on r10). The route session's check that the router ends with
no violation (``flow/eco_route.tcl``) has not yet been seen failing: r12e's router ended with none, and the route
that would have failed it, r11e's, ran before the check was written.

After r12s, the three ECO sessions took their timing summary from one file (``flow/eco_report.tcl``), and the Vt
step's setup and hold rounds became one procedure. The Vt step of that checkout on r10, at 8 threads in a flow
variant of its own, printed the same lines as r12v and wrote a database identical to r12v's, byte for byte
(md5 3251cab8514015bacfeb697a211774a9).

Slew step, run r12w
-------------------

After r12s, the Vt step took a third rule (commit 6ad240c): the driver of each pin over its slew limit, at either
corner, goes one flavour faster where all its data pins keep 10 ps of hold slack, in up to five rounds, after the
setup and hold rounds. ``make eco-stage`` at 8 threads on r10, in a flow variant of its own, took 11 min 24 s:

::

    eco: slew round 1: 27 pins over their limit, 3 drivers one flavour faster
    eco: slew round 2: 25 pins over their limit, 0 drivers one flavour faster
    eco: 191306 nets with wires, 191306 before the Vt step
    eco: cells by flavour: L 133894 R 259960 SL 40870

(lines shortened). Setup (-41.3 ps, TNS -0.53 ns) and hold (+2.4 ps) are as in r12v. Of the 25 pins left, the
worst at FF, ``_260094_/C``, hangs on a net of 64 loads driven by the placement buffer ``place44401``
(BUFx6f, L): its slew there is 327.7 ps with the L driver, 332.4 ps with R and 324.9 ps with SL, read in a probe
session on r12v with the driver's cell swapped. A net of 78 loads behind ``place49823`` (BUFx10, L) gives 325.5 ps
and 323.3 ps with SL. The slew at the far pins of these nets is the wire's RC, which a faster driver does not
remove; the net must be split, which is a change to the routing. The SS pin ``_269121_/A`` is driven by a
register of ``u_ring_slave`` (SDFHx1, L), where SL takes about 6% off.

Three attempts have now missed the slew limit: the RTL's twiddle index changes (r10), the ECO's repair_design,
whose route lost its patches (r11e), and the Vt step on the drivers (r12w). The item stays in ``signoff/pending``
with r12w's figure and the cause above.

Records
-------

The ``ecovt`` variant, the first r12v result (with 6,381 nets without wires) and its stopped sign-off run left
nothing that is kept. ``runs/runs.csv`` has rows r12e, r12v, r12s, r12t and r12w.
