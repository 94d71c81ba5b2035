r4rf and r6rf: timing with the RF bus on the reserved M7 tracks (review case S4)
================================================================================

Runs
----

The modem routes its RF interface bus over the block on every third M7 track, and the flow extracts the block
with those tracks empty. We filled them and timed the block again with ``make rf-coupling`` (Project checks,
RF-bus coupling), at 4 threads, with the check of commit 5608205:

- r4rf on the final database of r4 (RTL before the register-check change, the layout that sign-off run r4s judged),
- r6rf on the final database of r6c (the present RTL and flow), routed after r4rf.

The record is named after review case S4. It is not a synthesis run (s4 in ``runs.csv`` is the synthesis of commit
2c4f286).

Each run fills the 1,542 reserved tracks (x = 0.144 um plus multiples of 0.192 um) with one 0.032 um wire each over
the die height, as 1,542 nets without a pin, extracts the filled copy and the database itself with the rules and
settings of the flow's final report, and times setup and hold at SS and FF with each SPEF, one OpenROAD session each.

Extraction and timing without the bus
-------------------------------------

On r4 the extraction of the unfilled database is the flow's own ``6_final.spef`` line for line (192,990 nets,
1,807,549 resistors, 2,605,598 coupling capacitors), and its timing gives sign-off's figures of r4s: SS setup
-136.6 ps with TNS -42.64 ns and 1,259 failing endpoints, hold +35.8 ps at SS and +10.2 ps at FF, FF setup +186.8 ps.
The comparison below therefore starts from the signed-off view of r4.

The extraction of the full design is not slow. In r4rf it took 1 min 40 s of wall time (94 s of CPU) with a peak of
1.04 GB, reading the 352 MB database included. The filled copy took 2 min 40 s and 1.09 GB, including the walk over
every wire that checks the tracks are clear (67,375 M7 shapes) and the writing of the copy. Each timing session took
2.5 to 3 min and 2.5 to 2.9 GB.

What the bus adds (r4rf)
------------------------

Each bus net has 21.2 to 46.9 fF. 1,460 nets of the block couple to it above the 0.1 fF threshold, 1,121 fF in all,
and the bus adds 1,682 fF to the block's 230.9 pF (0.73%). 3,184 nets gain 0.1 fF or more, 132 gain 1 fF or more
and 24 gain 5 fF or more. The large gains are on the 905 nets with M7 wire (6,258 um of M7), about 0.06 fF per um
of M7, up to 10.2 fF on ``net43318`` (116 um of M7, 16.2 to 26.4 fF). The nets without M7 wire gain 1,136 fF in
all, and about 0.004 fF per um of M6. The largest of them gain 1.9 fF. They are port nets at the east edge
(``out_exp``, ``out_valid``, ``out_rb``), which run under the bus where M6 above them is empty. No signal uses M8.
677 nets lose up to 0.17 fF, where the bus shields them from a block wire two tracks away.

The timer sees the same capacitance: ``net43318`` goes from 21.24 fF to 31.44 fF with its pins, the 10.20 fF of the
SPEF, so the coupling to the undriven bus is counted to ground at its full value.

======  =====  ===========  ===========  =================  =================  ============
Corner  Check  WNS before   WNS after    TNS before         TNS after          failing
======  =====  ===========  ===========  =================  =================  ============
SS      setup  -136.6 ps    -137.3 ps    -42.64 ns          -43.30 ns          1,259 to 1,278
SS      hold   +35.8 ps     +37.8 ps     0                  0                  0 to 0
FF      setup  +186.8 ps    +185.0 ps    0                  0                  0 to 0
FF      hold   +10.2 ps     +10.4 ps     0                  0                  0 to 0
======  =====  ===========  ===========  =================  =================  ============

The worst path (the twiddle-table index of lane 0) loses 0.7 ps, and the five worst setup endpoints at SS lose 0.2
to 1.3 ps. The bus costs most on endpoints fed by long M7 nets, most of which have slack to spare:

::

    Endpoints by slack lost to the bus, and the largest loss where the slack was under 50 ps
    corner check  over 1 ps  over 5 ps over 10 ps over 20 ps gain over 1 ps  largest loss near the limit
    SS     setup       3458        186         95         32            170  14.43 ...lane_imag[6]$_DFF_P_/D
    SS     hold         343          0          0          0            941  0.26 ...target_buffer[3]$_DFF_P_/D
    FF     setup       1132         93         41          0            136  0.00 none
    FF     hold         312          0          0          0            462  2.23 g_buf_a[0].u_bank.u_ram/wd_in[54]

The largest setup loss at SS is 42.6 ps at the write data of an SRAM (``g_buf_a[5].u_bank.u_ram/wd_in[44]``, 378.8
to 336.3 ps). Among endpoints within 50 ps of the limit it is 14.4 ps (``u_group_serializer.lane_imag[6]``, 45.3 to
30.8 ps). The drivers of the most loaded nets lose 8 to 41 ps of setup slack at SS:

======================================  ========  =========  ========  ==========  ==========
Net                                     Added     M7 wire    M6 wire   SS setup    FF hold
======================================  ========  =========  ========  ==========  ==========
``net43318``                            10.2 fF   116.4 um   1.0 um    -16.4 ps    +13.7 ps
``net43536``                            10.2 fF   124.3 um   0.4 um    -16.2 ps    +13.7 ps
``net43868``                            9.7 fF    111.3 um   1.5 um    -15.2 ps    +13.2 ps
``u_bank_xbar.row_pick[74]``            7.2 fF    74.9 um    0.1 um    -32.8 ps    +18.7 ps
``net362``                              5.0 fF    72.4 um    0.1 um    -41.1 ps    +15.6 ps
======================================  ========  =========  ========  ==========  ==========

21 endpoints that met setup at SS fail with the bus. They had 0.06 to 3.3 ps and lost 0.4 to 6.4 ps. Eleven are
output data registers of ``u_out_stage`` (2.3 to 3.4 ps each), the others lie in twiddle lane 2, the group
assembly, the address generator and the Winograd array. The worst ends at -5.2 ps:

::

    RF COUPLING FAIL: 21 endpoints newly failing setup at SS (worst -5.2 ps at
    u_twiddle_rot.g_lane[2].u_lane.table_imag_0[7]$_SDFF_PN0_/D); SS setup WNS -136.6 to -137.3 ps, SS hold WNS
    35.8 to 37.8 ps, FF setup WNS 186.8 to 185.0 ps, FF hold WNS 10.2 to 10.4 ps; largest loss 42.58 ps (setup
    at SS, g_buf_a[5].u_bank.u_ram/wd_in[44])

Hold gains more than it loses at both corners (941 and 462 endpoints gain over 1 ps against 343 and 312 that lose
it), and no endpoint loses more than 3.0 ps of hold.

Result for case S4
------------------

The bus changes setup at SS beyond what the present margins hold, so S4 is carried, not closed. Closure must carry
the bus at SS setup: either the final layout passes ``make rf-coupling``, or the flow's timing keeps 43 ps of setup
margin at SS on endpoints behind nets with M7 wire (the largest loss of r4rf, 42.6 ps). Hold needs 3 ps at SS and
FF, which r4 has (FF hold +10.4 ps with the bus). FF setup keeps 185 ps.

Not covered
-----------

- A switching bus. OpenSTA without crosstalk analysis counts the coupling to ground once, which holds for a quiet
  bus. A bus wire that switches against a block net during its transition would count up to twice.
- Partial bus use. Every reserved track is filled with a minimum-width wire, the most neighbour metal the
  reservation allows. Empty tracks are the case without the bus, so the two runs bound the capacitance. A wider bus
  wire does not fit the track with the block's wires at minimum spacing.
- Corners of the extraction. The platform has one set of rules, so SS and FF use the same capacitance.
- The hand-off timing model is still built from the unfilled SPEF.
