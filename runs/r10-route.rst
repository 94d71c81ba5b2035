r10: the twiddle index back in the serializer, routed with the balanced tree
============================================================================

Cause
-----

Runs r7 and r9 showed that the twiddle index copies of synthesis s9 cost the Winograd array its place. The larger
lanes displaced it, setup after the placement repair fell from -29.1 ps to -100.2 ps, and r9 read -176.7 ps at
global route. The copies' own paths met timing, and the breakdown of the routed r6c (run r6ct) had already put
fan-out at 0.1% of the TNS with one index register a lane. A placement region for the array did not recover the
loss (run r8).

Change
------

Commit f612e5a reverts the three RTL commits of s9 (86a4d4b, 9c7a2bf and 9db6a0c), so the RTL is again that of
commit 768157e. Everything after the RTL is the committed flow: the scan flops, the stitch with each ``scan_out``
gated by ``scan_en``, the balanced clock tree with one SRAM a leaf, the grid trim, and the ECO stage. The model,
the unit benches, the bench, coverage and mutants pass on it (``make ci-units ci-function``, 5 of 5 groups).

``make check-index-fanout`` fails on it, as it did on synthesis r5. That check is the project's own rule of at
most 64 loads for an index register, and it stays open:

::

    table             read whole, no index copies
    index registers   40 found, 0 copies expected
    largest            830 u_bank_xbar.u_group_serializer.lane_index[23]
    INDEX FANOUT FAIL: 32 index registers drive more than 64 loads, the most 830 (u_bank_xbar.u_group_serializer.lane_index[23])

Run
---

``make grt NUM_CORES=8`` and then ``make final NUM_CORES=8`` in an empty build folder, from commit f612e5a.

=====================================  ============  ============  ============
Flow's own figures                     r6c           r9            r10
=====================================  ============  ============  ============
RTL                                    768157e       86a4d4b       768157e
standard cells after synthesis         169,595       171,840       169,595
setup after the placement repair       -29.1 ps      -100.2 ps     -28.9 ps
final placement area (GPL-1014)        not taken     not taken     +7.69%
setup after the tree and its repair    -84.0 ps      -162.9 ps     -81.2 ps
cells added by the hold repair         13,336        14,006        13,101
setup at global route                  -116.7 ps     -176.7 ps     -125.9 ps
TNS at global route                    -62.1 ns      -130.4 ns     -64.9 ns
hold at global route                   +19.3 ps      +23.9 ps      +24.8 ps
global route overflow                  0             0             0
=====================================  ============  ============  ============

r10 places exactly like r6g (-28.9 ps), so the RTL was the cause of r7's loss. Synthesis took 7 min 38 s,
global placement 7 min 53 s, the tree 15 min 48 s and the global route with its repair 18 min 23 s, at most 6 GB.

The balanced tree does not show at global route. ``make setup-breakdown`` on the global route (run r10tg, 4
threads, with the estimate that r6ct found to overstate logic depth) gives:

=========================  ===================  ===================
Setup at SS, estimate      r6ctg                r10tg
=========================  ===================  ===================
worst slack                -116.7 ps            -125.9 ps
TNS                        -62.68 ns            -64.29 ns
failing endpoints          1,703 of 31,648      1,756 of 33,106
clock skew                 856, 37.6%           926, 39.7%
logic depth                843, 62.3%           821, 59.7%
fan-out                    4, 0.1%              9, 0.7%
largest group              u_wino_array, logic  u_wino_array, logic
                           38.9%                35.2%
100 worst: mean skew       -70.1 ps             -59.5 ps
bank read, buf_a / buf_b   not taken            +308.9 / +389.9 ps
=========================  ===================  ===================

The worst path at global route ends in ``u_wino_array.u_rotate_11`` after 23 logic stages. The bank crossbar's
skew group is still there (384 endpoints, mean skew -72.7 ps).

Detailed route and timing
-------------------------

The route was clean after seven iterations (56,809 / 9,723 / 7,657 / 239 / 13 / 4 / 0 violations), in 1 h 58 min
at 8 threads with a peak of 48.9 GB, so the machine swapped about 15 GB. Fill, the final report and the GDS took
8 min. ``make setup-breakdown`` on the final database with the final report's SPEF (run r10t, 4 threads):

=========================  ===================  ===================
Setup at SS, extracted     r6ct                 r10t
=========================  ===================  ===================
worst slack                -111.3 ps            -135.7 ps
TNS                        -37.35 ns            -37.47 ns
failing endpoints          1,282 of 31,648      1,364 of 33,106
clock skew                 930, 72.5%           1,004, 65.9%
logic depth                350, 27.5%           355, 33.5%
fan-out                    2, 0.1%              5, 0.6%
largest group              u_bank_xbar, skew    u_bank_xbar, skew
                           37.7%                39.3%
100 worst: mean skew       -111.0 ps            -76.2 ps
100 worst: pass at zero    85                   63
bank read, buf_a / buf_b   +342.9 / +330.6 ps   +314.9 / +403.1 ps
=========================  ===================  ===================

The balanced tree took about 35 ps off the mean skew of the worst paths, but the worst path is the same pair as in
r6c, a read lane on the free tree into the group assembly behind its issue gate:

::

    launch   u_bank_xbar.row_lane[101]                      clock at 473.4 ps (free core_clk tree)
    capture  u_bank_xbar.u_group_assembly.wino_imag[23]     clock at 381.5 ps (behind u_issue_clock_gate)
             row_lane[101]/QN  SDFHx1, 18.4 fF, slew 186.9 ps, 134.7 ps
    slack -135.7 ps, skew -86.3 ps, slack at zero skew -49.4 ps

The assembly gate's branch arrives 92 ps before the read lanes that feed it, so the tree's balance of gated
against free branches is not met there. The next change is to give that branch its target insertion, or to make
it a written useful-skew choice after checking the paths that leave the assembly, and to size the read-lane flops,
whose SDFHx1 drives 18 fF.

ECO stage, run r10e
-------------------

``make eco-stage NUM_CORES=8`` on the final database, with the stage of commit f612e5a, which keeps Vt swaps in
place with their wires since the kit's three Vt flavours of a cell have the same outline and pins (compared in the
kit's LEFs, which differ only in the implant layers):

::

    eco: before setup violations 1364, hold violations 0, slew violations 27, capacitance violations 0
    [INFO RSZ-0051] Resized 2479 instances: 165 up, 0 up match, 0 down, 2314 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: repaired setup violations 324, hold violations 0, slew violations 0, capacitance violations 0
    eco: 182 cells added or resized, 2214 Vt swaps kept in place with their wires
    eco: 85 cells moved, 648 nets to route again

==========================================  ===================  ======================================
Flow's timing, SS and FF together           before (r10 final)   after the repair (changed nets estimated)
==========================================  ===================  ======================================
setup, worst                                -135.7 ps            -45.2 ps
setup, TNS                                  -37.19 ns            -3.16 ns
hold, worst                                 +2.4 ps              +9.5 ps
slew violations                             27                   0
==========================================  ===================  ======================================

648 nets to route, against 5,877 in r6e. The detailed route still passed over the whole block at 47 GB. 23 min
into its first iteration, with 7,327 violations at 90%, it stopped on ``DRT-1231`` at
``u_bank_xbar.u_group_assembly.g_buffer\[0\].g_slot\[27\].g_flop.stored\[28\]$_DFF_P_/SE``, a scan-enable pin
that the repair had not touched. The stage's handler for that error looked the cell up by the name with its
backslashes removed, which finds nothing, so the stage stopped without a result. The database keeps the
backslashes (a lookup on r10's final database finds the cell by the printed name and not by the other), and
commit 3d25cdb looks up the printed name first. The stage was not run again in this session, because its route
would not have ended in time for a sign-off run on its result.

Sign-off run r10s
-----------------

``signoff run signoff/dft_precoder.toml -D variant=base -j 8 --record`` on the routed database, from commit
f612e5a's checkout in 53 min. The ECO stage had stopped, so ``[files]`` named the route before it. It wrote
``runs/signoff.csv``.

::

    FAIL  electrical   9 of 13 items passed, 1530 s
            fail slew/func/SS: 1 pins over; worst _269121_/A 0.3238 ns (at most 0.32)
            fail slew/func/FF: 26 pins over; worst _260094_/C 0.3276 ns (at most 0.32), _260096_/C 0.3275 ns (at most 0.32)
    FAIL  slack        38 of 40 items passed, 1541 s
            fail pending/hold/*/FF: nothing fails under the pending row dft_precoder:slack:hold/*/FF: remove the row
            fail setup/func/SS: -0.13568 ns (at least 0), u_bank_xbar.row_lane[101]$_DFF_P_/QN to u_bank_xbar.u_group_assembly.wino_imag[23]$_DFF_P_/D; 1364 of 31648 endpoints miss, by 37.47 ns in all
    FAIL  clocks       16 of 17 items passed, 2142 s
            fail pending/*: nothing fails under the pending row dft_precoder:clocks: remove the row
    PASS  routing      6 of 6 items passed, 3205 s
    SIGNOFF FAIL dft_precoder (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================  ==========================
Sign-off figure                     r6s (routed r6c)            r10s (routed r10)
==================================  ==========================  ==========================
setup at SS, func                   -111.3 ps, -37.35 ns        -135.7 ps, -37.47 ns
setup at TT and FF                  +116.4 ps, +178.4 ps        +101.8 ps, +166.6 ps
hold at SS, TT and FF               +34.8, +28.1, -0.6 ps       +16.7, +15.7, +2.4 ps
core_clk port skew, SS / TT / FF    70.5, 59.7, 53.5 ps         21.5, 18.0, 18.3 ps
clock slew                          met                         48.6 ps at most
slew over 0.32 ns, SS / FF          none                        1 / 26 pins
IR drop, VDD / VSS                  within 3%                   1.71% / 1.93%
power                               not taken                   87.2 mW
routing check                       not ended                   passed
==================================  ==========================  ==========================

With the pending rows updated, ``signoff run ... -D variant=base --only slack,electrical,clocks --out
build/signoff/r10p`` (run r10p, 22 min at 6 threads, commit db870ed) gives ``OPEN slack``, ``OPEN electrical``
and ``PASS clocks``, so every failure of r10s now stands under a pending row.

Hold at FF and the clock port skew, both open since r6s, are met. The pending rows of both had nothing under
them and were removed, together with the four-state row. ``fourstate-final`` passes on r10's final netlist,
which carries the ``scan_out`` gates. Its slews are the ones that the ECO's repair_design removes.

Own checks and views
--------------------

``scripts/own_checks.sh`` with every own check but the views, at 4 threads beside the sign-off run, and then
``make views check-views`` on the routed database:

::

    PASS fourstate-final: FOURSTATE PASS: no unknown control output, scan_out 0, in 115 cycles after reset, 12-point symbol exact (3 beats)
    PASS scan-shift: SCAN SHIFT PASS: 8 chains, 15264 flops, longest 2156, 19368 bits shifted out as shifted in
    FAIL check-index-fanout: INDEX FANOUT FAIL: 32 index registers drive more than 64 loads, the most 830 (u_bank_xbar.u_group_serializer.lane_index[23])
    PASS clock-skew: CLOCK SKEW PASS: core_clk max 621.3 ps, min 434.6 ps, skew 186.6 ps; ring_clk max 188.7 ps, min 161.1 ps, skew 27.6 ps
    FAIL rf-coupling: RF COUPLING FAIL: 15 endpoints newly failing setup at SS (worst -2.7 ps at u_out_stage.fifo_entry[3][79]$_DFFE_PP_/D); SS setup WNS -135.7 to -137.7 ps, SS hold WNS 16.8 to 16.1 ps, FF setup WNS 166.6 to 163.1 ps, FF hold WNS 2.4 to 2.5 ps; largest loss 30.41 ps (setup at SS, g_buf_a[3].u_bank.u_ram/addr_in[5])
    own checks: 8 passed, 2 failed (build/checks/summary.txt)

The first views check failed on the eight ``scan_out`` ports, which have no clock-to-output arc in the models.
The models are functional, with ``scan_en`` held at 0, and since r6g the stitch gates each ``scan_out`` with
``scan_en``, so the port is constant there. The check was wrong for the gated design. Commit b26e588 makes it
require that ``scan_out`` has no arc, and adds a bad case with the arc of ``out_valid`` on ``scan_out[0]``, which
fails as it should (``VIEWS BAD PASS: all 14 bad inputs failed``). The views of r10 then pass.

Two readings of the clock do not agree. ``make clock-skew`` gives the core_clk port registers a mean arrival of
473.4 ps at SS and a port skew of 67.7 ps, and sign-off gives 422 ps and 21.5 ps. The issue gate's registers read
466.0 ps in the first and 381.5 ps on the worst path of r10t. The cause was not looked into.

Not done
--------

- The ECO stage was not run again after its fix, so nothing of it is signed off, and its figures are estimates.
- The views are of the route before the ECO, and the clock-to-output comparison of the models with flat timing
  was not repeated.
- Release 1.0 was not run. These stages ran from an empty build folder at commit f612e5a, but as separate make
  targets, with the ECO stage stopped and the views check changed after them.
