r4rf and r6rf: timing with the RF bus on the reserved M7 tracks (review case S4)
================================================================================

Runs
----

The modem routes its RF interface bus over the block on every third M7 track, and the flow extracts the block
with those tracks empty. They were filled and the block timed again with ``make rf-coupling`` (Project checks,
RF-bus coupling), with the check of commit 5608205 (r4rf) and 09f2464 (r6rf), which differ in one message of the
fill:

- r4rf on the final database of r4 (RTL before the register-check change, the layout that sign-off run r4s judged),
  at 4 threads,
- r6rf on the final database of r6c (the present RTL and flow, whose detailed route ended with no violation), at 6
  threads.

The record is named after review case S4. It is not a synthesis run (s4 in ``runs.csv`` is the synthesis of commit
2c4f286).

The first try of r4rf stopped in its first timing session with the filled SPEF: OpenSTA's SPEF reader gave a
syntax error at the first bus net, whose section has no connection. The check now hands the timer a copy without
the bus nets' own sections, and r4rf was taken on from there with the SPEF files and base reports it had made.

Each run fills the 1,542 reserved tracks (x = 0.144 um plus multiples of 0.192 um) with one 0.032 um wire each over
the die height, as 1,542 nets without a pin, extracts the filled copy and the database itself with the rules and
settings of the flow's final report, and times setup and hold at SS and FF with each SPEF, one OpenROAD session each.

Extraction and timing without the bus
-------------------------------------

In both runs the extraction of the unfilled database is the flow's own ``6_final.spef`` line for line (r4: 192,990
nets, 1,807,549 resistors, 2,605,598 coupling capacitors). On r4 its timing gives sign-off's figures of r4s: SS
setup -136.6 ps with TNS -42.64 ns and 1,259 failing endpoints, hold +35.8 ps at SS and +10.2 ps at FF, FF setup
+186.8 ps. The comparison below therefore starts from the signed-off view of r4.

On r6c the same timing gives SS setup -111.3 ps (TNS -37.35 ns, 1,282 endpoints) and FF setup +178.4 ps. Hold is
+34.8 ps at SS but -0.6 ps at FF, at the write enable of one SRAM (``g_buf_a[3].u_bank.u_ram/we_in``). That miss is
r6c's own, without the bus, and sign-off would find it too.

The extraction of the full design is not slow. In r4rf it took 1 min 40 s of wall time (94 s of CPU) with a peak of
1.04 GB, reading the 352 MB database included, and 2 min 8 s and 1.03 GB in r6rf. The filled copy took 2 min 40 s
and 1.09 GB (r4rf), including the walk over every wire that checks the tracks are clear (67,375 M7 shapes) and the
writing of the copy. Each timing session took 2.5 to 3.6 min and 2.4 to 2.9 GB.

What the bus adds
-----------------

Each bus net has 21 to 48 fF. The large gains are on the nets with M7 wire, about 0.06 fF per um of M7, for
example 10.2 fF on ``net43318`` of r4 (116 um of M7, 16.2 to 26.4 fF). The nets without M7 wire gain about 0.004 fF
per um of M6. The largest of them gain 1.9 fF (r4) and 2.6 fF (r6c). They are port nets at the east and west
edges (``out_exp``, ``out_valid``, ``in_first``) with no wire on M6 or M7, which couple to the bus from the lower
layers near the die edge. No signal uses M8.
Some hundreds of nets lose up to 0.17 fF, where the bus shields them from a block wire two tracks away.

====================================  ================  ================
Capacitance                           r4rf              r6rf
====================================  ================  ================
nets coupled to the bus above 0.1 fF  1,460 (1,121 fF)  1,743 (1,384 fF)
added to the block                    1,682 fF          1,719 fF
share of the block's capacitance      0.73%             0.77%
nets gaining 0.1, 1 and 5 fF or more  3,184, 132, 24    3,001, 138, 40
nets with M7 wire (M7 length)         905 (6,258 um)    1,032 (7,714 um)
added to nets without M7 wire         1,136 fF          1,055 fF
largest gain                          10.2 fF           10.8 fF
====================================  ================  ================

The timer sees the same capacitance: ``net43318`` goes from 21.24 fF to 31.44 fF with its pins (r4rf) and
``net42989`` from 19.89 fF to 30.70 fF (r6rf), the 10.20 fF and 10.82 fF of the SPEF. The coupling to the undriven
bus is therefore counted to ground at its full value.

Timing with the bus
-------------------

====  ======  =====  ==========  =========  ==========  =========  ==============  ===
Run   Corner  Check  WNS before  WNS after  TNS before  TNS after  failing         new
====  ======  =====  ==========  =========  ==========  =========  ==============  ===
r4rf  SS      setup  -136.6 ps   -137.3 ps  -42.64 ns   -43.30 ns  1,259 to 1,278  21
r4rf  SS      hold   +35.8 ps    +37.8 ps   0           0          0 to 0          0
r4rf  FF      setup  +186.8 ps   +185.0 ps  0           0          0 to 0          0
r4rf  FF      hold   +10.2 ps    +10.4 ps   0           0          0 to 0          0
r6rf  SS      setup  -111.3 ps   -112.1 ps  -37.35 ns   -38.29 ns  1,282 to 1,300  19
r6rf  SS      hold   +34.8 ps    +34.7 ps   0           0          0 to 0          0
r6rf  FF      setup  +178.4 ps   +175.8 ps  0           0          0 to 0          0
r6rf  FF      hold   -0.6 ps     +0.4 ps    -0.6 ps     0          1 to 0          0
====  ======  =====  ==========  =========  ==========  =========  ==============  ===

The worst paths change little. The five worst setup endpoints at SS lose 0.2 to 1.3 ps (r4rf) and 0.4 to 1.1 ps
(r6rf). The bus costs most on endpoints fed by long M7 nets, most of which have slack to spare:

::

    r4rf: endpoints by slack lost to the bus, and the largest loss where the slack was under 50 ps
    corner check  over 1 ps  over 5 ps over 10 ps over 20 ps gain over 1 ps  largest loss near the limit
    SS     setup       3458        186         95         32            170  14.43 ...lane_imag[6]$_DFF_P_/D
    SS     hold         343          0          0          0            941  0.26 ...target_buffer[3]$_DFF_P_/D
    FF     setup       1132         93         41          0            136  0.00 none
    FF     hold         312          0          0          0            462  2.23 g_buf_a[0].u_bank.u_ram/wd_in[54]

    r6rf
    SS     setup       3765        232         76          7             17  10.30 ...table_real_0[5]$_SDFF_PN0_/D
    SS     hold          86          0          0          0            712  0.22 ...first_real[4]$_DFF_P_/SI
    FF     setup        786        105         34          0              3  0.00 none
    FF     hold          17          0          0          0            306  1.08 u_bank_xbar.bank_addr[22]$_DFF_P_/SI

The largest setup loss at SS is at the write data of an SRAM in both runs, 42.6 ps in r4rf
(``g_buf_a[5].u_bank.u_ram/wd_in[44]``, 378.8 to 336.3 ps) and 38.7 ps in r6rf (``g_buf_a[4]``, ``wd_in[11]``,
410.6 to 371.9 ps). Among endpoints within 50 ps of the limit it is 14.4 ps (r4rf) and 10.3 ps (r6rf). The drivers
of the most loaded nets lose 8 to 41 ps of setup slack at SS:

======  ======================================  ========  =========  ========  ==========  ==========
Run     Net                                     Added     M7 wire    M6 wire   SS setup    FF hold
======  ======================================  ========  =========  ========  ==========  ==========
r4rf    ``net43318``                            10.2 fF   116.4 um   1.0 um    -16.4 ps    +13.7 ps
r4rf    ``u_bank_xbar.row_pick[74]``            7.2 fF    74.9 um    0.1 um    -32.8 ps    +18.7 ps
r4rf    ``net362``                              5.0 fF    72.4 um    0.1 um    -41.1 ps    +15.6 ps
r6rf    ``net42989``                            10.8 fF   111.4 um   6.6 um    -16.0 ps    +14.5 ps
r6rf    ``net43057``                            10.5 fF   126.6 um   0.7 um    -18.6 ps    +15.9 ps
r6rf    ``net43667``                            6.5 fF    74.9 um    1.4 um    -7.9 ps     +5.0 ps
======  ======================================  ========  =========  ========  ==========  ==========

Endpoints that met setup at SS and miss it with the bus: 21 in r4rf, which had 0.06 to 3.3 ps and lost 0.4 to 6.4
ps, and 19 in r6rf, which had 0.02 to 3.7 ps and lost up to 3.9 ps. Most are output data registers of
``u_out_stage`` (2.3 to 3.4 ps lost in r4rf) and registers of the group assembly, the others lie in the twiddle
lanes, the address generator and the Winograd array:

::

    r4rf: RF COUPLING FAIL: 21 endpoints newly failing setup at SS (worst -5.2 ps at
    u_twiddle_rot.g_lane[2].u_lane.table_imag_0[7]$_SDFF_PN0_/D); SS setup WNS -136.6 to -137.3 ps, SS hold WNS
    35.8 to 37.8 ps, FF setup WNS 186.8 to 185.0 ps, FF hold WNS 10.2 to 10.4 ps; largest loss 42.58 ps (setup
    at SS, g_buf_a[5].u_bank.u_ram/wd_in[44])

    r6rf: RF COUPLING FAIL: 19 endpoints newly failing setup at SS (worst -1.9 ps at
    u_out_stage.out_data[109]$_DFFE_PP_/D); SS setup WNS -111.3 to -112.1 ps, SS hold WNS 34.8 to 34.7 ps, FF
    setup WNS 178.4 to 175.8 ps, FF hold WNS -0.6 to 0.4 ps; largest loss 38.73 ps (setup at SS,
    g_buf_a[4].u_bank.u_ram/wd_in[11])

Hold gains more than it loses at both corners, and no endpoint loses more than 3.0 ps of hold (r4rf) or 2.5 ps
(r6rf). The FF hold miss of r6c closes with the bus (+0.4 ps), but it has to close without it too, since sign-off
extracts the empty tracks.

Result for case S4
------------------

The bus costs setup at SS beyond the present margins in both layouts, so S4 is carried, not closed. Closure must
carry the bus at SS setup: either the final layout passes ``make rf-coupling``, or the flow's timing keeps 43 ps of
setup margin at SS on endpoints behind nets with M7 wire (the largest loss, 42.6 ps in r4rf). Hold needs 3 ps at SS
and FF. FF setup keeps 175 ps.

Not covered
-----------

- A switching bus. OpenSTA without crosstalk analysis counts the coupling to ground once, which holds for a quiet
  bus. A bus wire that switches against a block net during its transition would count up to twice.
- Partial bus use. Every reserved track is filled with a minimum-width wire, the most neighbour metal the
  reservation allows, and empty tracks are the case without the bus, so the two extractions bound the capacitance.
  A wider bus wire does not fit the track beside the block's wires at minimum spacing.
- Corners of the extraction. The platform has one set of rules, so SS and FF use the same capacitance.
- The hand-off timing model is still built from the unfilled SPEF.
