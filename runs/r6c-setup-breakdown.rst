r6ct: where the setup misses of r6c are and why
===============================================

Runs
----

r6c is the layout of the register-check RTL with the grid and SRAM-leaf fixes (run record of r5 and r6). Its
detailed route ended with no violation after 2 h 13 min. ``make setup-breakdown`` ran on its global route and on
its final database, and on r4's global route as well to judge the estimate:

======  ========================  ==========================================================  =========
Run     Database                  Parasitics                                                  Threads
======  ========================  ==========================================================  =========
r6ctg   r6c ``5_1_grt.odb``       estimated from the global route, as the flow does            4
r4tg    r4 ``5_1_grt.odb``        estimated from the global route                              4
r6ct    r6c ``6_final.odb``       extracted in the run (``TIMING_PARASITICS=extract``)         6
======  ========================  ==========================================================  =========

Each took 1.3 to 3.5 minutes and at most 3.4 GB. As a cross-check, r6ct was run once more with the flow's own
``6_final.spef`` in place of its extraction and gave the same figures to 0.1 ps.
The global-route runs read the flow's own worst slack of each layout (-116.7 ps for r6c, -162.2 ps for r4).

Causes
------

On the routed r6c, clock skew is the cause of nearly three quarters of the miss, and it is what closure fixes
first. 930 of the 1,282 failing endpoints would pass with zero skew, with 72.5% of the TNS. The largest group is
the bank crossbar by clock skew: 365 endpoints and 37.7% of the TNS, 320 of them at the group assembly registers
with a mean skew of -133.8 ps. The worst path is one of them:

::

    launch   u_bank_xbar.row_lane[38]                       clock at 464.1 ps (free core_clk tree)
    capture  u_bank_xbar.u_group_assembly.wino_imag[72]     clock at 312.7 ps (behind the assembly gate)
    slack -111.3 ps, skew -151.4 ps, slack at zero skew +40.2 ps

The pattern of r4 is still there and stronger: registers on the free tree at 439 to 466 ps (the read lanes
``row_lane``, their select ``lane_from_b[0]``, the array's ``route_dft*`` and ``rows_feed[2]``) feed registers
behind clock gates at 310 to 380 ps. 651 of the 930 skew-limited endpoints, with 24.3 ns of the 37.35 ns TNS,
launch on the free tree and capture behind a gate. Logic depth is the rest (350 endpoints, 27.5%), about 24 logic
stages a path in the array and 23 in the twiddle lanes. Fan-out is nearly gone (2 endpoints).

========================  ===================  ===================  ===================  ===================
Setup at SS               r4t (r4, extracted)  r6ct (r6c, extr.)    r4tg (r4, estimate)  r6ctg (r6c, est.)
========================  ===================  ===================  ===================  ===================
worst slack               -136.6 ps            -111.3 ps            -162.2 ps            -116.7 ps
TNS                       -42.64 ns            -37.35 ns            -69.56 ns            -62.68 ns
failing endpoints         1,259                1,282                1,671                1,703
clock skew                830, 56.7%           930, 72.5%           850, 36.2%           856, 37.6%
logic depth               398, 37.8%           350, 27.5%           807, 62.7%           843, 62.3%
fan-out                   31, 5.5%             2, 0.1%              14, 1.0%             4, 0.1%
largest group             u_wino_array, skew   u_bank_xbar, skew    u_wino_array, logic  u_wino_array, logic
                          42.8%                37.7%                46.9%                38.9%
100 worst: mean skew      -79.6 ps             -111.0 ps            -85.0 ps             -70.1 ps
100 worst: 0-skew pass    49                   85                   35                   27
========================  ===================  ===================  ===================  ===================

Note that the global-route estimate names the wrong cause. On both layouts it makes logic depth the largest cause
with about 62% of the TNS, while extraction puts skew first, on r4 and on r6c alike. The estimate adds about 25 ps
to the long data paths (r4: -162.2 ps against -136.6 ps), and that is enough to push many skew-limited paths over
the zero-skew line. The cause of a layout's miss must therefore be taken from an extracted run.

Units of r6ct by cause (``breakdown.txt``):

==============  ============  =========  ========  ======  ============================
Unit            Cause         Endpoints  Worst ps  TNS %   Mean figure
==============  ============  =========  ========  ======  ============================
u_bank_xbar     clock skew    365        -111.3    37.7    skew -125.7 ps
u_wino_array    clock skew    319        -96.3     23.3    skew -58.5 ps
u_wino_array    logic depth   208        -94.1     17.0    24.1 logic stages
u_out_stage     clock skew    151        -80.2     8.7     skew -93.5 ps
u_out_stage     logic depth   14         -61.9     1.9     13.1 logic stages
u_twiddle_rot   logic depth   123        -44.7     8.0     22.6 logic stages
u_twiddle_rot   clock skew    67         -56.1     1.5     skew -18.0 ps
u_twiddle_rot   fan-out       2          -11.8     0.1     fan-out share 29%
u_in_stage      clock skew    23         -34.5     1.2     skew -30.5 ps
u_in_stage      logic depth   2          -39.8     0.2     16.5 logic stages
u_addr_gen      logic depth   3          -56.0     0.4     19.0 logic stages
u_addr_gen      clock skew    5          -34.9     0.2     skew -41.5 ps
==============  ============  =========  ========  ======  ============================

Split by its next level, the crossbar's misses lie in ``u_group_assembly`` (320 endpoints, 33.9%) and
``u_group_serializer`` (45, 3.7%), all by skew. The array (527 endpoints, 40.3%) is led by its rows ``g_row[1]``
(116, 9.4%), ``g_row[2]`` (102, 9.2%) and ``g_row[0]`` (84, 7.0%).

The skew of the 100 worst paths is -111.0 ps on average (-112.3 ps before the reconvergence credit) and -154.8 ps
at most. It is larger than their miss on average (140% of it), and 85 of the 100 would pass with zero skew.

Bank read path
--------------

======  =========  ==========  ========  ===========  ==========  ========  ===========================
Buffer  Slack ps   Access ps   Wire ps   Mux ps       Path ps     Skew ps   Worst endpoint
======  =========  ==========  ========  ===========  ==========  ========  ===========================
buf_a   +342.9     239.8       16.4      241.7        497.9       -99.2     ``row_lane[15]`` from bank 0
buf_b   +330.6     239.8       27.8      225.5        493.1       -118.4    ``row_lane[130]`` from bank 6
======  =========  ==========  ========  ===========  ==========  ========  ===========================

Every read path takes at most 497.9 ps of the 800 ps budget and keeps at least 330 ps of slack. The SRAM clocks
arrive 466 to 538 ps after the edge, against 448 to 566 ps on r4, now that each SRAM has a leaf of its own. At
global route (r6ctg) the same paths read +328.8 and +328.2 ps.

What was not checked
--------------------

- Hold and the other corners were not broken down. Moving the late launching registers earlier, or the gated
  registers later, takes hold margin from those paths.
- r6c has not had a sign-off run, so r6ct's extraction has no sign-off figure to be compared with. On r4 the same
  script read sign-off's figures exactly.
- The rule for fan-out and wire thresholds and the zero-skew bound are as in the run record of r4t. Paths from
  ``out_ready`` count its 520 ps of port budget in their data path. At global route (r6ctg) 42 of them landed in
  logic depth with 3 logic stages, where the budget and not the logic makes the miss. On r6ct all 38 that fail
  are skew-limited.
