r7: setup after placement and hold at the tree
===============================================

Run r7 is the flow of commit e8b8f7f on synthesis s9 (the twiddle index copies), with each ``scan_out`` gated at
the stitch and the balanced clock tree. It was placed and clock-tree-built. Its global route was stopped before it
wrote a database, so no figure at global route exists. Against the runs before it, two figures looked worse:

==========================================  ============  ============  ============  ============
Figure (flow's own log)                      r6c           r6g           t1e           r7
==========================================  ============  ============  ============  ============
setup after the placement repair             -29.1 ps      -28.9 ps      (r6c's)       -100.2 ps
setup after the tree step                    -84.0 ps      -75.1 ps      -73.7 ps      -163.2 ps
hold buffers printed (RSZ-0032)              841           809           782           14,006
==========================================  ============  ============  ============  ============

Three runs looked at both:

- r7ps: setup at SS on the placed databases of r7, r6c and r6g, as the placement repair sees it (``constraints/flow.sdc``,
  ideal clocks, placement parasitics), with the failing endpoints grouped by unit and the registers of each unit
  located. ``make setup-breakdown`` needs a global route or a routed database, and r7 has neither.
- r7hl: every scan link (the scan input of a flop and the flop or port buffer that drives it) on the tree databases
  of r7, t1e and r6g, at FF with the flow constraints: the clock arrival at both flops, the buffers between them and
  the hold slack at the scan input.
- r7t: the tree step of this branch on a copy of r7's placement, at 4 threads.

r7ps and r7hl are OpenROAD probe scripts kept in the build folder, one session each, 1 to 2 minutes and at most
2 GB. ``make layout-image`` drew ``r7-placement.png`` and ``r6c-placement.png`` from the placed databases.

Setup after placement
---------------------

r7ps gives -104.3 ps and TNS -12.04 ns over 622 endpoints on r7 (4.1 ps below the flow's own figure), against -33.5 ps and -3.28 ns over 344 on r6c
(r6g: -32.0 ps, -3.77 ns, 366). The loss is in the Winograd array, not in the logic that s9 changed:

=================================  ==========================  ==========================
Failing endpoints (r7ps)           r7: count, worst, TNS       r6c: count, worst, TNS
=================================  ==========================  ==========================
``u_wino_array.g_row[*]``           241, -84.6 ps, -5.91 ns     125, -33.5 ps, -1.28 ns
``u_wino_array.g_column[*]``        87, -38.5 ps, -1.40 ns      36, -19.3 ps, -0.31 ns
``u_wino_array.u_rotate_12``        26, -104.3 ps, -1.09 ns     11, -12.5 ps, -0.05 ns
``u_wino_array.u_dft8``             60, -36.2 ps, -1.00 ns      12, -14.3 ps, -0.07 ns
other rotate units                  52, -51.7 ps, -1.11 ns      31, -19.4 ps, -0.27 ns
``u_twiddle_rot.g_lane[*]``         120, -40.9 ps, -1.07 ns     101, -21.7 ps, -1.15 ns
pick registers of the serializer    6, -29.0 ps, -0.08 ns       2, -4.4 ps, -0.01 ns
index registers and table words     3, -8.8 ps, -0.01 ns        2, -16.4 ps, -0.03 ns
=================================  ==========================  ==========================

The pick stage, which s9 shortened, loses 25 ps but stays a small part. The index copies and the table words meet
timing. The twiddle lanes keep about the same TNS.

The worst path crosses the array. It starts at a register of row 1 and ends in ``u_rotate_12``, and the first
four stages, before any logic, take 288 ps:

::

     63.5   63.5 v u_wino_array.g_row[1].u_row.r_real[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     33.9   97.5 v place49671/Y (BUFx6f_ASAP7_75t_L)
     54.5  151.9 v place49670/Y (BUFx6f_ASAP7_75t_L)
     92.7  244.6 ^ _224592_/Y (INVx1_ASAP7_75t_SL)           slew 75.4 ps
     43.1  287.8 ^ place45953/Y (BUFx2_ASAP7_75t_L)
           ... 24 logic stages ...
   1045.5        ^ u_wino_array.u_rotate_12.second_real[17]$_DFF_P_/D
   -104.3          slack (VIOLATED)

The registers show why. s9 adds 892 index copies to the twiddle lanes (2,583 registers against 1,691), and the
lanes no longer stay in their own area. Lane 2 moved 85 um west and 49 um south into the array's half of the core,
and its registers now spread over 51 um in y instead of 11 um. The array was pushed east and pulled apart:

================================  ======================  ======================
Register centre (spread) in um    r6c                     r7
================================  ======================  ======================
``u_wino_array`` (all)            156, 84 (58 x 20)       179, 80 (69 x 19)
``u_wino_array.u_rotate_12``      132, 55 (19 x 4)        260, 37 (9 x 7)
``u_wino_array.g_row[1]``         96, 64 (47 x 14)        96, 64 (79 x 16)
``u_wino_array.g_row[2]``         91, 65 (64 x 11)        170, 72 (47 x 15)
``u_wino_array.g_column[2]``      182, 86 (7 x 14)        259, 70 (23 x 17)
``u_twiddle_rot.g_lane[2]``       228, 146 (60 x 11)      143, 97 (82 x 51)
================================  ======================  ======================

The pictures show the same (registers coloured as in p2: ``twiddle_rot`` green, ``wino_array`` yellow,
``bank_xbar`` cyan). In ``r6c-placement.png`` the array's registers form one block in the middle of the south half.
In ``r7-placement.png`` they spread from the west edge to the east edge, and a round cluster of twiddle cells with
green registers sits in the south-west corner, west of the SRAM of ``g_buf_a[0]``.

``u_rotate_12`` sits 128 um further east while row 1, which feeds it, stayed in the west. The global placer also
worked harder for routability: 16 inflation rounds (1,550 iterations) against 4 (445) in r6g, a final placement
area of +18.35% against +7.69% (GPL-1014), and a final weighted congestion of 1.54 against 1.51.

The cause is therefore the placement of the array, displaced by the larger twiddle lanes, and not the new paths
themselves. The proposal is to keep the array together in the next run, with a placement region for
``u_wino_array`` at its r6c place, or a guide for each twiddle lane that keeps lane 2 out of the array's half. This
was not tried here.

The tree step's own lines differ from t1e in degree, not in kind. Its target is 528.2 ps against 484.0 ps, pass 1
adds 271 delay buffers against 123, and three SRAMs of the south row (``g_buf_a[3]``, ``[4]`` and ``[6]``) are
first hung on early taps (expected 182.0, 146.7 and 351.9 ps against about 500 ps wanted) and then take 13, 14 and
7 delay buffers. After four passes the SRAM clocks are within 78.8 ps of their registers (t1e: 87.3 ps). The tree
step adds no cause of its own: it turns -100.2 ps after placement into -163.2 ps
after its repair, where r6g turned -28.9 ps into -75.1 ps.

Hold at the tree
----------------

The hold repair of r7 did not add more buffers than before. Its count line restarts from zero during a run, and
only r7's repair ran without a restart. The ``Buffers`` column of the repair's table falls back to a few units
several times in the other runs (in t1e from 3,283 to 1 at endpoint 3,150 and from 7,629 to 4 at 13,970). Summed
over the restarts, and counted from the placer's cell totals before and after the repair, the runs agree:

====================================  ==========  ==========  ==========  ==========
Hold repair at the tree               r6c         r6g         t1e         r7
====================================  ==========  ==========  ==========  ==========
count printed (RSZ-0032)              841         809         782         14,006
restarts of the count                 3           13          7           0
buffers summed over the restarts      13,329      13,474      13,180      14,006
cells added by the repair             13,336      13,526      13,216      14,009
====================================  ==========  ==========  ==========  ==========

r7hl finds the same in the databases. A hold buffer (``HB4xp67``, named ``hold*``) sits on 79.6% of the scan
links of r7 and on 79.7% of those of t1e:

==========================================  ==============  ==============  ==============
Scan links at FF (r7hl)                     r6g             t1e             r7
==========================================  ==============  ==============  ==============
links                                       15,256          15,256          16,164
links with a hold buffer                    12,024          12,163          12,859
capture minus launch, mean magnitude        4.4 ps          4.1 ps          4.4 ps
capture minus launch, 5th to 95th pct.      -15.5 to 15.9   -14.0 to 13.9   -11.6 to 11.7
capture more than 20 ps after launch        463             377             521
both flops on one leaf                      41.9%           41.4%           42.4%
link length, median                         1.6 um          1.6 um          1.6 um
==========================================  ==============  ==============  ==============

The clock arrivals of neighbouring flops, the share of links within one leaf and the link lengths are the same in
all three, so neither the tree nor the stitch order is the cause. The
chain-end step replaced 3 ends in r7 as in t1e and r6g. r7 has 908 more links because s9 has more flops, which
accounts for its 696 more buffered links. Most links need a buffer in every run because a short link from QN to SI has
about as much hold slack at FF as the flow's margin of 25 ps (``HOLD_SLACK_MARGIN``). The links left without a
buffer have a median hold slack of only 30.6 ps at FF in r7 (29.7 ps in t1e), so a link sits right at the margin and a few
picoseconds decide whether it gets a buffer. The buffers cost about 4% of cell area and are an open item of their
own, not a regression.

The figures of 841, 809 and 782 hold buffers in the r6g and t1 run records are therefore low. The tree step now
counts the cells that the repair adds, and the hold buffers that drive a scan input, in a line of its own
(``cts: hold repair added ...``).

Run r7t
-------

r7t ran the tree step of this branch on a copy of r7's ``3_place.odb``: ``make -f /opt/orfs/flow/Makefile ...
do-cts`` with ``NUM_CORES=4``, the work folder in the build folder, under the machine's lock.

It took 21 min 57 s and at most 3.8 GB, and reproduced r7 to the digit: setup -163.21 ps (TNS -74.12 ns) and hold
-20.34 ps after the repair, with every ``cts:`` line of the balance and chain-end steps the same. The new line reads

::

    cts: hold repair added 14006 cells, 12863 hold buffers drive a scan input

against the placer's 183,269 cells before the setup repair and 197,278 after the hold repair (the setup repair
added 2 buffers and a clone). A run whose repair count restarts, as in t1e, was not repeated, so the line has
not yet been seen beside a lower RSZ-0032 figure.

Not checked
-----------

- The setup of r7 at global route or after routing. The global route of r7 stopped, and no setup breakdown of r7
  with a tree and wires exists.
- Why r7ps reads about 4 ps more than the flow's placement repair on r7 and r6c.
- Why the repair's count restarts. The cause was not found.
- The proposed placement region or lane guide, and a hold margin of its own for the scan links.
