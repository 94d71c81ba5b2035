r4t: where the setup misses of r4 are and why
=============================================

Run
---

r4t is ``make setup-breakdown`` (commit 2712712) on the final database of r4 with the SS parasitics of sign-off run
r4s, at 4 threads. It took 1 min 56 s and 3.1 GB. The three SPEFs of r4s (SS, TT and FF) are the same file byte for
byte, since the platform has one set of extraction rules, so ``parasitics/SS.spef`` is the SS one.

The script reads the same figures as sign-off:

==========================  =====================  =====================
Setup at SS                 r4s (sign-off)         r4t
==========================  =====================  =====================
worst slack                 -136.6 ps              -136.6 ps
TNS                         -42.64 ns              -42.64 ns
failing endpoints           1,259 of 31,661        1,259 of 33,122
worst path                  ``lane_index[0]`` to   the same
                            ``table_imag_0[8]``
==========================  =====================  =====================

The totals differ: 33,122 is the timer's count of all its endpoints, and sign-off counts its 31,661 in a way that was
not reproduced. The failing endpoints and their slacks are the same.

Causes
------

Clock skew is the largest cause, and it is what closure fixes first on r4. 830 of the 1,259 failing endpoints
would pass with zero skew, and they carry 56.7% of the TNS. The largest single group is the Winograd array by
clock skew: 500 endpoints and 42.8% of the TNS, with a mean skew of -72.2 ps.

The skew comes from the clock of the launching registers, not from the data. The skew-limited paths launch at
433 ps on average and capture at 356 ps. Most start at a few control registers on the free ``core_clk`` tree,
clocked 430 to 466 ps after the edge, that fan out to data registers behind clock gates at 340 to 380 ps:

=================================================================  ==========  ==============  ==============
Launching register                                                 Endpoints   Launch (ps)     Capture (ps)
=================================================================  ==========  ==============  ==============
``u_bank_xbar.lane_from_b[0]``                                     135         440.6           379.9 (mean)
``u_wino_array.rows_feed[2]``                                      52          438.0           339.0
``u_bank_xbar.u_group_serializer.write_select``                    35          433.9           343.2
``u_wino_array.route_dft3_pair[0]``                                32          465.6           349.6
``u_wino_array.route_dft5[2]``                                     27          465.6           355.2
=================================================================  ==========  ==============  ==============

464 of the 830 launch on the free tree and capture behind a gate, and 322 run between two gated trees. Logic depth
follows with 398 endpoints and 37.8% of the TNS, about 23 logic stages a path in the array and the twiddle lanes.
Fan-out decides the three worst paths but little else: 31 endpoints and 5.5% of the TNS, all launched by the
serializer's twiddle index (``lane_index``) and select registers (``pick_owner[1]``, ``write_select``), whose buffer
trees take 41% to 61% of the path.

Units by cause (``breakdown.txt``):

==============  ============  =========  ========  ======  ============================
Unit            Cause         Endpoints  Worst ps  TNS %   Mean figure
==============  ============  =========  ========  ======  ============================
u_wino_array    clock skew    500        -103.7    42.8    skew -72.2 ps
u_wino_array    logic depth   256        -125.2    28.3    23.8 logic stages
u_bank_xbar     clock skew    225        -76.6     11.3    skew -66.8 ps
u_bank_xbar     fan-out       8          -114.9    1.9     fan-out share 61%
u_bank_xbar     logic depth   1          -76.1     0.2     14 logic stages
u_twiddle_rot   logic depth   121        -53.5     7.7     22.4 logic stages
u_twiddle_rot   fan-out       23         -136.6    3.5     fan-out share 41%
u_twiddle_rot   clock skew    71         -46.3     2.0     skew -24.5 ps
u_addr_gen      logic depth   6          -97.3     0.9     14.5 logic stages
u_in_stage      clock skew    18         -50.1     0.5     skew -29.7 ps
u_in_stage      logic depth   9          -37.3     0.4     21.8 logic stages
u_out_stage     logic depth   5          -35.1     0.3     14.6 logic stages
u_out_stage     clock skew    16         -14.2     0.1     skew -38.7 ps
==============  ============  =========  ========  ======  ============================

The array holds 756 endpoints and 71.0% of the TNS, so it is split by its next level. The three rows lead
(``g_row[1]`` 154 endpoints and 16.1%, ``g_row[2]`` 143 and 13.4%, ``g_row[0]`` 94 and 7.8%), then ``u_dft8`` (70,
5.3%) and the columns and rotators with 15 to 37 endpoints each. Skew-limited endpoints outnumber deep ones in each of
them except ``u_rotate_22`` and the output registers ``out_real`` and ``out_imag``.

Skew of the 100 worst paths
---------------------------

All 100 worst setup paths fail. Their capture clock arrives on average 86.0 ps before the launch clock, 79.6 ps
with the reconvergence credit, and at most 117.0 ps. The skew makes 87% of their miss on average, and 49 of them
would pass with zero skew. The three worst paths are the fan-out paths above, with only -20 ps of skew each.

Bank read path
--------------

======  =========  ==========  ========  ===========  ==========  ========  ===========================
Buffer  Slack ps   Access ps   Wire ps   Mux ps       Path ps     Skew ps   Worst endpoint
======  =========  ==========  ========  ===========  ==========  ========  ===========================
buf_a   +302.2     239.8       11.4      256.4        507.6       -127.6    ``row_lane[67]`` from bank 1
buf_b   +306.2     239.8       18.6      214.6        473.0       -164.3    ``row_lane[221]`` from bank 6
======  =========  ==========  ========  ===========  ==========  ========  ===========================

The read path from the SRAM clock pin to the lane register takes at most 521.5 ps (bank 0 of ``buf_a``) of the
800 ps that the plan gives it, and every bank has at least 302 ps of slack. The SRAM clocks arrive 448 to 566 ps
after the edge, later than the lane registers, which costs each read 50 to 164 ps but leaves it far from failing.

What the figures do not say
---------------------------

- The thresholds (16 loads, 25% of the path for fan-out and for wires) are the project's choice. The wire rule never decided
  a cause on r4. Only 3 failing paths spend a quarter of their delay in wires (27.3% at most), and skew or fan-out
  came first on each.
- Zero skew is a bound, not a tree that can be built. A skew-limited path can also be mended by a shorter data
  path, and some deep paths would pass with useful skew.
- Paths from the input ports count their skew against the mean register arrival that the port delays refer to.
- Hold was not looked at. Moving the late control registers earlier takes hold margin from their own fan-in.
