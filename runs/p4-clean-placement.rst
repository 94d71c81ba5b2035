p4: clean placement with the final placement scripts
=====================================================

p4 is ``make place NUM_CORES=8`` from an empty synthesis on the RTL of commit 2c4f286 (as p3), with the scripts
as they now stand: flow constraints that only source ``func.sdc`` and ``flow_test_ports.sdc``, and the repair on
the worst path at the end of detailed placement. Figures are from ``make place-report``.

.. image:: p4-placement.png

Registers are coloured by unit as in p2: ``twiddle_rot`` green, ``wino_array`` yellow, ``bank_xbar`` cyan,
``addr_gen`` magenta, ``in_stage`` red, ``out_stage`` dark green.

============================ ===================== =====================
Figure                       p3, repaired          p4
============================ ===================== =====================
synthesized cells            169,315               169,315 (same netlist)
cells after placement        179,420               178,919
cell area                    23,033 um2            22,983 um2
SLVT share                   11.0%                 11.3%
setup WNS, core_clk          -115.8 ps             -84.1 ps
setup TNS                    -21.7 ns              -20.9 ns
failing endpoints            826                   748
hold WNS (both corners)      +0.1 ps               -8.9 ps, 6 endpoints
global route                 no overflow           no overflow, 26.5%
============================ ===================== =====================

The netlist is the same as in p3, so the 32 ps between the two runs come from placement and repair. The flow
constraints differ in one line (the 10 ns bound from ``scan_en`` into the ring flops), and global placement on
eight threads does not repeat exactly. Which of the two gave the gain was not separated. The six hold misses are SRAM address pins of ``g_buf_a[0]`` (-4.6 to -8.9 ps), for the hold repair after
the clock tree.

=================== ======================
Stage               Time (8 threads)
=================== ======================
synthesis           20 min 55 s (ABC 960 s)
floorplan stages    2 min 2 s
global placement    35 min 10 s
repair              2 min 39 s
detailed placement  10 min 54 s, with the worst-path repair
total               73 min 33 s
=================== ======================

Where setup fails
-----------------

========== ========= ==================================================================== ============= ===============
Worst (ps) Endpoints Registers at start and end                                           Cells (med.)  Distance (med.)
========== ========= ==================================================================== ============= ===============
-84        97        ``wino_array.radix2_3`` to the columns' ``y0_*_1``                    32            100 um
-81        16        the rows' ``out_*`` to the columns' ``y0_*_1``                       29            189 um
-75        183       the rows' ``base_*_2`` to ``out_*``                                  29            56 um
-74        118       ``u_group_assembly.wino_mode`` to the rows' ``y0_*_1``               30            73 um
-63        152       twiddle lane ``imag_first_2`` to ``result_imag_3``                   26            66 um
-59        24        the rows' ``q_*`` to ``u_rotate_11``                                 30            152 um
-57        37        ``u_dft8`` second stage to ``out_*``                                 29            36 um
-55        24        ``u_group_assembly.wino_mode`` to ``u_dft8``                         29            81 um
-47 to -27 108       rows to the other rotators, column stages, serializer, ``out_ready``
========== ========= ==================================================================== ============= ===============

The target of -50 ps after placement is missed by 34 ps. Every failing path holds 24 to 32 cells, and the worst
ones also cross 100 to 190 um of ``wino_array``. ``check-floorplan`` and sign-off's early run passed on this
database.
