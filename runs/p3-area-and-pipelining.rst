p3: placement after the area and pipelining changes
===================================================

The RTL of commit 2c4f286 has smaller twiddle lanes and a narrower group serializer, and adds register stages to
the twiddle settings, the table index, the input maximum, the group wrap and the Winograd column selects. Its
synthesis (s4) has 169,315 cells, 13% fewer than s3. The flow settings are those of p2, with the flow
constraints' ten-cycle paths from ``scan_en`` and ``test_mode``.

.. image:: p3-placement.png

Registers are coloured by unit as in p2: ``twiddle_rot`` green, ``wino_array`` yellow, ``bank_xbar`` cyan,
``addr_gen`` magenta, ``in_stage`` red, ``out_stage`` dark green.

============================ ===================== =====================
Figure                       p2                    p3
============================ ===================== =====================
synthesized cells            194,828               169,315
core                         304.8 x 234.4 um      291.8 x 223.6 um
cells after placement        223,961               179,400
cell area                    27,645 um2            23,023 um2
SLVT share                   10.8%                 9.7%
setup WNS, core_clk          -357 ps               -288 ps
setup TNS                    -248.8 ns             -61.2 ns
failing endpoints            2,112                 1,065
hold WNS (both corners)      -9.6 ps               +0.1 ps
global route overflow        0                     0
global route usage           28.8%                 26.6%
synthesis                    17 min 22 s           14 min 18 s
global placement             32 min 26 s           26 min 8 s
============================ ===================== =====================

Where setup fails
-----------------

========== ========= ================================================================== ============= ===============
Worst (ps) Endpoints Registers at start and end                                         Cells (med.)  Distance (med.)
========== ========= ================================================================== ============= ===============
-288       233       ``wino_array.radix2_3`` to the columns' ``y0_*_1``, ``half_*_1``       28            110 um
-168       229       row stages ``base_*_2``, ``m2_*_2`` to ``out_*``, ``t3_*_1``       to  29            68 um
                     ``q_*``
-160       39        row ``q_*`` to ``u_rotate_11``                                     29            159 um
-135       15        ``u_group_serializer.call_size`` to ``pick_place``                 26            218 um
-112       166       ``u_group_assembly.wino_mode`` to the rows' ``y0_*_1``             28            69 um
-110       32        row ``r_*`` to ``u_rotate_12``                                     28            150 um
-91        184       twiddle lane ``*_first_2`` to ``result_*_3``                       27            44 um
-81        34        ``u_group_assembly.wino_mode`` to ``u_dft8``                       28            78 um
-77 to -48 99        columns to ``wino_array.out_*``, rows to ``u_rotate_2x``,          25 to 30
                     ``u_dft8`` inside
-33 to -2  34        five more groups, ``out_ready`` at -11 ps                          10 to 29
========== ========= ================================================================== ============= ===============

The worst path now starts at one control flop that feeds all five columns. Its fan-out tree takes 409 ps before
the first gate of the column's adders:

::

    u_wino_array.radix2_3$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)        69.3
    place61073/Y (BUFx6f_ASAP7_75t_L)                           145.3
    _167910_/Y (INVx11_ASAP7_75t_SL)                            159.0
    place60987/Y (BUFx5_ASAP7_75t_L)        25 loads            199.7
    place60982/Y (BUFx3_ASAP7_75t_L)        18 loads            346.5
    _219068_/Y (AOI21x1_ASAP7_75t_R)                            408.6
    ... 22 more gates ...
    u_wino_array.g_column[1].u_column.y0_imag_1[22]$_DFF_P_/D  1223.7   slack -287.8

``wino_array`` is spread over the lower half of the band and its east end, so its selects travel up to 196 um.
A copy of each select beside each column, and shorter first stages in the rows and columns, are RTL changes.
The twiddle lanes, at -91 ps, improved by 266 ps over p2.

The global route is free of overflow and uses 26.6% of the resources, M7 0.3%. The floorplan and scan check
passed on this database.

Repair after placement
----------------------

ORFS's ``place_repair_timing`` step with ``TNS_END_PERCENT=0`` works on the worst path until it can do no more,
then legalizes. On this placement it resized 2,616 cells, inserted 20 buffers and removed 7, and took 4 min 30 s
of its 5 min 34 s:

::

    repair_timing -repair_tns 0
        final |       7 |    2616 |       20 |      1 |   165 |    +0.0% | -111.697 |   -16469.6 |   -21199.0 |    804
    [WARNING RSZ-0062] Unable to repair all setup violations.

============================ ===================== =====================
Figure                       p3, placed            p3, repaired
============================ ===================== =====================
setup WNS, core_clk          -288 ps               -115 ps
setup TNS                    -61.2 ns              -22.9 ns
failing endpoints            1,065                 836
hold WNS (both corners)      +0.1 ps               +0.1 ps
cells, cell area             179,400, 23,023 um2   179,414, 23,033 um2
SLVT share                   9.7%                  11.0%
global route overflow        0                     0
============================ ===================== =====================

After repair the worst groups are the rows' ``out_*`` to the columns' ``y0_*_1`` (-115 ps, 221 um apart), the
``radix2_3`` fan-out (-113 ps), the rows' second stage (-91 ps), the rows to ``u_rotate_12`` (-72 ps), the twiddle
lanes' third stage (-61 ps) and ``u_group_assembly.wino_mode`` to the rows (-57 ps). The target of -50 ps is
not met.

The clock tree step of ORFS reads the detailed placement and never the result of ``place_repair_timing``, so the
same repair now runs at the end of detailed placement (``flow/detail_place.tcl``) and is part of ``make place``.
Detailed placement of p3 was run again with it (7 min 35 s for both) and gave -115.8 ps, -21.7 ns and 826 failing
endpoints, with hold met. ``check-floorplan`` and sign-off's early run passed on that database.

Not checked here
----------------

Clock tree, routing and the fast corner's hold after repair are later stages.
