r8 and r9: a placement region for the Winograd array, and r7 again
===================================================================

Run r7 lost setup at placement because the array was pulled apart (runs/r7-regression.rst). Run r8 tried the fix
proposed there: the cells of ``u_wino_array`` were held in one placement region during global placement, and the
region was taken off before the repairs. Run r9 is the committed flow of commit 006dd3b (s9, no region) taken
again from synthesis to global route on a new machine, so that r7's missing global-route figure exists.

Both runs start from the same synthesis, which reproduced s9 (171,840 cells, 21,292.9 um2), at 8 threads.

The region
----------

Flat synthesis names the registers only, so a script gave a logic cell to the array when every register or SRAM
that it feeds through logic is the array's (a unit mask carried back from the register inputs). That gave 63,531
cells and 8,726 um2, 41% of the cell area. The region spanned the west 85% of the core above the south SRAM row,
sized so that the array filled half of it (box 2.16, 43.08 to 250.16, 113.55 um). The global placer honours such a
region (checked first on the platform's small example, with timing- and routability-driven placement).

The first r8 placement showed a trap of the tool. Its timing-driven passes insert buffers that join no region, so
the placer put them outside the box, tens of microns from their nets. Before the repairs the worst path ran from
the array to a column register through buffers at the west core edge:

::

     33.6  215.3  155.2  327.0 ^ place56216/Y (BUFx2_ASAP7_75t_L)      at (2.8, 34.2) um
     23.9  376.6  264.9  667.1 ^ _184211_/Y (OR3x1_ASAP7_75t_R)         at (131.5, 47.9) um
     22.6   51.4  117.7  784.7 ^ place48883/Y (BUFx6f_ASAP7_75t_L)     at (11.1, 37.5) um
   -923.2   slack (VIOLATED)

Moving each such buffer to the median of its pins took the worst slack from -923.2 to -446.6 ps in a probe, so the
run was stopped and placed again with the placer's buffers dropped after every timing pass
(``-keep_resize_below_overflow 0``). The repair after placement then buffers with the region gone.

Results
-------

The placer converged sooner with the region (congestion 1.20 against 1.54 in r7, inflation +1.2% against +18.4%),
but setup after placement was worse, and not only in the array. Failing endpoints at SS after placement, with
placement parasitics and the flow constraints (the r7ps measure):

=================================  ==========================  ==========================
Unit                               r8: count, worst, TNS        r7 (r7ps): count, worst, TNS
=================================  ==========================  ==========================
``u_wino_array`` (all)              717, -97.1 ps, -32.3 ns      430, -104.3 ps, -9.4 ns
``u_twiddle_rot.g_lane[*]``         450, -93.2 ps, -22.0 ns      120, -40.9 ps, -1.1 ns
``u_out_stage``                     419, -91.9 ps, -13.2 ns      not listed
``u_bank_xbar``                     277, -95.5 ps, -11.3 ns      not listed
``u_addr_gen``, ``u_in_stage``      94, -90.4 ps, -2.8 ns        not listed
all                                 1,957, -97.1 ps, -81.6 ns    622, -104.3 ps, -12.0 ns
=================================  ==========================  ==========================

==========================================  ============  ============  ============
Flow's own figures                           r7            r9            r8
==========================================  ============  ============  ============
setup after the placement repair             -100.2 ps     -100.2 ps     -93.0 ps
TNS after the placement repair (endpoints)   not kept      -10.56 ns     -76.97 ns
failing endpoints after the repair           not kept      534           1,901
setup after the tree step                    -163.2 ps     -162.9 ps     not run
hold buffers added by the tree step          14,006        14,006        not run
setup at global route                        not taken     -176.7 ps     not run
TNS at global route                          not taken     -130.4 ns     not run
hold at global route (FF)                    not taken     +23.9 ps      not run
global-route overflow                        not taken     0             not run
==========================================  ============  ============  ============

r9 reproduced r7 to the picosecond at placement and at the tree. The region kept the array compact but pushed the
twiddle lanes, the output stage and the crossbar out of the band, and dropping the placer's buffers cost the
timing-driven placement its resizes. Which of the two costs more was not separated; each would need a placement
of its own (about 35 minutes). The region is therefore not in the flow.

r9 was then routed clean in five iterations (56,529 / 8,313 / 5,907 / 173 / 0 violations), in 2 h 2 min at 8
threads with a peak of 48.9 GB, and the flow's fill, final report and GDS followed. Its timing after the route was
not read and no sign-off run was made on it.

Not checked
-----------

- r8 with the placer's buffers kept and moved to their pins, and r8's region without dropping the buffers.
- A region for the twiddle lanes instead of the array, or a looser region (the array's share of the band in r6c
  was near a third).
- r9's timing after the route, its ECO stage and its sign-off run.
